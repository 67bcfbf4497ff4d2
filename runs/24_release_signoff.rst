Whole sign-off from a clean checkout
====================================

Run ``r24``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a fresh clone of commit ``fef9a6f``
with an empty build folder, started at 04:15 UTC. The target removes the layouts, rebuilds both
revisions from synthesis to GDS, runs the sign-off command with ``--record`` on the four
configurations in ``signoff/``, then flat timing of each revision, the floorplan check, the
project's own checks and the scan check of the ECO slice. The release commit carries the code of
``fef9a6f`` unchanged; the commits after it change only documents and records. The summary lines
of the four runs are in ``excerpts/*_r24.txt``, and their figures are in ``signoff.csv``.

Result
------

All four sign-off runs ended in SIGNOFF PASS, and so did flat timing of both revisions, the
floorplan check, the project's own checks and the ECO slice's scan check: ``make signoff`` exited
with 0 after 2 h 40 min of wall time (97,780 s of user time, 14.9 GB of peak memory in one
process). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - ECO slice
     - ECO top
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup WNS, func SS (ps)
     - +33.7
     - +6.4
     - +31.8
     - +6.4
   * - Hold WNS, func FF (ps)
     - +10.6
     - +11.6
     - +10.6
     - +11.6
   * - Power on the sustained workload (mW)
     - 85.3
     - 478.4
     - 85.3
     - 478.8
   * - Static drop, worst rail (limit 1.0% slice, 2.0% top)
     - 0.60%
     - 1.76%
     - 0.60%
     - 1.76%
   * - DRC windows checked
     - 65 of 325
     - 490 of 2,450
     - 65 of 325
     - 490 of 2,450
   * - DRC markers beyond the stock blocks'
     - 0
     - 0
     - 0
     - 0
   * - Markers in rules that stock blocks break too
     - 31,189
     - 555,609
     - 31,381
     - 555,761
   * - Synthesized cells
     - 21,768
     - 11,751
     - 21,784
     - 11,751
   * - Cells added and moved by the ECO (at most 250 a slice)
     - --
     - --
     - 74 and 0
     - 0 at the top
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Wall time of the sign-off run (s)
     - 1,043
     - 3,547
     - 840
     - 3,108

The flow rebuilt both revisions, slice, top and the ECO revision, in about 16 minutes at 8
threads. Each DEF that sign-off reads is the same file, byte for byte (SHA-256), as in the builds
of runs ``r13``, ``r17``, ``r19`` and ``r20``: the layouts repeat at a fixed thread count. The GDS
files differ from the earlier ones in their bytes; that difference was not traced, and this run's
LVS and DRC read the rebuilt files.

The top's DRC
-------------

This is the first whole run of the top whose DRC finished with the final grid. The deck ran on 490
of the die's 2,450 windows of 10 um, which sign-off draws with more weight where there are more
signal wires, and listed no marker in a rule beyond those that stock blocks break. Its markers lie
in 17 stock rules, mostly the grid's via arrays: V7.M8.AUX.2 (296,625), V6.M7.AUX.2 (91,719),
V2.M3.AUX.2 (90,247), V5.M6.AUX.2 (32,971) and V4.M5.AUX.2 (22,670).

Run ``r15``'s record left open 4 markers of M3.W.1 and 1 of GATE.ACTIVE.S.4 from a DRC-only run's
first windows. GATE.ACTIVE.S.4 is one of the stock rules. A DRC-only run on the same top layout,
started beside this one and stopped when this run reached its DRC, showed in its first 65 windows
where the M3.W.1 markers come from: each of the 5 lies at y = 78.932 to 78.944 um, on a 12 nm piece of
M3 (for example at x = 413.28 um) whose wire continues below it, outside the shapes that the deck
was given around that window. The window files hold every shape near a window whole, and a wire
that ends just outside that margin leaves its patch alone. Those files also hold markers of
M3.A.1 (on the same 5 patches), M4.W.5, M5.W.5, GCUT.AUX.1 and V1.M2.EN.2, as the slice's own
window files do; where each of the others lies was not traced. This run counted no marker beyond
the stock rules.

Port timing at ``hdr_ready``
----------------------------

The top's worst setup path is ``hdr_ready`` into the enable of the first header clock gate:
+6.4 ps at func SS. The closure stage, on the same extracted parasitics, read the top's worst slack
as +25.7 ps. The difference is the port budget's reference register. The flow's SDC is saved at the
tree stage, where ``at_mean_arrival`` chose ``u_nexthop.u_pending.q[8]`` on estimated clock wires;
sign-off chooses on its own extraction, one corner at a time, and took
``u_output.g_queue[0].g_group[1].u_data.q[32]``, whose clock arrival sets where the input's
external delay ends. The path is launched from that register's clock, which shares the
tree's first seven levels with the gate's clock; sign-off's report applies no common-path credit
to it.

One attempt to make the closure stage see sign-off's budgets was tried on a copy of the routed
slice and not kept: sourcing the level's SDC again in the closure session, with the slow and the
fast corner loaded, chose yet another reference register for the slice's result outputs, and read
``res_data[411]`` at +10.7 ps where sign-off reads +45.1 ps. The closure stage's worst slack
therefore stays an estimate of sign-off's and differs from it at both levels: +25.7 against
+6.4 ps at the top, +18.6 against +33.7 ps at the slice (this run's closure logs and reports). Its
5 ps setup margin does not cover a difference of that size in the optimistic direction. The
delivered layouts pass sign-off's own slack check, which is the judgement; the closure stage found
nothing to repair on either level.

Flat timing and own checks
--------------------------

Their result lines are in ``excerpts/checks_r24.txt``. Flat timing across the hierarchy, on the
parasitics of this run's sign-off of each level: base func SS setup +28.9 ps, func FF hold
+11.2 ps; ECO func SS setup +28.2 ps, func FF hold +11.2 ps; shift setup over 3.3 ns in both. The
floorplan check found 0 misses at either level, after floorplan and after placement. Scan shift
in simulation: 8 slice chains of 1,152 or 1,153 flip-flops, 16 top chains of 2,553 or 2,554 and
one of 469, and 8 ECO slice chains of 1,152 to 1,163, each with the pattern out after exactly its
length. The four-state reset check passed on the top's RTL, synthesized netlist and final netlist;
the macro reset fan-in check, the SLVT share (slice 1.9%, top 18.6%, limit 28%), the channels
(11.664 um, limit 12 um) and the clock tree reports passed at both levels.

The new notes on several corners in one session were checked against the flow: the slice's views
are written one corner a session (``flow/eps_slice/abstract.tcl``, run by make once per corner),
from an SDC without ``set_driving_cell``, and the fast view's clock-to-output of ``pkt_ready``
(204 to 334 ps in the first row of its rising table) is below the typical view's (266 to 456 ps)
and the slow view's (375 to 676 ps). No timing view carries the slow delays at the fast corner.

