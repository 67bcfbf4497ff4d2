r44: power breakdown of release 1.3 at 1.15 GHz
================================================

Release 1.3's layout was built again from a clean checkout of ``2afc6da`` with the release's build
inputs, and the 1.15 GHz configurations were run by sign-off on that build. The build repeats run
r39's layouts: the same cell area (5,573.7 and 5,126.3 um2), signal wire length (331,802 and
783,997 um), standard cell counts and slice power (93.443 mW). ``make power-breakdown`` then split
each level's power on the sustained workload and counted the cells of the final layouts against the
synthesized netlists::

    make power-breakdown THREADS=2 POWER_BUILD=/var/cache/daroca-eps/rel13/build \
        POWER_RUN_daroca_eps=/var/cache/daroca-eps/rel13/build/signoff/daroca_eps_1150_power

Its output and sign-off's lines on power are in ``excerpts/power_breakdown_r44.txt``. Nothing in the
design was changed.

Method
------

``scripts/power_breakdown.tcl`` runs in the layout tool on what sign-off's power check read: the
run's DEF, its extraction at the typical corner (``TT.spef``), the typical Liberty of the three
thresholds and of the memories, every input driven by a BUFx4 with a sharp edge and 5 fF on every
output, and the activity that the run took from the workload at 0.869 ns (transitions per second
and duty of every pin). Each cell's internal, switching and leakage power is taken once. The
flip-flops are then timed again with every pin but the clock at zero transitions and its own duty,
which leaves the internal power of the clock pin alone. The switching power of the clock nets, and
so of the flip-flops' clock pin capacitance, stays with the tree cells that drive them.

``scripts/power_breakdown.py`` sorts the cells. Cells added after synthesis are told apart by their
instance names (table below), registers by their Liberty function, clock gates by their cell, and
the rest of the synthesized cells keep their synthesized names. Logic is given to units through
the fan-in cones of the final netlist: a logic cell belongs to the units whose registers, clock
gates and memories it feeds through logic and buffers, where a unit is the first instance name below
the level (``u_context``, ``u_reorder``). Clock, scan and scan-enable pins end no cone. A cell in the
cones of several units counts an equal share to each, and a cell that feeds only ports or slices
takes the units that feed it. ``u_decode``, ``u_insert`` and ``u_crossbar`` hold no register, so
their gates count with the units whose registers they feed. The same method on the synthesized
netlist gives the same units for 9,066 of the 9,075 synthesized logic cells that the slice keeps and
for 6,243 of 6,244 at the top. Wire lengths are the routed lengths of the nets that a cell drives,
from the final DEF, whose total equals sign-off's ``wire_length_um`` at both levels.

Slice
-----

The sum equals sign-off's 93.443 mW to 0.001 mW. Sign-off's own groups agree to the same figure:
clock 3.647 mW (tree cells and clock gates), sequential 7.696 mW (registers, their clock pins and the
spare flip-flops), combinational 1.810 mW and macro 80.290 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
     - Share
   * - Clock network, tree buffers and inverters
     - 463
     - 3.605
     - 3.9%
   * - Clock network, clock gates
     - 51
     - 0.042
     - 0.0%
   * - Clock network, flip-flop clock pins
     - 9,220 pins
     - 6.966
     - 7.5%
   * - Registers, beyond the clock pin
     - 9,220
     - 0.676
     - 0.7%
   * - Combinational logic
     - 12,503
     - 1.077
     - 1.2%
   * - Buffers after synthesis, repair
     - 2,499
     - 0.512
     - 0.5%
   * - Buffers after synthesis, hold
     - 7,869
     - 0.170
     - 0.2%
   * - Buffers after synthesis, ports
     - 641
     - 0.048
     - 0.1%
   * - Buffers after synthesis, scan
     - 24
     - 0.001
     - 0.0%
   * - Spares
     - 446
     - 0.055
     - 0.1%
   * - Memories, their Liberty views
     - 12
     - 38.690
     - 41.4%
   * - Memories, the limits' ``power.macro_mw``
     -
     - 41.600
     - 44.5%
   * - Sum
     -
     - 93.443
     -

Every row but the clock pins holds its cells' leakage. The standard cells draw 13.153 mW, of which
the clock network takes 10.613 mW (81%). The spares' 0.055 mW is almost all the clock pins of their
flip-flops (0.052 mW).

Top
---

The top's runs on this build give no figure with its slices. The first run failed ``power`` and
``ir`` because it started before the slice's report existed ("error run: macro.report: there is no
file build/signoff/eps_slice_1150/report.json"). A second run of ``power`` and ``ir`` alone counted
each slice by its Liberty view only, as its note says ("the power of fakeram_256x64,
fakeregfile_64x64, eps_slice is only what Liberty and power.macro_mw state"), and gave 150.785 mW.
With each slice at its own run's 93.443 mW that is 524.557 mW, run r39's figure. The split below
sums to 150.854 mW without the slices and 524.626 mW with them, 0.070 mW (0.013%) above sign-off.
The difference is the switching power of the top's nets that the slices' outputs drive: the layout
tool's timer gives it to the slice instances, sign-off's timer gives those instances nothing, and
each slice's own run loads its outputs with 5 fF only.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
     - Share
   * - Clock network, tree buffers and inverters
     - 510
     - 2.817
     - 0.5%
   * - Clock network, clock gates
     - 113
     - 0.086
     - 0.0%
   * - Clock network, flip-flop clock pins
     - 4,447 pins
     - 1.621
     - 0.3%
   * - Registers, beyond the clock pin
     - 4,447
     - 0.420
     - 0.1%
   * - Combinational logic
     - 7,427
     - 0.569
     - 0.1%
   * - Buffers after synthesis, repair
     - 15,690
     - 2.301
     - 0.4%
   * - Buffers after synthesis, hold
     - 9,898
     - 0.423
     - 0.1%
   * - Buffers after synthesis, ports
     - 552
     - 0.035
     - 0.0%
   * - Buffers after synthesis, scan
     - 19
     - 0.000
     - 0.0%
   * - Tie cells
     - 1,036
     - 0.000
     - 0.0%
   * - Spares
     - 315
     - 0.046
     - 0.0%
   * - Memories, their Liberty views
     - 20
     - 113.907
     - 21.7%
   * - Memories, the limits' ``power.macro_mw``
     -
     - 28.560
     - 5.4%
   * - Slices, each at its own run's power
     - 4
     - 373.772
     - 71.2%
   * - Top nets driven by the slices' outputs
     -
     - 0.070
     - 0.0%
   * - Sum
     -
     - 524.626
     -

The top's own standard cells draw 8.317 mW, of which the clock network takes 4.524 mW. Its
flip-flops draw 0.37 uW each at the clock pin against 0.76 uW in the slice, as many of them sit
behind clock gates or on ``reg_clk``.

Logic by unit
-------------

Cells are the shares described under Method, rounded. The share is of the level's combinational
logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Power (mW)
     - Share
   * - slice
     - ``u_context``
     - 9,162
     - 0.925
     - 85.9%
   * - slice
     - ``u_complete``
     - 2,155
     - 0.111
     - 10.3%
   * - slice
     - ``u_pending``
     - 389
     - 0.018
     - 1.6%
   * - slice
     - ``u_bank0`` to ``u_bank3``
     - 424
     - 0.018
     - 1.8%
   * - slice
     - ``u_table``
     - 369
     - 0.004
     - 0.4%
   * - slice
     - input registers (``in_*``)
     - 3
     - 0.000
     - 0.0%
   * - top
     - ``u_reorder``
     - 3,410
     - 0.297
     - 52.2%
   * - top
     - ``u_output``
     - 2,218
     - 0.121
     - 21.3%
   * - top
     - ``u_dispatch``
     - 663
     - 0.088
     - 15.5%
   * - top
     - ``u_desc_buffer``
     - 149
     - 0.036
     - 6.3%
   * - top
     - ``u_nexthop``
     - 247
     - 0.022
     - 3.9%
   * - top
     - ``u_commit``
     - 318
     - 0.003
     - 0.5%
   * - top
     - ``u_regport``
     - 401
     - 0.001
     - 0.3%
   * - top
     - ``u_core_reset`` and one cell between ports
     - 23
     - 0.000
     - 0.0%

In the slice 11,104 logic cells lie in one unit's cones, 1,059 in two and 340 in three or more; at
the top 7,260, 139 and 28.

Leakage by threshold
--------------------

.. list-table::
   :header-rows: 1

   * - Threshold
     - Slice cells
     - Slice leakage (mW)
     - Top cells
     - Top leakage (mW)
   * - LVT (``_L``)
     - 2,637
     - 0.003
     - 2,638
     - 0.003
   * - RVT (``_R``)
     - 27,018
     - 0.005
     - 29,867
     - 0.005
   * - SLVT (``_SL``)
     - 4,061
     - 0.066
     - 7,502
     - 0.178
   * - All standard cells
     - 33,716
     - 0.074
     - 40,007
     - 0.185

SLVT cells are 12.0% of the slice's cells and 18.8% of the top's, and draw 89% and 96% of their
leakage. The memories' Liberty leakage, 0.129 mW each, is 1.547 mW in the slice and 2.578 mW at the
top, within the memory rows above.

Cells added after synthesis
---------------------------

.. list-table::
   :header-rows: 1

   * - Origin
     - Name prefix
     - Slice cells
     - Slice net length (um)
     - Slice power (mW)
     - Top cells
     - Top net length (um)
     - Top power (mW)
   * - clock tree builder
     - ``clkbuf_``
     - 451
     - 17,869
     - 3.354
     - 444
     - 14,928
     - 1.919
   * - memory clock buffers after the tree
     - ``clkbuf_memory_``
     - 12
     - 28
     - 0.251
     - 36
     - 164
     - 0.605
   * - clock balance's delay buffers
     - ``clkdelay_``
     - 0
     - 0
     - 0.000
     - 30
     - 101
     - 0.293
   * - repair, hold
     - ``hold``\ N
     - 7,869
     - 18,113
     - 0.170
     - 9,627
     - 9,979
     - 0.343
   * - closure stage's hold rounds
     - ``hold_slow_hold``, ``hold_port_hold``
     - 0
     - 0
     - 0.000
     - 271
     - 161
     - 0.080
   * - repair, rebuffering
     - ``rebuffer``\ N
     - 2,470
     - 79,466
     - 0.504
     - 10,609
     - 396,994
     - 1.911
   * - repair, slew and load
     - ``load_slew``\ N
     - 29
     - 2,281
     - 0.008
     - 2,698
     - 124,423
     - 0.297
   * - repair, wire length
     - ``max_length``\ N
     - 0
     - 0
     - 0.000
     - 2,383
     - 67,236
     - 0.093
   * - repair, remapped logic
     - ``remap``\ N
     - 3,428
     - 47,683
     - 0.457
     - 1,183
     - 14,570
     - 0.187
   * - port buffers
     - ``input``\ N, ``output``\ N
     - 641
     - 10,678
     - 0.048
     - 552
     - 5,608
     - 0.035
   * - scan stitch
     - ``scan_``
     - 24
     - 321
     - 0.001
     - 19
     - 885
     - 0.000
   * - spares
     - ``spare_``
     - 446
     - 685
     - 0.055
     - 315
     - 303
     - 0.046

The remapped gates are logic and count under combinational logic in the power tables. At the top
the rebuffering nets carry 397 mm, half of the top's 784 mm of signal wire.

Cell counts
-----------

The top's 40,007 cells and the slice's 33,716 are sign-off's ``placed_cells``, which leave out taps,
fill, decap and macros.

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice
     - Top
   * - Synthesized standard cells
     - 21,745
     - 11,734
   * - Synthesized logic gone in layout, removed or remapped by the repair
     - -3,398
     - -928
   * - Synthesized tie cells, replaced after synthesis
     - -1
     - -2
   * - Kept from synthesis
     - 18,346
     - 10,804
   * - of which the same cell
     - 6,236
     - 3,643
   * - of which made scan flip-flops
     - 9,220
     - 4,443
   * - of which another threshold
     - 1,761
     - 1,579
   * - of which another size or function
     - 1,129
     - 1,139
   * - Tie cells, one for each tied pin
     - 0
     - 1,036
   * - Spares, with their tie cells
     - 446
     - 315
   * - Clock tree
     - 463
     - 510
   * - Repair buffers
     - 2,499
     - 15,690
   * - Remapped logic
     - 3,428
     - 1,183
   * - Hold buffers
     - 7,869
     - 9,898
   * - Port buffers
     - 641
     - 552
   * - Scan buffers and gates
     - 24
     - 19
   * - Final standard cells
     - 33,716
     - 40,007
   * - Taps and end caps, not counted
     - 5,444
     - 18,549
   * - Decap and fill, not counted
     - 38,946 and 16,055
     - 238,983 and 26,992
   * - Macros, not counted
     - 12
     - 24

This build's top holds 35 spare clusters (315 cells), as its placement found 3,709 um2 of cells.
The specification and the README give 36 clusters and 324 cells, the count of release 1.2 in run r31.

Findings
--------

The memories draw 88% of the whole design's 524.6 mW: 80.3 mW in each slice and 142.5 mW at the top.
Their Liberty views give every fakeram the same 3.095 mW of internal power, whatever its size, and
each fakeregfile 6.184 mW, and sign-off adds the limits' ``power.macro_mw`` to them. What the
specification's memory powers are meant to cover decides whether that sum stands.

The clock network draws 47.0 mW over the design (four slices at 10.6 mW and the top at 4.5 mW), most
of it at the flip-flops' clock pins. Hold buffers are a quarter of the cells at both levels but
draw 1.1 mW in all. The repair's buffers cost 4.3 mW in all, and leakage of the standard cells
0.48 mW.

Not measured
------------

- Glitch power, since the activity comes from a simulation without cell delays.
- Sign-off's own total of the top with its slices on this build, for which a whole run of the slice
  must come before the top's run.
- Any difference between the four slices: the top counts each at the power of the slice's own run.
- The memories' power beyond what their Liberty views and the limits state.
- The switching power of the flip-flops' clock pin capacitance apart from the tree cells that drive it.
- Which stage of the repair inserted each ``hold``\ N buffer, since the tree stage and the global
  route's round give them one prefix.
- The ECO revision and the 1.05 GHz grade.
