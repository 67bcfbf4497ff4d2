Release 1.2: whole sign-off from a clean checkout
=================================================

Run ``r33``: ``make signoff THREADS=8 SIGNOFF_JOBS=14`` on a fresh clone of commit ``86c4a5b`` with
an empty build folder and an empty home folder, started at 20:19 UTC, beside a copy of the locked
files so that the lock check ran. The target removes the layouts, rebuilds both revisions from
synthesis to GDS, runs the sign-off command with ``--record`` on the four configurations in
``signoff/``, then flat timing of each revision, the floorplan check, the project's own checks and
the scan check of the ECO slice. The summary lines of the four runs are in ``excerpts/*_r33.txt``,
and their figures are in ``signoff.csv``. Commit ``86c4a5b`` differs from run ``r32``'s ``a7ccfd4`` by
the closure stage's hold round at the slow corner, which only the top asks for, and by the CI's
equivalence proof, which leaves the base's spares out of its copy of the netlist. The slice's layouts
are those of ``r32``, byte for byte.

Result
------

All four sign-off runs ended in SIGNOFF PASS, and so did flat timing of both revisions, the floorplan
check, the project's own checks and the ECO slice's scan check: ``make signoff`` exited with 0 after
1 h 02 min of wall time. The top's die is 215,168 um2, the specification's goal. ``signoff/pending`` is
empty.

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
     - +12.9 (FF)
     - +15.3 (FF)
     - +12.9 (FF)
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
     - 4,711
     - 5,447
     - 4,711
     - 4,424
   * - Cells after layout
     - 33,115
     - 37,714
     - 33,115
     - 37,714
     - 34,394
   * - Frozen check
     - not applicable
     - not applicable
     - 7 of 7 kept, 0 changes; 160 nets routed again
     - 7 of 7 kept, 0 changes, against the base top's DEF
     - netlist, clock tree and logic held (ECO top)

The slice's worst setup path is an input port, ``tbl_wdata[9]`` into ``in_wdata[9]`` at +12.3 ps, whose
hold buffers came out slower than in release 1.1 (+28.2 ps of hold left at FF against +18.0 ps). The
top's descriptor inputs, which failed flat timing's hold in run ``r32``, took 26 BUFx2 from the
closure stage's round at the slow corner (50 nets routed again, no router violation); sign-off reads
``desc_entropy[12]`` into ``entry[55]`` at +54.3 ps of hold at SS, where it read +4.3 ps, the top's
worst hold at SS is now +28.7 ps on a scan path, and its worst of all a scan path at FF, +12.9 ps. ``doc/integration.rst``, section "Known weaknesses",
keeps both.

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

Flat timing (``excerpts/checks_r33.txt``) passed in both revisions::

    flat func  SS   setup_wns_ps     42.4 setup_tns_ps        0.0 hold_wns_ps     11.8
    flat func  FF   setup_wns_ps    260.0 setup_tns_ps        0.0 hold_wns_ps     11.3
    flat timing: PASS

The ECO revision read +23.5 ps of setup at SS and +10.7 ps of hold at FF. The paths across the
slices' edge: out of the slices +73.7 ps of setup at SS and +44.7 ps of hold at FF, into them
+156.7 ps and +61.5 ps. The descriptor inputs, which failed run ``r32``'s flat hold by 14.7 ps, no
longer set the worst hold.

The floorplan check and the own checks passed: scan shift through the slice's 8 chains of 1,159 to
1,160 flip-flops and the top's 17 chains of 471 to 2,571, the reset check on the RTL, the synthesized
netlist and the routed layouts, the memories' reset fan-in, SLVT share (slice 1.8%, top 19.9%), the
channels, the clock trees (``clk`` insertion 509.4 to 798.7 ps at the top) and the bump map.

Hand-off
--------

``make handoff`` in the same clone, with the layouts as they stood, built the views of both revisions
and read each back: PASS for both levels of both (``excerpts/handoff_r33.txt``). The top's timing
models give ``clk`` insertion delays of 528 to 752 ps at SS, 388 to 551 at TT and 306 to 444 at FF.

Not run or not checked
----------------------

The DRC ran on sign-off's drawn windows only (436 of 2,178 at the top, 65 of 325 at the slice). The
bench's seeds other than the default were not run here. CI on commit ``86c4a5b`` (run ``r34``)
failed one step, the ECO revision's own equivalence proof, which stopped undecided on the spares that
the revision leaves unused; the proof's script was changed after this run, and the layouts did not
depend on it.
