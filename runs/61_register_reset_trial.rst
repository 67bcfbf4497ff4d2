Trial layout of the register-domain reset fixes
===============================================

Run ``r61``: ``make finish THREADS=8`` on a clean clone of ``698295c``, which carries the register port's ``reg_ack`` gating and wait-for-core history (``02e9366``) and the layout's hold repair between ``clk`` and ``reg_clk`` (``698295c``), followed by sign-off of ``eps_slice_1150`` and ``daroca_eps_1150`` with every check but the bench, coverage, mutants, netlist simulation, DRC, LVS and faults (``--only``, each with its own folder). The port's ``serve`` term without the reset (``4299b73``) came after this run and is not in its layout.

The slice's layout and figures equal release 1.5's: setup +30.1 ps, hold +12.1 ps, 61.964 mW. The top's clock-tree stage, which now repairs hold between the two clocks, added 6,509 hold buffers in its first round. Sign-off of the top failed one item, hold in the mode ``shift``::

    fail hold/shift/FF: -0.17034 ns (at least 0), scan_en to u_output.g_queue[0].g_group[3].u_data.q[88]$_DFF_P_/SE; 1688 of 15689 endpoints miss, by 86.6 ns in all

All 1,688 misses start at ``scan_en`` with its delay against ``reg_clk``, which counts from the register port's registers, and end at scan enables of ``clk`` registers, whose tree is about 200 ps later. Before this release the hold waiver between the clocks covered these paths too. ``8d7bfb0`` confined each of ``scan_en``'s two delays in the mode ``shift`` to its own clock's registers by two false paths. With that constraint, the project's own timing of this run's routed top and sign-off's FF extraction read, in the mode ``shift`` at FF:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst hold
   * - every path
     - +11.4 ps (a scan input in the commit engine)
   * - ``reg_clk`` to ``clk``
     - +71.9 ps (``u_commit.tbl_wdata[20]``)
   * - ``clk`` to ``reg_clk``
     - +273.9 ps (the acknowledge synchronizer)

Every other item that ran passed at the top, setup included. DRC, LVS and the function checks did not run on this layout. The first release run, ``r62`` on ``8d7bfb0``, then failed sign-off's checks of constrained crossings and of exceptions on those two false paths, and ``06eb1c1`` replaced them by a single ``scan_en`` delay against ``clk``.
