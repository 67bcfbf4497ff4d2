Release run of release 1.6, stopped at the end of the session
=============================================================

Run ``r64``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a clean checkout of ``06eb1c1``, started at 13:24 UTC. It rebuilt both revisions from synthesis to GDS and ran sign-off of the 1.05 GHz configurations. The ECO revision again used 80 spares with no base cell changed (``eco: 80 spares used, 143 nets routed again``). CI (run ``r65``) and ``make handoff`` ran beside it until 14:37 and slowed it, and the top's DRC alone took 52 minutes. The run was stopped when the session's time for runs ended, during the ECO top's sign-off at 1.05 GHz and before the 1.15 GHz configurations, so release 1.6 is not signed off.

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
     - as release 1.5
   * - ``daroca_eps``
     - SIGNOFF PASS
     - +52.6 ps
     - +13.3 ps (both modes)
     - 291.37 mW
     - 1.14%
   * - ``eps_slice_eco``
     - SIGNOFF PASS
     - +104.9 ps
     - +12.1 ps
     - 56.90 mW
     - as release 1.5
   * - 1.15 GHz configurations, ECO top, flat timing, slice budgets, own checks
     - not reached
     -
     -
     -
     -

The slice's layout is release 1.5's, since its RTL, constraints and flow did not change. The top's closure round started from -27.7 ps of setup and -34.8 ps of hold on sign-off's wires and routed 9,152 nets again. Afterwards it sized up nine drivers in twelve steps for slew, and no pin stayed over 290 ps. The top passed hold in the mode ``shift`` at every corner, with the paths between ``clk`` and ``reg_clk`` now checked, and passed the slew limit, the constrained crossings and the exceptions that run ``r62`` had failed.

The 1.15 GHz grade would fail. The project's own timing of this run's top at 0.869 ns, on sign-off's SS extraction, reads -30.4 ps of setup from ``hdr_ready`` to header gate 2's enable, with gates 0, 1, 3 and 4 within 3 ps of it and gate 5 at -4.2 ps::

    u_output.g_header[2].u_data.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1404.96 1435.37  -30.41 (VIOLATED)

The path holds a hold buffer (``hold134352``, 19.9 ps) and a chain of five BUFx12f, and its gate's clock arrives 160 ps before the mean. The trial layout of run ``r61`` read +20.9 ps on the same path. The only design change between the two is the register port's ``serve`` term (``4299b73``), so the miss is the placement's variation, which the closure round did not recover. It was not mended in this session.

The top carries 18,990 hold buffers (release 1.5: 11,762) and 46,450 placed cells (40,145). From the clock-tree stage on, the layout now repairs hold between the two clocks for the mode ``shift``, where about 130 ``clk`` flip-flops capture from ``reg_clk`` flip-flops across a tree about 200 ps later at FF and more at SS. The buffers were not traced path by path. Chains of 25 or more hold buffers end at 77 gates with 2,982 buffers in all.

``make handoff`` on this run's build passed its own check for both revisions (``PASS hand-off`` for all four views), and ``make doc-images`` drew the top's picture from it. The slice's picture did not change.
