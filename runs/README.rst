Runs
====

Each row is a run that decided something. Slack figures are at SS with 5% OCV, from the flow's own timer unless the run is a sign-off run. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow
     - DRC
     - Cell area (um2)
   * - ``r01``
     - both
     - synthesis
     - met in the synthesis estimate
     - 0
     - not timed
     - none
     - none
     - 3,770 and 2,070
   * - ``r02``
     - slice
     - detailed placement
     - +64.8
     - 0
     - not timed
     - 32 edges over adjusted capacity, none over real capacity
     - none
     - 4,650
   * - ``r02``
     - top
     - detailed placement
     - +88.9
     - 0
     - not timed
     - 1,195 edges over adjusted capacity, none over real capacity
     - none
     - 4,038
   * - ``r03``
     - slice
     - GDS
     - +7.0, then +27.1 after the fixes (after the tree)
     - 0
     - +8.4, then +15.0 (after the tree, 15 ps margin)
     - 0
     - 4 router violations, then 0
     - not recorded
   * - ``r04``
     - top
     - GDS
     - -137.5, then +30.5 (global route)
     - -28,369.6, then 0
     - +15.0
     - 0
     - 0 router violations
     - not recorded
   * - ``r05``
     - slice
     - whole sign-off
     - +17.8, then +19.0 (func SS)
     - 0
     - -58.2 (shift SS), then +6.7 (func FF)
     - 0
     - 0 (65 of 325 windows)
     - 5,462
   * - ``r06``
     - both, flat
     - flat timing on routed views
     - -16.9, then +60.6 (func SS)
     - -26.7, then 0
     - -9.0, then +7.2 (func FF)
     - 0
     - none
     - 5,462 and 4,327
   * - ``r07``
     - top
     - whole sign-off
     - +66.4 (func SS)
     - 0
     - +12.0 (func FF)
     - 0
     - 8,828 (M7 width 582, V6 spacing 8,246)
     - 4,327

   * - ``r09``
     - top
     - partial sign-off of the last build
     - -3.6 (func SS, ``hdr_ready``)
     - -3.6
     - +12.8
     - 0
     - 0 router violations; the grid's rules clean by the deck on the whole die
     - 4,806
   * - ``r09``
     - both, flat
     - flat timing of the last build
     - -40.0 (func SS, ``desc_ready``)
     - not recorded
     - +5.6 (func FF)
     - 0
     - none
     - 5,405 and 4,806
   * - ``r10``
     - both
     - CI on a clean checkout, through detailed routing
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r11``
     - both
     - partial sign-off: gate-level runs of run ``r09``'s netlists, before and after the bench's change
     - not timed
     - not timed
     - not timed
     - 0
     - none
     - 5,405 and 4,806
   * - ``r12``
     - top
     - rebuilt from synthesis with the header gates and the test muxes; the repair stage on sign-off's extraction
     - +54.1 (sign-off's extraction)
     - 0
     - +11.4
     - 0
     - 0 router violations
     - not recorded
   * - ``r13``
     - slice
     - whole sign-off, SIGNOFF PASS
     - +33.7 (func SS)
     - 0
     - +10.6 (func FF)
     - 0
     - 0
     - 5,405
   * - ``r14``
     - top, and both flat
     - rebuilt from the tree with delay buffers at the slice clock pins (two tries)
     - +38.8 (sign-off's extraction); flat +49.6
     - 0
     - +12.0; flat +11.2 (FF)
     - 0
     - 0 router violations
     - not recorded
   * - ``r15``
     - top
     - whole sign-off, static drop failed (4.68%), stopped in its DRC
     - +38.8 (func SS)
     - 0
     - passed
     - 0
     - not finished
     - not recorded
   * - ``r16``
     - top
     - rebuilt with a denser upper grid; partial run of power and drop (2.69%); a second whole run stopped
     - +62.3 (sign-off's extraction); flat +54.8
     - 0
     - +13.9; flat +11.2 (FF)
     - 0
     - not run
     - not recorded
   * - ``r17``
     - ECO slice
     - whole sign-off, SIGNOFF PASS
     - +31.8 (func SS)
     - 0
     - +10.6 (func FF)
     - 0
     - 0
     - 5,418
   * - ``r18``
     - ECO top
     - whole sign-off, LVS failed on the configuration, stopped in its DRC
     - passed
     - 0
     - passed
     - 0
     - not finished
     - not recorded
   * - ``r19``
     - top, and both flat
     - rebuilt with wider M5, M8 and M9 straps; partial run of power and drop (1.76%); whole sign-off
     - +25.7 (sign-off's extraction); slack check passed; flat +28.9
     - 0
     - +11.7; flat +11.2 (FF)
     - 0
     - LVS failed at the GDS merge; stopped in its DRC
     - not recorded
   * - ``r20``
     - ECO top, and both flat
     - whole sign-off
     - slack check passed
     - 0
     - passed
     - 0
     - LVS failed at the GDS merge; stopped in its DRC
     - not recorded
   * - ``r21``
     - both revisions
     - CI on a clean checkout of commit ``368042a``: 11 passed, 0 failed
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded
   * - ``r22``
     - both tops
     - the GDS merge fixed; partial runs of LVS on both revisions' tops, both passing
     - not timed
     - not timed
     - not timed
     - 0
     - LVS passes; DRC not run
     - not recorded
   * - ``r23``
     - both revisions
     - CI on a clean checkout of commit ``c2b012a`` (the code of ``19ed774``): 11 passed, 0 failed
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r24``
     - both revisions, both levels
     - ``make signoff`` on a clean checkout of commit ``fef9a6f``: SIGNOFF PASS at all four configurations, flat timing and own checks passed
     - slice +33.7, top +6.4, ECO slice +31.8, ECO top +6.4 (func SS); flat +28.9 and +28.2
     - 0
     - slice +10.6, top +11.6, ECO slice +10.6, ECO top +11.6 (func FF); flat +11.2
     - 0
     - 0 beyond the stock rules at every level; top 490 of 2,450 windows
     - 5,405 and 4,218

   * - ``r25``
     - both revisions
     - CI on a clean checkout of commit ``2a1dc31`` (the code of ``fef9a6f``): 11 passed, 0 failed, in 26 minutes
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r26``
     - top, release 1.1
     - the 656 x 328 um outline through routing, and a trial sign-off of the top without the slice's run: 27 checks passed, ``clocks`` failed (port skew 61.7 ps)
     - +32.0 at global route; closure +60.2; trial sign-off +62.3 (func SS)
     - 0
     - closure +12.9; trial sign-off +12.8 (func FF)
     - no edge short of tracks; 161 edges over adjusted capacity by one track
     - router 0; trial sign-off 0 beyond the stock rules in 436 of 2,178 windows
     - 4,345

   * - ``r27``
     - top, release 1.1
     - ``r26`` rebuilt from the clock tree with slow tree buffers sized up; partial sign-off (slack, clocks, power, drop) and a whole run of the slice
     - top +56.2 (sign-off), closure +55.4
     - 0
     - top +12.85 (sign-off), closure +12.0
     - no edge short of tracks; 150 edges over adjusted capacity by one track
     - router 0
     - 4,424

   * - ``r28``
     - both revisions, both levels, release 1.1
     - ``make signoff`` on a clean checkout of commit ``1877364``: SIGNOFF PASS at all four configurations, flat timing and own checks passed, in 1 h 32 min
     - slice +33.7, top +56.2, ECO slice +31.8, ECO top +56.2 (func SS); flat +54.8 and +31.6
     - 0
     - slice +10.6, top +12.85, ECO slice +10.6, ECO top +12.85 (func FF); flat +11.2 and +11.2
     - as ``r27``
     - 0 beyond the stock rules at every level; top 436 of 2,178 windows
     - 5,405 and 4,424

   * - ``r29``
     - both revisions, release 1.1
     - CI on a clean checkout of commit ``1877364``: 11 passed, 0 failed, in 26 minutes
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r30``
     - both revisions, release 1.1
     - CI on a clean checkout of commit ``387f951`` (the code of ``1877364``, with the records of run ``r28``): 11 passed, 0 failed, in 20 minutes
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r31``
     - both levels, both revisions, release 1.2 under way
     - builds with spare cells and the metal-only revision on the working tree; whole sign-off of both slices and partial sign-off of both tops: equivalence of the control spares, the stage 2 path, the top's port buffers
     - ECO stage 2 -21.7, then +14.6 (router's wires); ECO slice -1.7, then +11.5 (sign-off)
     - 0
     - slice +15.7, ECO slice +15.3 (sign-off)
     - no edge short of tracks
     - 0 router violations; slice DRC 0 beyond the stock rules
     - 5,447 and 4,709

   * - ``r32``
     - both revisions, both levels, release 1.2
     - first attempt at release 1.2: ``make signoff`` on a clean checkout of commit ``a7ccfd4``: SIGNOFF PASS at all four configurations, floorplan check and own checks passed, flat timing failed hold at SS in both revisions (-14.7 and -14.3 ps), in 1 h 24 min
     - slice +12.3, top +64.8, ECO slice +11.5, ECO top +64.8 (func SS); flat +42.4 and +23.5
     - 0
     - slice +15.7, top +4.3, ECO slice +15.3, ECO top +4.3 (every corner); flat -14.7 and -14.3 (SS), failed
     - no edge short of tracks
     - 0 beyond the stock rules at every level; top 436 of 2,178 windows
     - 5,447 and 4,709

   * - ``r33``
     - both revisions, both levels, release 1.2
     - ``make signoff`` on a clean checkout of commit ``86c4a5b`` (the closure stage's hold round at the slow corner added): SIGNOFF PASS at all four configurations, flat timing, floorplan check and own checks passed, in 1 h 02 min; hand-off views rebuilt and read back
     - slice +12.3, top +64.8, ECO slice +11.5, ECO top +64.8 (func SS); flat +42.4 and +23.5
     - 0
     - slice +15.7, top +12.9, ECO slice +15.3, ECO top +12.9 (every corner); flat +11.3 and +10.7
     - no edge short of tracks
     - 0 beyond the stock rules at every level; top 436 of 2,178 windows
     - 5,447 and 4,711

   * - ``r34``
     - both revisions, release 1.2
     - CI on a clean checkout of commit ``86c4a5b``: 10 passed, 1 failed (the ECO revision's equivalence proof stopped undecided on the unused spares), in 30 minutes
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r35``
     - both revisions, release 1.2
     - CI on a clean checkout of commit ``f62fdd8`` (the proofs leave the unwired spares out): 11 passed, 0 failed, in 13 minutes
     - not timed by CI
     - not timed
     - not timed
     - 0
     - none
     - not recorded

   * - ``r36``
     - both revisions
     - ``make bench-seeds``: every bench run at RTL on seeds 1 to 30; base 321 of 330 passed (``commit_accept`` 21 of 30), ECO 321 of 330 with the earlier bench patch and 330 of 330 with the present one
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r37``
     - both, both revisions, flat
     - release 1.2 rebuilt and read at 0.869 ns (``--only timing`` of the 1.15 GHz configurations, path groups)
     - slice -70.7, top -18.2, flat -40.6, ECO stage 2 -59.5
     - not recorded
     - slice +15.7, top +12.9, flat +11.3
     - as ``r33``
     - not run
     - as ``r33``
   * - ``r38``
     - both, both revisions, flat
     - development builds 1 to 10 of release 1.3 at 0.869 ns, and the tree experiments
     - build 10: slice +21.6, top +14.5, flat +35.8 between registers
     - not recorded
     - build 10: slice +13.8, top +12.1, flat +12.1
     - none in the global route
     - not run
     - not recorded
   * - ``r39``
     - both, both revisions, both grades, flat
     - ``make signoff`` on a clean checkout of ``2a14d9d`` (1.05 GHz), then the 1.15 GHz configurations and the checks on the same build from ``fe8e454``; SIGNOFF PASS for all eight
     - slice +104.6 / +21.6, top +97.5 / +14.5, flat +118.8 / +35.8 between registers (0.952 / 0.869 ns)
     - 0
     - slice +13.8, top +12.1, flat +12.1 at both grades
     - none
     - 0 beyond the stock rules
     - slice 5,574, top 5,126
   * - ``r40``
     - CI
     - ``.ci/run`` on a clean checkout of ``2a14d9d``, empty home folder: 11 passed, 0 failed, 15 min 38 s
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r41``
     - CI
     - ``.ci/run`` on a clean checkout of ``fe8e454``, empty home folder: 11 passed, 0 failed, 18 min 19 s
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r42``
     - both revisions
     - ``make bench-seeds`` on ``cf1b272`` (branch ``bench``), with ``commit_accept``'s next-hop commits under lookups and measured lead in the base bench: every bench run at RTL on seeds 1 to 30; base 330 of 330 (``commit_accept`` 30 of 30), ECO 330 of 330
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r44``
     - both, 1.15 GHz
     - power breakdown (``make power-breakdown``) of a clean build of ``2afc6da`` on its 1.15 GHz sign-off runs: slice 93.443 mW, which the split matches; top 150.785 mW without its slices and 524.557 mW with them, the split 0.070 mW above
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - slice 5,574, top 5,126
   * - ``r45``
     - both, 1.15 GHz
     - clean build of ``2afc6da`` (release 1.3's layout), sign-off's timing and layout groups; the project's timer with port delays counted as sign-off counts them, and ``make slice-budgets`` against the committed budgets: 7 bounds outside (the changed check's bad input); flat timing at 850 ps as a bad input fails on a port path
     - slice +21.6, top +14.5, flat +35.8 between registers and +14.5 at the ports
     - not recorded
     - slice +13.8, top +12.1
     - none
     - not run
     - slice 5,574, top 5,126
   * - ``r46``
     - both, 1.15 GHz
     - three development builds of the slice budgets as the top's contract (``88c23fe``, ``2fe661d``, ``1927dc4``), sign-off's timing and layout groups: every bound within the budgets from the first; the second failed ``electrical`` on two weak delay cells of the closure round
     - top +7.0, +21.5, +25.0; slice +21.6
     - not recorded
     - top +12.4, +13.6, +13.1; slice +13.8
     - none
     - not run
     - top 5,624, not recorded, 4,909; slice 5,574
   * - ``r47``
     - both, both revisions, both grades, flat
     - ``make signoff`` on a clean checkout of ``c83d8e9``, uninterrupted; SIGNOFF PASS for all eight; flat timing, slice budgets, floorplan and own checks pass; then ``make handoff`` (4 of 4) and ``make path-groups`` at both grades on the same build
     - slice +104.6 / +21.6, top +108.0 / +25.0, flat +107.7 / +24.7 between registers and +137.3 / +54.3 at the ports (0.952 / 0.869 ns)
     - 0
     - slice +13.8, top +13.1, flat +13.1 at both grades
     - none
     - 0 beyond the stock rules
     - slice 5,574, top 4,909
   * - ``r48``
     - CI
     - ``.ci/run`` on a clean checkout of ``c83d8e9``, empty home folder: 11 passed, 0 failed, 25 min 16 s (beside r47)
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r49``
     - CI
     - ``.ci/run`` on a clean checkout of ``bdb91c6`` (release 1.4's records), empty home folder: 11 passed, 0 failed, 17 min 31 s
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r50``
     - both revisions
     - ``make bench-seeds`` on a clean clone of ``6d6b6a0`` (release 1.4's RTL and bench): every bench run at RTL on seeds 1 to 30; base 330 of 330, ECO 330 of 330
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r51``
     - both revisions
     - ``make mutant-proofs`` on a clean clone of ``24724b5``: survivor 18's bit reaches no output port and survivor 28's four properties hold by k-induction, in both revisions; both scripts refuse their bad inputs
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r52``
     - CI
     - ``.ci/run`` on a clean checkout of ``0cdeb85``, empty home folder: 12 passed, 0 failed, 19 min 10 s
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r53``
     - top
     - ``make slice-pin-pads`` on ``r52``'s build: the hold buffers at the slice pins by stage; 4,081 on the result outputs (406 from the tree stage, 2,467 from global routing, 1,208 from the closure round), 183 on the inputs, all from the closure round
     - not timed
     - not timed
     - not timed
     - not read
     - none
     - not recorded
   * - ``r54``
     - both
     - six trial layouts of release 1.5's gated memory clocks (T1 to T6, ``11c0fbb`` to ``27e7aa0``), some with sign-off's checks at 1.15 GHz: the gate cell, the write clocks' feed, the slice's width and grid, the header gates' limit
     - slice +34.9, top +24.2 before the closure round (T4); top +12.5 at sign-off (T6)
     - not recorded
     - slice +11.4 (T4); top +13.5 at sign-off (T6)
     - none
     - slice 0 (T4)
     - not recorded
   * - ``r55``
     - both revisions
     - first release run of release 1.5, ``make signoff`` on a clean checkout of ``c9c7178``: slice PASS, top FAIL (port skew 56.0 ps, limit 47.6 ps) at 1.05 GHz; stopped
     - slice +113.1, top +69.2 (sign-off, 0.952 ns)
     - not recorded
     - slice +12.1, top +11.5
     - none
     - 0 beyond the stock rules
     - slice 5,653
   * - ``r56``
     - CI
     - ``.ci/run`` on a clean checkout of ``c9c7178`` (release 1.5's code), empty home folder: 13 passed, 0 failed, 18 min 39 s (beside r55)
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r57``
     - both revisions
     - ``make bench-seeds`` on a clean clone of ``c9c7178`` (release 1.5's RTL and bench): every bench run at RTL on seeds 1 to 30; base 330 of 330, ECO 330 of 330
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r58``
     - both revisions
     - release 1.5: one uninterrupted ``make signoff`` on a clean checkout of ``f0d5713``, SIGNOFF PASS for all eight configurations, flat timing, slice budgets and own checks passing
     - slice +30.1, top +18.9 at 0.869 ns; +113.1 and +101.9 at 0.952 ns (sign-off)
     - 0
     - slice +12.1, top +13.2
     - none
     - 0 beyond the stock rules
     - slice 5,653, top 4,859
   * - ``r59``
     - both
     - ``make power-breakdown`` at both grades on ``r58``'s build: slice 61.96 mW and top 316.63 mW at 1.15 GHz against 93.44 and 524.63 mW in ``r44``
     - as ``r58``
     - as ``r58``
     - as ``r58``
     - none
     - as ``r58``
     - as ``r58``
   * - ``r60``
     - CI
     - ``.ci/run`` on a clean checkout of ``c2de3ca``, empty home folder: 13 passed, 0 failed, 17 min 54 s (beside the end of r58)
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r61``
     - both
     - trial of the register-domain reset fixes: ``make finish`` on a clean clone of ``698295c`` and sign-off of both levels at 1.15 GHz without the function checks, DRC and LVS; the top failed hold in the mode ``shift`` at ``scan_en``'s delay against ``reg_clk`` (1,688 endpoints, -170 ps at FF), which ``06eb1c1`` removes by timing ``scan_en`` against ``clk`` alone
     - slice +30.1, top +20.9 at 0.869 ns (sign-off)
     - 0
     - slice +12.1; top -227.6 in the mode ``shift`` at SS, +11.4 at FF in the own timing with ``8d7bfb0``'s constraints
     - none
     - not run
     - slice 5,653, top 5,475
   * - ``r62``
     - both
     - first release run of release 1.6 on ``8d7bfb0``, stopped in the top's sign-off at 1.05 GHz: ``eps_slice`` SIGNOFF PASS; the top failed the slew limit at one pin after its closure round (341.5 ps against 320 ps), and the constrained-crossing and exception checks of the mode ``shift``
     - slice +113.1 at 0.952 ns (sign-off); top passed slack
     - 0
     - slice +12.1; top passed slack
     - none
     - slice 0 beyond the stock rules; top not run
     - slice 5,653
   * - ``r63``
     - both revisions
     - ``make bench-seeds`` on a clean clone of ``8d7bfb0``: every bench run at RTL on seeds 1 to 30; base 330 of 330, ECO 330 of 330
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not recorded
   * - ``r64``
     - both
     - release run of release 1.6 on ``06eb1c1``, stopped before the 1.15 GHz configurations at the end of the session: ``eps_slice``, ``daroca_eps`` and ``eps_slice_eco`` SIGNOFF PASS at 1.05 GHz; the top reads -30.4 ps at 0.869 ns in the own timing (``hdr_ready`` to header gate 2)
     - slice +113.1, top +52.6 at 0.952 ns (sign-off)
     - 0
     - slice +12.1, top +13.3
     - none
     - 0 beyond the stock rules
     - slice 5,653, top 5,625
   * - ``r65``
     - CI
     - ``.ci/run`` on a clean checkout of ``8690115``, empty home folder: 14 passed, 0 failed, 61 min (beside run ``r64``, which slowed it)
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded
   * - ``r66``
     - top
     - trial layouts: run ``r64`` repeated on ``0befb17`` and traced; then the top again with the header gates' SLVT cell and the delay step's weaker cells (``1db23a3``), sign-off's slack and other checks at 1.15 GHz on it
     - +12.0 at 0.869 ns (sign-off; ``r64``'s layout -27.7 on sign-off's wires)
     - 0
     - +14.1
     - none
     - not run
     - 5,372
   * - ``r67``
     - both
     - release run of release 1.6: ``make signoff`` on a clean checkout of ``1db23a3``, all eight configurations SIGNOFF PASS, flat timing, slice budgets, own and ECO checks pass; ``make handoff`` passes
     - slice +113.1 and +30.1, top +95.0 and +12.0 at 0.952 and 0.869 ns (sign-off)
     - 0
     - slice +12.1, top +14.1
     - none
     - 0 beyond the stock rules
     - slice 5,653, top 5,372
   * - ``r68``
     - CI
     - ``.ci/run`` on a clean checkout of ``1db23a3``, empty home folder: 14 passed, 0 failed, 25 min (beside ``make handoff`` of run ``r67``'s build for its first minutes)
     - as the flow
     - not recorded
     - as the flow
     - none
     - not run
     - not recorded

``r67`` is the run of record of release 1.6: ``signoff.csv`` holds its figures for all eight configurations, written by ``--record``, and ``excerpts/signoff_summary_r67.txt`` its summary lines and the result lines of flat timing, the slice budgets and the own checks. ``r58`` was the run of record of release 1.5: ``signoff.csv`` held its figures until ``r67`` for all eight configurations, written by ``--record``, and ``excerpts/signoff_summary_r58.txt`` its summary lines. ``r47`` was the run of record of release 1.4: ``signoff.csv`` holds its figures for all eight configurations, written by ``--record``, and ``excerpts/*_r47.txt`` hold each run's summary lines, flat timing, the slice budgets, the own checks, the hand-off check and the path groups. ``r39`` is the run of record of release 1.3: ``signoff.csv`` held its figures until ``r47`` for all eight configurations, written by ``--record`` (``eps_slice_1150``'s rows from its second run), and ``excerpts/*_r39.txt`` hold each run's summary lines, flat timing, the own checks, the hand-off check, the path groups and the slice budgets measured on its layout. ``excerpts/*_r33.txt`` keep release 1.2's.
``excerpts/power_breakdown_r44.txt`` holds the output of ``r44``'s power breakdown and sign-off's lines on power from the runs that it split.
``r33`` is the run of record of release 1.2, ``r28`` that of release 1.1 and ``r24`` that of release 1.0: ``signoff.csv`` holds ``r33``'s figures for all four configurations, written by ``--record`` (it replaced ``r32``'s and before them ``r28``'s, which ``excerpts/*_r32.txt`` and ``excerpts/*_r28.txt`` keep with their records, as ``excerpts/*_r24.txt`` keep ``r24``'s), and ``excerpts/*_r33.txt`` hold each run's summary lines and the result lines of flat timing and the own checks. Earlier rows of ``signoff.csv`` (``r07``, ``r13``, ``r17``) were replaced by ``r24``'s; up to release 1.1 the slices' figures were the same as in ``r13`` and ``r17``, since the layouts repeat, and from release 1.2 the spares change them. ``r07``'s function checks could not run, because the design description named no bench when it started. ``r19`` and ``r20`` were stopped in their DRC when the session's time ran out, and recorded nothing. Runs ``r15``, ``r16`` and ``r18`` were stopped before their end once their layouts or configurations had been replaced, and recorded nothing. A second start of run ``r19`` was stopped by the machine's memory limit, with three sign-off runs and CI side by side, and was started again alone beside ``r20``. A DRC-only run of the top beside ``r24`` was stopped once ``r24`` reached its DRC; its first windows are described in ``r24``'s record.
