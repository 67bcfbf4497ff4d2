The top in the 656 x 328 um outline
===================================

Run ``r26``: the top of release 1.1 built in the planned outline, 656 x 328 um (215,168 um2), from
the commits that set the outline, the closure stage's references and the outline judges, with the
slice built as in release 1.0 (the same RTL, settings and steps; its closure stage repaired nothing). Every
stage ran at 8 threads. A trial sign-off run of the top followed, without the slice's own run
beside it. This is the only outline tried: it passed the three gates before detailed routing, and
the congestion map gave no reason to step forward to 640 x 320 um.

Floorplan
---------

The slices keep their row along the north edge, centred, with channels of 11.664 um; the ends of
the row are 52.7 um wide. The strip below is 81.5 um high between the core's edge and the slices
(102.8 um in release 1.0). The next-hop banks left the strip: they stand two by two at the east end
of the row, at its south end (lower row level with the slices' south edge, a 12 um channel between
the two columns, whose pins face it, 7.1 um to slice 3). The register port's region is 51 um wide
and 150 um high beside slice 0, by its pins on the lowest 96 um of the west edge. The reorder pairs
stand side by side above their output bytes as before. The south pins keep their order; with the
narrower edge the header bytes span x = 6 to 526 um, the sideband 530 to 550 um and the descriptor
556 to 650 um. The bump rows start 10.8 um above the south edge, which fits eight rows and 124 bumps
a rail (release 1.0: 128 and 132), written into both top configurations by ``scripts/bump_map.py``.

The floorplan check holds the new outline and the banks' place. It passed on this run's placement
and was seen to fail on release 1.0's placement, built for comparison in a scratch folder::

    == this run's placement
    ok   outline                      die 656.00 x 328.00 um, wanted 656 x 328
    ok   nexthop_banks                4 banks, 0 outside the east end of the slice row's lower half
    == release 1.0's placement (exit 1)
    MISS outline                      die 696.00 x 348.00 um, wanted 656 x 328
    MISS nexthop_banks                4 banks, 4 outside the east end of the slice row's lower half

Gates before detailed routing
-----------------------------

============================================== ====================== ======================
Gate                                           Run r26 (656 x 328)    Release 1.0, same flow
============================================== ====================== ======================
Global-route gcell edges short of tracks       0                      0
Edges over the router's adjusted capacity      161, by 1 track each   1,132, by 1,208 tracks
Router's tightest area (share it can fill)     102% at (243, 72) um   102% at (406, 102) um
Nets across the strip's middle, M2 / M4 / M6   561 / 633 / 371        556 / 633 / 381
Setup WNS at SS after placement (ideal clock)  +99.9 ps               +58.9 ps
Setup WNS at SS after global-route repair      +32.0 ps               -16.5 ps
Static drop estimate on the placed design      0.64% VDD, 0.42% VSS   0.49% VDD, 0.42% VSS
============================================== ====================== ======================

The router stopped removing overflow once no gcell edge was short of tracks; run again with 100
rounds in place of 30, it stopped at the same 161 edges, in the same round. Release 1.0's build (commit ``eea206f``, rebuilt here through global route with the same slice)
reached detailed routing with seven times as many edges over the adjusted capacity and routed clean.

The congestion map (``images/r26_congestion_middle.png``, drawn by ``make outline-judges`` from the
global route's guides) shows a window 240 um wide about the strip's middle, from the south edge to
8 um into the slices, one band for each of M2, M4 and M6 from the top; blue is idle, red full and
white over the tracks of a gcell, which counts tracks under macros and straps as free. The crossing
runs in a band about 35 um high under the slices, above the reorder pairs, on all three layers at
once, and M6 over the pairs and the output band stays nearly idle. Release 1.0's build shows the
same band under its slices, with its taller strip idle below it
(``images/r26_congestion_middle_release_1_0.png``, x = 228 to 468 um and 110 um high). The crossing therefore uses M6 and
the M4 above the pairs as the plan asked, and M2 as well, which the plan did not count. A step
forward to 640 x 320 um would leave 29.8 um above the pairs for a band that needs about 35 um, so
the map shows no clear room.

.. image:: images/r26_congestion_middle.png
   :width: 640
   :alt: Global-route demand on M2, M4 and M6 at the middle of the strip of run r26.

The drop estimate (``flow/daroca_eps/ir_estimate.tcl``) is the project's own: sign-off's drop
check needs routed nets, and run on the placed design it stopped with "extraction found no routed
net". It takes the grid of the global-routed design, the bump points of the configuration, each
slice at 85.3 mW and each memory at the specification's power, and the top's cells at the timer's
default activity. It reads low against sign-off: on release 1.0's design it gave 0.49% where
sign-off read 1.73% on the routed layout. Its worst points are row ends beside the reorder
memories. The gate passed on it, and the sign-off figures of the routed design are in the record
of runs ``r27`` and ``r28``.

A trial on global route with M6 straps every 10.8 um in place of 5.4 um, to give the strip more M6
tracks, had 74 edges over the adjusted capacity and an estimated drop of 0.51% and 0.45%, and its
global-route repair ended at -13.5 ps. With the full grid already routing clean, it was not taken.

Routing and closure
-------------------

Detailed routing ended with no violation after eight rounds. The closure stage, now timing the
routed design as sign-off does, read +60.2 ps of setup at SS and +12.9 ps of hold at FF and
repaired nothing.

Trial sign-off
--------------

A sign-off run of the top on this build, with no sign-off run of the slice beside it, passed 27
checks, among them slack (+62.3 ps setup at SS, +12.8 ps hold at FF), DRC (436 of the die's 2,178
windows, no marker beyond the stock rules, 490,637 in 16 stock rules), LVS, routing, grid and the
die-area goal. It failed three:

- ``clocks``: ``port_skew/func/SS/clk`` 61.7 ps (at most 47.6), ``u_desc_buffer.entry[37]`` at
  700.7 ps against a mean of 639.0 ps; 70 descriptor-buffer registers and 32 of the dispatcher's
  lookup registers stood behind one tree buffer, a BUFx3 over nine leaf buffers in the east end
  with 172 ps of slew on the tree stage's estimate. The next build sizes such buffers up (run
  ``r27``).
- ``levels``: no run of the slice's own had judged its GDS on this machine.
- ``record``: ``runs/signoff.csv`` still held release 1.0's figures.

Its drop check passed at 1.17% on VDD and 1.05% on VSS, but it gave the slices no power, since no
run of the slice's own was on record; that figure does not stand for the block.
