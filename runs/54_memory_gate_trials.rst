Trial layouts of the gated memory clocks
========================================

Run ``r54``: six trial builds of release 1.5's RTL (memory clock gates, commit ``d0143f7``) before the release run, each with the layout flow at full size and some with sign-off's checks at 1.15 GHz on their layouts. Builds T1 to T4 ran from clean clones of the commits named below, T5 and T6 each changed one setting on T4. The lines that the figures come from are in ``excerpts/memory_gate_trials_r54.txt``.

Gate cell and clock arrival
---------------------------

In T1 (``11c0fbb``) each gate hung on its own copy of the nearest leaf buffer and kept the RTL's ICGx2. A macro clock pin loads its gate with about 25 fF, and the ICGx2 took 75 to 80 ps to drive it at SS with 120 to 160 ps of slew, so the slices' macros were clocked well after their registers. On one control macro, with the placement held, the gate's delay and the slew at the pin fell with the cell's drive:

.. list-table::
   :header-rows: 1

   * - Gate cell
     - Gate delay at SS (ps)
     - Slew at the macro pin (ps)
   * - ICGx2
     - 82.4
     - 119.8
   * - ICGx4
     - 53.7
     - 62.9
   * - ICGx5
     - 49.8
     - 52.5
   * - ICGx8DC
     - 32.8
     - 33.0

From T2 (``2297a09``) the flow makes each memory gate an ICGx8DC when it places it at the macro's clock pin.

Write clocks and hold at the result pins
----------------------------------------

Behind a leaf buffer copy, the ICGx8DC still put each reorder write clock about 35 ps later than release 1.4's copy alone, and the result paths into the reorder memories took 9,099 hold buffers at the slice pins in T2, against 4,081 in release 1.4 (run r53). From T3 (``91033c7``) each write clock's gate takes the place of its copy and is fed from the leaf buffer's input. The counts are cumulative by stage, for all four slice instances:

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage
     - Global route
     - After detailed routing
     - Closure round
   * - release 1.4, run r53
     - 406
     - 2,873
     - 2,873
     - 4,081
   * - T2, gates behind copies
     - 2,627
     - 6,316
     - 6,346
     - 9,099
   * - T3, write gates on the leaf input
     - 1,116
     - 3,814
     - 3,821
     - 6,569
   * - T4, as T3 with the slice outline held
     - 977
     - 4,193
     - 4,193
     - 6,113

The write clocks stand close to release 1.4's arrival in T3 and T4, but the padding stays about 50% above release 1.4's. Where the rest comes from was not traced: the trees of the two releases differ, and three write clocks got 42 ps of setup delay in the tree stage of T4.

Slice outline and grid
----------------------

The gates and their enables took the slice's measured cell area one 0.432 um step of width past release 1.4's outline, and T2's sign-off read a die of 31,422 um2 against the specification's 31,317. From T4 (``6ef9fa8``) the flow holds the core at 126.144 um wide.

T4's slice failed the static drop limit at 1.15 GHz, 1.22% on ``VDD`` and 1.19% on ``VSS`` against 1.0%, at a BUFx24 leaf buffer at the start of a row beside bank 1's control macro. Those rows start at the macro's halo, and with M5 straps every 5.4 um the first strap stood 4 um into the row, so the row's start was fed from one side over thin rails. T2's slice, with another placement, had passed. T5, T4 with the M5 straps every 2.7 um, read 0.29% and 0.31% and routed clean, with the slice's setup at +30.5 ps and hold at +12.1 ps on sign-off's wires. The slice's power on the workload was 61.8 mW in T2 and 62.1 mW in T4 at 1.15 GHz, against a goal of 72.0 mW and 93.4 mW in release 1.4.

Header gates and port skew
--------------------------

T4's top failed sign-off's port skew at SS: the registers of header gate 1 stood 44.8 ps after the mean clock arrival of the port registers, against 43.45 ps, and 38 of 641 port registers stood over. The tree stage delays each header gate's clock by one BUFx12f where ``hdr_ready`` needs it, and its rule keeps every move within ``HEADER_GATE_LIMIT`` (35 ps). The rule checked the size of the last step before taking another, so a first step was never checked, and the gates moved 25.3 to 38.5 ps. From ``27e7aa0`` a step that passes the limit is taken back. T6, on T4's placement, kept gates 0 to 4 where they were and passed sign-off's slack, clocks and electrical checks at 1.15 GHz: port skew 35.7 ps, setup +12.5 ps (``hdr_ready`` to the output queue's count) and hold +13.5 ps. A guard on the tree stage's own estimate of the registers' skew was tried first and backed out, because that estimate read the header registers 41 to 77 ps after the mean before any move.

T2's top failed sign-off's slew limit at one hold buffer (350.5 ps against 320 ps). T4 and T6 passed the same check.

Not checked here
----------------

No trial ran every sign-off check on one layout, the trials ran at 1.15 GHz only, and the ECO revision was built once, on T4 (80 spares used, no base cell changed). The release run repeats all of it.
