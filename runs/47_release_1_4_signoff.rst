Run r47: release 1.4 signed off in one uninterrupted run
=========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran on a clean checkout of ``c83d8e9`` in a fresh build folder, from 11:24 to 13:24 UTC, with no stop and no restart. It rebuilt both revisions from synthesis to GDS and ran the sign-off command with ``--record`` on all eight configurations, flat timing of both revisions at both periods, ``make slice-budgets``, the floorplan check, the project's own checks and the ECO checks. The command exited 0. For the first 25 minutes CI (run r48) shared the machine, which slowed the run but does not change its results, because the thread counts are pinned. ``make handoff`` and ``make path-groups`` at both grades then ran on the same build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
   * - ``eps_slice`` / ``eps_slice_eco``
     - SIGNOFF PASS / PASS
     - +104.6 / +105.8 ps
     - +13.8 ps
     - 85.6 / 85.5 mW
   * - ``daroca_eps`` / ``daroca_eps_eco``
     - SIGNOFF PASS / PASS
     - +108.0 ps
     - +13.1 ps
     - 480.1 / 480.5 mW
   * - ``eps_slice_1150`` / ``eps_slice_1150_eco``
     - SIGNOFF PASS / PASS
     - +21.6 / +22.8 ps
     - +13.8 ps
     - 93.4 / 93.4 mW
   * - ``daroca_eps_1150`` / ``daroca_eps_1150_eco``
     - SIGNOFF PASS / PASS
     - +25.0 ps
     - +13.1 ps
     - 524.2 / 524.7 mW

Flat timing passed in both revisions at both periods, on paths between registers and on port paths:

.. list-table::
   :header-rows: 1

   * - Period
     - Between registers, setup SS / hold FF
     - Ports, setup SS / hold FF
   * - 952 ps
     - +107.7 / +13.1 ps
     - +137.3 / +39.5 ps
   * - 869 ps
     - +24.7 / +13.1 ps
     - +54.3 / +39.5 ps

``make slice-budgets`` measured every bound of the slice's ports at both grades in both modes and found each inside the committed budgets. The closest are ``res_out_max`` (inside by 40.7 ps), ``rst_in_max`` in ``func`` (39.9 ps), and the three bounds that release 1.3's layout missed: ``tbl_in_min`` 76.1 ps against 50, ``tbl_done_out_min`` 103.8 ps against 30, and ``rst_in_max`` 299.1 ps against 339. The shift mode's ``rst_n`` reaches 4,596.3 ps against its 5,000 ps budget. The floorplan check had 0 misses at both levels, and the own checks, the ECO slice's scan shift and the ECO top's SHA-256 comparison passed. ``make handoff`` wrote and checked the views of both revisions and levels, SDC of both grades included (4 of 4 PASS).

The top's layout differs from release 1.3's, because the slice budgets and the closure round now run in its flow. Its cell area fell from 5,126.3 to 4,908.7 um2, with 41,023 cells after layout (40,007 in 1.3), and 35 spare clusters of 9 cells (315). The slice's layout is release 1.3's. The top's port registers stand within 36.4 ps of the mean clock arrival (limit 43.45 ps at 0.869 ns). The static drop is 1.67% VDD and 1.71% VSS at 1.05 GHz and 1.83% and 1.86% at 1.15 GHz at the top, 0.58% and 0.63% in the slice.

Port paths against sign-off
---------------------------

``make path-groups`` counts port delays from the register that each level's sign-off chose. On this build it agrees with sign-off's own slack within 0.2 ps on both ports named in the constraints document:

.. list-table::
   :header-rows: 1

   * - Port, corner, grade
     - Own timer
     - Sign-off
   * - ``res_valid`` setup, SS, 1.15 GHz
     - +21.5 ps
     - +21.559 ps
   * - ``res_valid`` setup, SS, 1.05 GHz
     - +104.5 ps
     - +104.559 ps
   * - ``hdr_data[229]`` setup, SS, 1.15 GHz
     - +225.2 ps
     - +225.410 ps
   * - ``hdr_data[229]`` setup, SS, 1.05 GHz
     - +308.2 ps
     - +308.410 ps
   * - ``hdr_data[229]`` hold, FF
     - +71.7 ps
     - +71.597 ps

What was not run
----------------

``make bench-seeds`` was not repeated on this commit. Its run r42 on ``cf1b272`` passed 660 of 660, and no file of the RTL, the testbench, the reference model or the ECO patches changed between ``cf1b272`` and ``c83d8e9`` (only the bench notes). The power breakdown (run r44) reads release 1.3's layout and was not repeated on this one.

Excerpts: ``excerpts/*_r47.txt`` hold each configuration's summary lines, flat timing, the slice budgets, the floorplan and own checks (``checks_r47.txt``), the hand-off check and the path groups.
