First release run of release 1.6, stopped
=========================================

Run ``r62``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a clean checkout of ``8d7bfb0``, started at 12:32 UTC. It rebuilt both levels and ran sign-off of the 1.05 GHz configurations. It was stopped at 13:23, during the top's run, once three of the top's items had failed, and the release ran again as run ``r64`` on ``06eb1c1``.

The slice's layout is release 1.5's, and ``eps_slice`` passed sign-off with its figures (setup +113.1 ps, hold +12.1 ps, 56.95 mW). The top's closure round started from -27.7 ps of setup (``hdr_ready`` to header gate 2's enable) and -34.8 ps of hold (``u_slice1/tbl_done`` to ``u_commit.done_q[1]``) on sign-off's wires, and routed 9,152 nets again. The top then failed three items:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's line
     - Cause and fix
   * - electrical
     - ``fail slew/func/SS: 1 pins over; worst load_slew16049/A 0.3415 ns (at most 0.32)``, and the same in the mode ``shift``
     - The closure round sized the driver, a BUFx16f on a 146 um net, down to a BUFx2 on sign-off's old extraction of the net. From ``48143be`` the round sizes up each driver of a pin over 290 ps afterwards.
   * - constrained
     - ``fail crossings/shift: clk to reg_clk: no bound on the paths to spare_grid14_007/SE, spare_grid21_007/SE and 484 more; reg_clk to clk: no bound on the paths to spare_grid00_007/SE, spare_grid01_007/SE and 4145 more``
     - Sign-off wants every path between the clocks bounded in every mode. ``06eb1c1`` bounds setup between them to one shift period again, with hold still timed.
   * - exceptions
     - ``fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/daroca_eps.shift.sdc:57, set_false_path at constraints/daroca_eps.shift.sdc:58``
     - These were the false paths that confined ``scan_en``'s two delays to their own clock. ``06eb1c1`` gives ``scan_en`` one delay, against ``clk``.

Every other item of the top that had ended passed, slack included (45 of 45 items, hold in the mode ``shift`` at every corner among them). CI on ``5cc639d`` failed its early check of the top on the same two constraint items. With ``06eb1c1``'s constraints, sign-off's crossings and slack items passed on this run's top layout (``--only``, its own folder); the other items of that check are in run ``r64``'s record.
