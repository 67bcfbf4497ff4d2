r46: the slice's budgets held by the top's flow
===============================================

Three development builds from clean checkouts of ``main`` tried the contract of
``flow/daroca_eps/slice_budgets.tcl``, in which the top's flow turns each slice budget into a path
delay at each instance's pin (constraints document, section "Slice budgets"). Each was read by
sign-off's timing and layout groups at 1.15 GHz and by ``make slice-budgets GRADES=1150``. The slice
was the same in all three, and the same as release 1.3's (+21.6 / +13.8 ps, 5,573.7 um2), since its
constraints keep their values.

Builds
------

``88c23fe`` set both sides from the floorplan on. Every bound then lay within the budgets, ``rst_n``'s
maximum at 300.6 ps where release 1.3 had 371.1 ps, because timing-driven placement and the repair now
saw its requirement. But the hold repairs of the tree stage and of the router keep a margin of 15 ps
on every check, so they padded the short result paths far past their minimum: the top held 17,822
hold buffers against release 1.3's 9,627 (48,701 cells against 40,007), and its setup fell to
+7.0 ps.

``2fe661d`` kept the maximums from the floorplan on and gave the minimums to the closure stage alone,
on sign-off's wires with a margin of 3 ps. The closure check read -28.8 ps of hold against the
minimums, so its repair round ran for the first time on a delivered layout, and it took HB1xp67
delay cells, which the flow's own stages keep out: sign-off's ``electrical`` check failed on two of
them (0.401 ns of slew against 0.32 ns). The rest passed, at +21.5 / +13.6 ps.

``1927dc4`` gives the closure round the flow's list of cells kept out. The round put in 2,961 hold
buffers and routed 5,492 nets again, with no router violation.

.. list-table::
   :header-rows: 1

   * - Top, 0.869 ns
     - Release 1.3 (run r45)
     - ``88c23fe``
     - ``1927dc4``
   * - Sign-off setup / hold
     - +14.5 / +12.1 ps
     - +7.0 / +12.4 ps
     - +25.0 / +13.1 ps
   * - Flat timing, between registers / ports (setup)
     - +35.8 / +14.5 ps
     - not run
     - +24.7 / +54.3 ps
   * - Cells, of them hold buffers
     - 40,007, 9,627
     - 48,701, 17,822
     - 41,023, 13,358
   * - Cell area
     - 5,126.3 um2
     - 5,623.8 um2
     - 4,908.7 um2
   * - Bounds outside the slice's budgets
     - 7
     - 0
     - 0
   * - ``rst_n`` maximum (budget 339 ps)
     - 371.1 ps
     - 300.6 ps
     - 297.3 ps
   * - Table inputs' minimum (budget 50 ps)
     - 47.7 ps
     - 75.2 ps
     - 76.1 ps
   * - ``tbl_done`` minimum (budget 30 ps)
     - 1.8 ps
     - 114.0 ps
     - 103.8 ps
   * - Result outputs' minimum (budget 19 ps)
     - 14.1 ps
     - 82.3 ps
     - 51.5 ps

The minimums now stand 21 to 74 ps above their budgets, more than the guard and the round's margin
ask for; the cause was not traced. That costs hold buffers, but the top's setup did not fall and its
cell area is 4% below release 1.3's.

Not checked here
----------------

These builds ran neither DRC nor LVS, nor the 1.05 GHz configurations. The ECO revision was built on
``1927dc4`` without error and not read. Each development build was started from a clean checkout.
