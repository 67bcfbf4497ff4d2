First release run of release 1.5, stopped
=========================================

Run ``r55``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a clean checkout of ``c9c7178``, started at 22:49 UTC. It rebuilt both revisions and ran sign-off on the 1.05 GHz configurations. It was stopped at 23:43, during the ECO top's run, once the top's failure was understood, and the release ran again as run ``r58`` on ``f0d5713``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Static drop
   * - ``eps_slice``
     - SIGNOFF PASS
     - +113.1 ps
     - +12.1 ps
     - 56.95 mW
     - 0.29%
   * - ``daroca_eps``
     - SIGNOFF FAIL, clocks
     - +69.2 ps
     - +11.5 ps
     - 291.48 mW
     - 1.14%
   * - ``eps_slice_eco``
     - SIGNOFF PASS
     -
     -
     -
     -
   * - ``daroca_eps_eco``
     - stopped after clocks failed
     -
     -
     -
     -

The top failed sign-off's port skew at SS::

    fail port_skew/func/SS/clk: 0.056012 ns (at most 0.0476), u_output.g_header[8].u_data.q[2]$_DFF_P_/CLK at 0.7117, mean 0.6557; 32 of 641 port registers over

Header gate 8 had been clocked 30.9 ps later by the tree stage, and its registers stood 56.0 ps after the port registers' mean. The worst setup, +69.2 ps at 0.952 ns, ran from ``hdr_ready`` to header gate 0's enable, whose delay step had been taken back at the 35 ps limit; at 0.869 ns that path would have read about -14 ps. The header registers are 530 of the 641 port registers, so their skew follows the spread between the sixteen gates' groups, and a uniform move does not bound it. From ``dff4e6a`` a gate is moved only while its registers stay within 12 ps of the latest group before any move, and from ``3782203`` a move may reach 45 ps. On this run's placement, with the slice's views of this run, the changed tree stage moved gate 0 by 35.4 ps and left gates 2, 8, 14 and 15 where they were, and sign-off at 0.869 ns passed slack, clocks and electrical: setup +18.9 ps (``hdr_ready`` to gate 2's enable), hold +13.2 ps, port skew 35.1 ps against 43.45 ps. That trial's top was built again from this run's floorplan inputs with 8 threads, as the run had been.

``make power-breakdown POWER_GRADE=1050`` on this run's build gave the first split of release 1.5's power, which run ``r59`` repeats on the release build at both grades.
