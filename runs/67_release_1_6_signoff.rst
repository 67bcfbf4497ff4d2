Run r67: release 1.6 signed off in one uninterrupted run
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran on a clean checkout of ``1db23a3`` in a fresh build folder, from 18:11 to 20:30 UTC, with no stop and no restart, and exited 0. It rebuilt both revisions from synthesis to GDS and ran the sign-off command with ``--record`` on all eight configurations, flat timing of both revisions at both periods, ``make slice-budgets``, the floorplan check, the project's own checks and the ECO checks. Nothing else ran beside it. The summary lines are in ``excerpts/signoff_summary_r67.txt`` and the figures in ``signoff.csv``. Both levels' final DEF are those of the trial ``r66`` byte for byte (SHA-256 ``a75ee63a...`` for the top, ``f81fd202...`` for the slice).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power (goal)
     - Static drop
   * - ``eps_slice`` / ``eps_slice_eco``
     - PASS / PASS
     - +113.1 / +104.9 ps
     - +12.1 ps
     - 56.95 / 56.90 mW (66.0)
     - 0.29%
   * - ``daroca_eps`` / ``daroca_eps_eco``
     - PASS / PASS
     - +95.0 ps
     - +14.1 ps
     - 291.75 / 292.10 mW (352.2)
     - 1.14%
   * - ``eps_slice_1150`` / ``eps_slice_1150_eco``
     - PASS / PASS
     - +30.1 / +21.9 ps
     - +12.1 ps
     - 61.96 / 61.92 mW (72.0)
     - 0.31%
   * - ``daroca_eps_1150`` / ``daroca_eps_1150_eco``
     - PASS / PASS
     - +12.0 ps
     - +14.1 ps
     - 316.80 / 317.21 mW (384.4)
     - 1.24%

The slice's layout and figures are release 1.5's. At the top, hold is met in both modes, the mode ``shift`` with hold between ``clk`` and ``reg_clk`` checked; its shift setup is +1.21 ns. The port registers stand within 29.5 ps of the mean clock arrival (limit 43.45 ps at 0.869 ns; release 1.5: 35.1 ps). The worst setup at 0.869 ns runs from ``u_reorder.blocked_q[3]`` to reorder memory 9's write data (+12.0 ps), and the next from the commit engine's registers to ``u_commit.tbl_wdata`` (+13.7 ps and more), paths that share their last gates with the staging registers' paths into ``tbl_wdata`` and carry up to 19 of their hold buffers (trial ``r66``). ``hdr_ready`` to the header gates' enables is no longer among the worst paths.

Flat timing passed in both revisions: between registers +93.4 ps setup at 0.952 ns and +10.4 ps at 0.869 ns, +12.1 ps hold at FF; at the ports +104.3 and +21.3 ps setup and +40.2 ps hold (``hdr_ready`` to ``u_output.read_slot[2]``). ``make slice-budgets`` found every bound of the slice's ports inside its budgets, the closest ``tbl_in_min`` (16.2 ps inside), ``rst_in_min`` (25.1 ps) and ``scan_in_min`` in the mode ``shift`` (24.5 ps).

The ECO revision used 80 of the base's spares, with no base cell added, removed, resized or moved (``eco: 80 spares used, 143 nets routed again``), passed sign-off's frozen check against the base slice's DEF, and its top is the base's byte for byte. The SLVT share is 13.6% in the slice and 13.1% at the top, the channels 11.664 um, and the scan chains shift (8 slice chains of 1,159 or 1,160 flip-flops, 17 top chains of 474 to 2,572). The top holds 44,575 cells (5,371.9 um2), 16,577 of them hold buffers. The project's clock-tree check reads the top's ``clk`` insertion at 550.8 to 791.8 ps at SS.

``make handoff`` then rebuilt the views of both revisions and levels on this build, and its own check passed for all four (``PASS hand-off build/handoff/base/daroca_eps`` and the three others). ``make doc-images`` drew the top's picture from it. Not run on this build: ``make path-groups``, ``make power-breakdown`` and ``make bench-seeds``; the RTL and the bench are those of run ``r63``'s ``8d7bfb0``, which passed 660 of 660.
