Release 1.1: whole sign-off from a clean checkout
=================================================

Run ``r28``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a fresh clone of commit ``1877364``
with an empty build folder, started at 14:29 UTC, beside a copy of the locked files so that the lock
check ran. The target removes the layouts, rebuilds both revisions from synthesis to GDS, runs the
sign-off command with ``--record`` on the four configurations in ``signoff/``, then flat timing of
each revision, the floorplan check, the project's own checks and the scan check of the ECO slice.
The summary lines of the four runs are in ``excerpts/*_r28.txt``, and their figures are in
``signoff.csv``.

Result
------

All four sign-off runs ended in SIGNOFF PASS, and so did flat timing of both revisions, the
floorplan check, the project's own checks and the ECO slice's scan check: ``make signoff`` exited
with 0 after 1 h 32 min of wall time (54,614 s of user time, 13.3 GB of peak memory in one process).
The top's die is 215,168 um2, the specification's goal. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - ECO slice
     - ECO top
     - Release 1.0 top (run r24)
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Die (um)
     - 128.304 x 244.08
     - 656 x 328
     - 128.304 x 244.08
     - 656 x 328
     - 696 x 348
   * - Setup WNS, func SS (ps)
     - +33.7
     - +56.2
     - +31.8
     - +56.2
     - +6.4
   * - Hold WNS, func FF (ps)
     - +10.6
     - +12.85
     - +10.6
     - +12.85
     - +11.6
   * - Shift setup, SS (ns)
     - +4.71
     - +3.77
     - +4.71
     - +3.77
     - +3.46
   * - Power on the sustained workload (mW)
     - 85.3
     - 478.3
     - 85.3
     - 478.7
     - 478.4
   * - Static drop VDD / VSS (limit 1.0% slice, 2.0% top)
     - 0.60% / 0.58%
     - 1.67% / 1.70%
     - 0.60% / 0.58%
     - 1.67% / 1.70%
     - 1.73% / 1.76%
   * - DRC windows checked
     - 65 of 325
     - 436 of 2,178
     - 65 of 325
     - 436 of 2,178
     - 490 of 2,450
   * - DRC markers beyond the stock blocks'
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Markers in rules that stock blocks break too
     - 31,189
     - 490,907
     - 31,381
     - 490,922
     - 555,609
   * - Cell area (um2), wire length (um)
     - 5,405, 323,013
     - 4,424, 755,620
     - 5,418, 324,626
     - 4,424, 755,620
     - 4,218, 793,372

The slices' figures equal release 1.0's in ``signoff.csv`` row for row: the slice is built from
the same RTL, settings and steps, and its closure stage repaired nothing in either release; release
1.0's build files were not on this machine to compare byte for byte. The top's worst setup path is a result beat, ``u_slice0/res_data[351]`` into reorder memory
13's ``wdata_in[31]``; ``hdr_ready`` into the header clock gates follows at +60.2 ps, where release 1.0
had +6.4 ps. The top's and the slice's final DEFs are the same files, byte for byte (SHA-256), as run ``r27``'s build.

Flat timing
-----------

============================================ ================ ================
Flat figure (ps)                             Base             ECO
============================================ ================ ================
Setup WNS, func SS                           +54.8            +31.6
Hold WNS, func FF                            +11.2            +11.2
Out of the slices, setup at SS / hold at FF  +66.5 / +62.2    +66.5 / +62.2
Into the slices, setup at SS / hold at FF    +187.6 / +51.2   +187.6 / +51.2
============================================ ================ ================

The worst crossing setup path runs from slice 3's result register (``g_result[2].bits[1]``) to
reorder memory 4, and the worst crossing hold path from the dispatcher's packet register for slice 3
(``g_packet[3].q[17]``) to the slice's input register. The ECO revision's worst setup lies inside the
ECO slice, as in that slice's own run (+31.8 ps). With the slices' registers 19.5 to 27.5 ps after
the top's (run ``r27``), these are the margins that the offset leaves; the specification states it.

Own checks
----------

The floorplan check passed on the floorplan and the placement of both levels (0 misses each), with
the outline of 656 x 328 um and the next-hop banks at the east end of the slice row. The own checks
passed: scan shift through every chain (16 top chains of 2,553 or 2,554 flip-flops and one of 469;
the ECO slice's chains of 1,152 to 1,163), the four-state reset check on the RTL, the synthesized and
the final netlists, the macro reset fan-in, the SLVT share (slice 1.9%, top 19.2%), the channels
(11.664 um), the clock trees and the bump map of both top configurations. ``excerpts/checks_r28.txt``
holds their result lines.

The repair path of the closure stage
------------------------------------

The closure stage needed no repair round at either level. Its repair path, with the new port
references, was run once on a copy of run ``r27``'s routed top with a setup margin of 70 ps: it
resized 163 cells, added 19 hold buffers, routed 354 nets again and ended with no router violation.
That copy was not signed off and is not delivered.

Hand-off views
--------------

``make handoff`` in the same clone after the run rebuilt the views of both revisions from these
layouts; its pin-order and read-back lines, one PASS for each revision and level, are in ``excerpts/handoff_r28.txt``. The top's timing models put its clock insertion at 479 to 692 ps at SS (rising edge, sharp edge at the pin).
