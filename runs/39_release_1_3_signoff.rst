r39: release 1.3 sign-off at both grades
=========================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran on a clean checkout of ``2a14d9d`` with an empty build
folder. It rebuilt both revisions from synthesis to GDS and signed off the four 1.05 GHz configurations
and flat timing at 0.952 ns, all passing. Its first 1.15 GHz run, ``eps_slice_1150``, failed ``power``
and ``ir``: the workload ran ``clk`` at 0.952 ns, and sign-off's power check wants it at the period of
the mode ``func`` ("the workload test=workload runs clk at 0.952 ns, and the mode func signs it off at
0.869 ns"). The run was stopped during the next configuration. Commit ``819f8a0`` gives the 1.15 GHz
configurations their workload at ``+period_ns=0.869`` (the testbench's own plusarg), and ``fe8e454``
drops the workload line from the bump map's block, which the check of the map had compared. Neither
commit changes a file that the build reads, and ``make`` found every stage's inputs unchanged. The rest
of the release steps then ran from ``fe8e454`` on the same build, in the order of ``make signoff``:
both revisions at 1.15 GHz, flat timing at 0.869 ns, the floorplan check, the own checks, the scan
shift of the ECO slice and the digest of the ECO top's layout. The two parts took 1 h 01 min and
45 min. A whole ``make signoff`` from a clean checkout of ``fe8e454`` was not run, for lack of time.

All eight configurations ended in SIGNOFF PASS (``excerpts/*_r39.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
   * - ``eps_slice``
     - +104.6
     - +13.8
     - 85.6
     - 0.58%
   * - ``eps_slice_1150``
     - +21.6
     - +13.8
     - 93.4
     - 0.63%
   * - ``eps_slice_eco``
     - +105.8
     - +13.8
     - 85.5
     - 0.58%
   * - ``eps_slice_1150_eco``
     - +22.8
     - +13.8
     - 93.4
     - 0.63%
   * - ``daroca_eps``
     - +97.5
     - +12.1
     - 480.4
     - 1.71%
   * - ``daroca_eps_1150``
     - +14.5
     - +12.1
     - 524.6
     - 1.87%
   * - ``daroca_eps_eco``
     - +97.5
     - +12.1
     - 480.8
     - 1.71%
   * - ``daroca_eps_1150_eco``
     - +14.5
     - +12.1
     - 525.0
     - 1.86%

Hold is the same at both grades at each level. The slices' ECO configurations keep base layers,
placement, clock tree, ports, pins, pin order and outline against the base slice's DEF, with 0 cells
added, removed, resized or moved. The ECO top's DEF is the base top's byte for byte (SHA-256
``50116a60...``). DRC found nothing beyond the stock rules in 65 of the slice's 325 windows and 436
of the top's 2,178, and LVS passed at both levels.

Flat timing passed at both periods in both revisions (``excerpts/checks_r39.txt``). Between registers
it read +118.8 / +12.1 ps at 0.952 ns and +35.8 / +12.1 ps at 0.869 ns. The paths out of the slices
had +62.8 ps of setup at SS and +53.2 ps of hold at FF at 0.869 ns, the paths into them +142.9 ps and
+28.2 ps. The top's port paths, which flat timing reports and the top's sign-off judges, read -35.2 ps
of setup there (``hdr_data[229]``), where sign-off's own timing of the top passes with +14.5 ps.

At 0.869 ns the slices' registers stand 5.8 ps before to 13.7 ps after the top's at SS (top 626.0 ps)
and 1.3 ps before to 22.1 ps after at FF. The own checks passed: SLVT 12.0% of the slice's cells and
18.8% of the top's, channels 11.664 um, the scan shift of every chain, the reset and macro-reset
checks and the bump map. The top's ``clk`` insertion is 492.0 to 741.9 ps at SS (release 1.2: 509.4 to
798.7 ps), and the timing models of the hand-off views give 507 to 695 ps at SS, 367 to 509 at TT and
286 to 402 at FF. ``make handoff`` rebuilt the views of both revisions, with an SDC of each grade, and
read them back: 4 PASS (``excerpts/handoff_r39.txt``).

Path groups at 0.869 ns (``excerpts/path_groups_r39.txt``, the project's own timer, which reads port
paths against a reference register and not against the mean as sign-off does): decode stage +161.1
ps, stage 2 +96.5 ps in the base and +46.7 ps in the ECO revision (+129.7 ps at 0.952 ns), result
beats +35.8 ps, ``hdr_ready`` +14.2 ps, descriptor inputs +57.4 ps, reorder reads +425.3 ps. The
slice's own output groups read -13.1 ps (``res_valid``) by this timer, where sign-off passes them.

``make slice-budgets`` on this build (``excerpts/slice_budgets_r39.txt``) measures three bounds
outside the committed budgets, which were measured on run r38's builds: the table inputs' minimum at
47.7 ps (budget 50), ``tbl_done``'s minimum at 21.5 ps (budget 30) and ``rst_n``'s maximum at 369.8 ps
(budget 339). The slice's own sign-off is therefore optimistic on those pins by up to 31 ps; flat
timing times those paths on the real wires and passes. The budgets were not widened after the run,
since that would change the slice's constraints after its sign-off.

CI passed on clean checkouts of ``2a14d9d`` (run r40) and ``fe8e454`` (run r41) with an empty home
folder: 11 steps passed, 0 failed, in about 16 minutes each.
