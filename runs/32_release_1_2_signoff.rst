Release 1.2, first attempt: whole sign-off from a clean checkout
================================================================

Run ``r32``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a fresh clone of commit ``a7ccfd4`` with
an empty build folder and an empty home folder, started at 18:26 UTC, beside a copy of the locked
files so that the lock check ran. The target removes the layouts, rebuilds both revisions from
synthesis to GDS, runs the sign-off command with ``--record`` on the four configurations in
``signoff/``, then flat timing of each revision, the floorplan check, the project's own checks and
the scan check of the ECO slice. The summary lines of the four runs are in ``excerpts/*_r32.txt``,
and their figures are in ``signoff.csv``. The layouts of this run are the same, byte for byte, as
those of run ``r31``'s last builds on the working tree.

Result
------

All four sign-off runs ended in SIGNOFF PASS, and so did the floorplan check, the project's own
checks and the ECO slice's scan check. Flat timing failed in both revisions, so ``make signoff``
exited with 2 after 1 h 24 min of wall time. The top's die is 215,168 um2, the specification's goal.
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - ECO slice
     - ECO top
     - Release 1.1 top (run r28)
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup WNS, func SS (ps)
     - +12.3
     - +64.8
     - +11.5
     - +64.8
     - +56.2
   * - Hold WNS, every corner (ps)
     - +15.7 (FF)
     - +4.3 (SS)
     - +15.3 (FF)
     - +4.3 (SS)
     - +12.85
   * - Shift setup, SS (ns)
     - +4.74
     - +3.73
     - +4.73
     - +3.73
     - +3.77
   * - Power on the sustained workload (mW)
     - 85.3
     - 478.6
     - 85.3
     - 479.0
     - 478.3
   * - Static drop, worst rail
     - 0.75%
     - 1.70%
     - 0.75%
     - 1.70%
     - 1.70%
   * - Cell area (um2)
     - 5,447
     - 4,709
     - 5,447
     - 4,709
     - 4,424
   * - Cells after layout
     - 33,115
     - 37,688
     - 33,115
     - 37,688
     - 34,394
   * - Frozen check
     - not applicable
     - not applicable
     - 7 of 7 kept, 0 changes; 160 nets routed again
     - 7 of 7 kept, 0 changes, against the base top's DEF
     - netlist, clock tree and logic held (ECO top)

The slice's worst setup path is an input port, ``tbl_wdata[9]`` into ``in_wdata[9]`` at +12.3 ps, whose
hold buffers came out slower than in release 1.1 (+28.2 ps of hold left at FF against +18.0 ps). The
top's worst hold path is a descriptor input, ``desc_entropy[12]`` into
``u_desc_buffer.entry[55]``, at +4.3 ps at SS and +9.3 ps at FF. Both pass, with less margin than
release 1.1 had. ``doc/integration.rst``, section "Known weaknesses", keeps them.

ECO revision
------------

The revision took 82 of the slice's spares and routed 144 nets again (sign-off counts 160 nets rerouted). It added, removed, moved and
resized no cell, and sign-off's frozen check found no change in the base layers, the placement, the
clock tree, the ports, the pins, the pin order or the outline against the base slice's DEF::

    frozen base_layers 0 changes
    frozen placement 0 changes
    frozen clock_tree 0 changes
    goals eco_cells 0 (at most 0)

Its stage 2 path, the revision's risk, has +24.0 ps of setup at sign-off (``r1_bank[1]`` into
``r2_short``), against +31.8 ps in release 1.1's revision (``r1_bank[0]`` into ``r2_offset[7]``),
whose new cells were placed at the selection after the base was routed. The equivalence check proved
the routed revision against the resynthesized patched RTL, and the ECO bench passed its 12 runs on
the RTL and from four starts on the synthesized and final netlists at both levels, the conditional
commits bypassed with the flag set and clear among them (``commit_accept``: 12 reads that skip with
the flag set and 4 that keep with it clear).

.. list-table:: Spares used and left, slice (``eco_spares.txt`` of the revision)
   :header-rows: 1

   * - Region
     - Used
     - Left
   * - ``bank0`` to ``bank3``, each
     - 5 SDFHx1
     - 1 SDFHx1
   * - ``stage2``
     - 8 + 3 INVx2, 4 AND3x2, 20 OR2x2, 4 AO222x2, 4 AO221x2, 4 NOR2x2, 1 AOI22x1, 1 AOI221x1, 6 + 5 AO21x2
     - 5 INVx2, 4 AND3x2, 20 OR2x2, 4 AO222x2, 4 AO221x2, 4 NOR2x2, 1 AOI22x1, 1 AOI221x1, 1 AO21x2, 4 BUFx4
   * - ``type``
     - 2 INVx3
     - 2 INVx3, 2 BUFx6f
   * - ``grid00`` to ``grid33`` (34 points)
     - none
     - at each point 2 INVx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, AO22x1, SDFHx1

Of the stage 2 group's used gates, 3 INVx2 are the twins that take far loads off the base's
inverters and 5 AO21x2 drive the length bits' far loads; the other 54 gates and the 20 flip-flops make the patch as mapped.

Flat timing and own checks
--------------------------

Flat timing (``excerpts/checks_r32.txt``) passed setup in both revisions (+42.4 ps and +23.5 ps at
SS) and failed hold at SS::

    flat func  SS   setup_wns_ps     42.4 setup_tns_ps        0.0 hold_wns_ps    -14.7
    flat func  FF   setup_wns_ps    260.0 setup_tns_ps        0.0 hold_wns_ps      0.3
    flat timing: FAIL

The failing paths run from ``desc_entropy[12]`` and its neighbours through the port's two buffers
into ``u_desc_buffer.entry[55]`` and ``entry[12]``, whose clock arrives at 755 ps, 70 ps after the
mean of the top's registers. Sign-off reads them at +4.3 ps at SS. Flat timing reads them 19 ps worse,
because the constraints' reference for the inputs, the mean clock arrival, is taken there over the
slices' registers too (620.7 ps against sign-off's 685.2 ps), as it was in release 1.1, where these
paths had +41 ps at SS in sign-off and +24.5 ps in flat timing. The held port nets (run ``r31``)
were suspected first, but a build that left every input free whose setup slack exceeded 150 ps, the
descriptor inputs among them, came out identical byte for byte: the later repairs had put no hold
buffer on them either way. The margin went with the registers' late clock. The paths across the slices' edge pass: out
of the slices +73.7 ps of setup at SS and +44.7 ps of hold at FF, into them +156.7 ps and +61.5 ps.

The floorplan check and the own checks passed: scan shift through the slice's 8 chains of 1,159 to
1,160 flip-flops and the top's 17 chains of 471 to 2,571, the reset check on the RTL, the synthesized
netlist and the routed layouts, the memories' reset fan-in, SLVT share (slice 1.8%, top 19.9%), the
channels, the clock trees and the bump map.

Hand-off
--------

The hand-off views were not built from this run. The fix of the descriptor inputs' hold and the release's own run are in run ``r33``'s record.

Not run or not checked
----------------------

The DRC ran on sign-off's drawn windows only (436 of 2,178 at the top, 65 of 325 at the slice). The
bench's seeds other than the default were not run here.
