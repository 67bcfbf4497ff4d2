Run r58: release 1.5 signed off in one uninterrupted run
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran on a clean checkout of ``f0d5713`` in a fresh build folder, from 23:43 to 01:51 UTC, with no stop and no restart, and exited 0. It rebuilt both revisions from synthesis to GDS and ran the sign-off command with ``--record`` on all eight configurations, flat timing of both revisions at both periods, ``make slice-budgets``, the floorplan check, the project's own checks and the ECO checks. CI (run r60) shared the machine for its last 20 minutes. The summary lines are in ``excerpts/signoff_summary_r58.txt`` and the figures in ``signoff.csv``. The first release run, r55, had stopped on the top's port skew.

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
     - +101.9 ps
     - +13.2 ps
     - 291.60 / 292.00 mW (352.2)
     - 1.14%
   * - ``eps_slice_1150`` / ``eps_slice_1150_eco``
     - PASS / PASS
     - +30.1 / +21.9 ps
     - +12.1 ps
     - 61.96 / 61.92 mW (72.0)
     - 0.31%
   * - ``daroca_eps_1150`` / ``daroca_eps_1150_eco``
     - PASS / PASS
     - +18.9 ps
     - +13.2 ps
     - 316.63 / 317.09 mW (384.4)
     - 1.24%

Flat timing passed in both revisions: between registers +102.5 ps setup at 0.952 ns and +19.5 ps at 0.869 ns, +12.1 ps hold at FF; at the ports +116.4 and +33.4 ps setup and +37.8 ps hold. ``make slice-budgets`` found every bound of the slice's ports inside its budgets, the closest ``rst_in_min`` (23.9 ps inside), ``tbl_in_min`` (29.2 ps) and ``rst_in_max`` (29.9 ps). The header registers stand within 35.1 ps of the port registers' mean (limit 43.45 ps at 0.869 ns). The worst setup at 0.869 ns runs from ``hdr_ready`` to header gate 2's enable, a gate that the spread rule left where it was. The top's result outputs carry 4,854 hold buffers at the slice pins (482 from the tree stage, 3,490 by global routing, 4,854 after the closure round; release 1.4: 4,081), in ``excerpts/slice_pin_pads_r58.txt``.

The ECO revision used 80 of the new base's spares, with no base cell added, removed, resized or moved, passed sign-off's frozen check against the base slice's DEF, and its top is the base's byte for byte. The SLVT share is 13.6% in the slice and 21.8% at the top, the channels 11.664 um, and the scan chains shift (8 slice chains of 1,159 or 1,160 flip-flops, 17 top chains of 471 to 2,571). The slice's mutant draw caught 28 of 30 and 20 of 20; its survivors 12 and 14 are the crossbar's known pair, and every gating mutant that sign-off sets aside as changing a RAM's idle pins fails ``make gate-checks`` when made by hand (bench notes).

``make handoff`` then rebuilt the views of both revisions and levels on this build, with SDC of both grades and of the mode ``shift``, and its own check passed for all four (``PASS hand-off build/handoff/base/daroca_eps`` and the three others). Not run on this build: ``make path-groups``.
