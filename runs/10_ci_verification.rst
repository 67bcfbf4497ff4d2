CI on a clean checkout
======================

Run ``r10``: ``.ci/run`` on a fresh clone of the revision before this record, with an empty home folder and an empty build folder, as CI runs it. It runs the function checks of both levels, the flow at full size through detailed routing, the early sign-off of both placed designs, equivalence of both routed netlists with the RTL, the floorplan check and the own checks' self-test.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - function checks, slice (lock, design, bench, coverage, mutants)
     - pass
     - 109
   * - function checks, top
     - pass
     - 312
   * - flow through detailed routing, both levels
     - pass
     - 304
   * - early sign-off, slice and top
     - pass, pass
     - 161 and 129
   * - equivalence of the routed netlists, slice and top
     - equivalent, equivalent
     - 19 and 23
   * - floorplan check
     - pass
     - 5
   * - self-test of the own checks
     - pass, each check refusing its bad input
     - 14

The bench's sustained workload measured 4.00 entries per cycle at both configurations, and the long list held ``desc_ready`` low for 241 cycles. Coverage passed at both levels. The mutants passed at both: the top's survivors are a reserved next-hop bit, which nothing reads, and a lost reset of a slice's stage-1 issue flag, which the 32-cycle reset clears anyway a cycle later; the slice's are two terms of the crossbar's keep logic, which act only on window bytes that the packet's first placement has already cleared, and two terms of the decode stage's bank match (survivors 105 and 108), which make a read block control-macro writes in every bank. A hand-made copy of 105 failed ``commit_accept`` on its ``reg_ack`` timing, yet the sign-off's draw reports 105 surviving; that difference is not explained yet. 108 delays a write by at most one cycle, which no run has yet turned into a moved acknowledge. Both stand as weaknesses of the bench.

The previous clean run, on the revision before the floorplan check's fix, failed only that check: it wanted the top's channels within 0.25 um of 12 um and no power straps on M7, where the specification asks for at most 12 um and the grid needs M7 straps. Its channels measured 11.664 um.

The project's metrics check on this run's layouts: SLVT 1.9% of the slice's cells and 21.3% of the top's (8,505 of 39,975), channels of 11.664 um, signal layers M1 to M6 in the slice and M1 to M7 at the top. The closing line was ``9 passed, 0 failed``, in about 18 minutes.
