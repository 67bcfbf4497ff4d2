Integration notes
=================

daroca-eps is delivered as one hardened block, ``daroca_eps``, a 656 x 328 um rectangle in ASAP7 (release 1.1; release 1.0 was 696 x 348 um) that holds four ``eps_slice`` partitions and 20 SRAM macros of its own. It comes in two grades from one layout, 1.05 GHz and 1.15 GHz on ``clk``, with a register port on ``reg_clk``; the grades differ only in the ``clk`` period that their constraints and sign-off name, and each grade has its own SDC among the views. The chip places, powers, clocks and resets the whole block, and never the slices on their own. The port behaviour is in the interface document and the physical plan in the specification, section "Floorplan".

Revisions
---------

The block comes in two revisions with the same ports, outline and pins.

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Hand-off views
   * - base
     - The frozen RTL (specification, section "RTL freeze").
     - ``build/handoff/base``
   * - ECO
     - The base with conditional push entries (specification, section "ECO revision"). Control word bit 20 marks an entry as conditional and bits 24:21 are a mask of payload types. A conditional entry whose mask bit 21 + ``desc_payload_type`` is set is skipped as an entry of length 0, with the outcomes given in the interface document, section "Tables". The change lies inside the slice, and from release 1.2 it is made in the metal and via layers alone, on the base's spare cells (specification, section "Spare cells").
     - ``build/handoff/eco``

The base ignores control word bits 31:20, so a table written with those bits at zero behaves the same in both revisions. Each revision has its own views, and the chip must take every view of a block from the same revision.

Outline and pins
----------------

The block's neighbours in the pipeline, the header editor and the packet modifier, both sit to its south. Every signal pin stands on an edge of the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order (west to east, or south to north)
   * - south
     - M5
     - ``hdr_data[0]`` to ``hdr_data[511]`` from x = 6.0 to 526.0 um (byte j is ``hdr_data[8j+7:8j]``), then the header sideband from 530.0 to 550.0 um (``hdr_valid``, ``hdr_ready``, ``hdr_sop``, ``hdr_eop``, ``hdr_len``, ``hdr_error``, ``hdr_tc``, ``hdr_payload_type``), then the descriptor from 556.0 to 650.0 um (``desc_valid``, ``desc_ready``, ``desc_nh_index``, ``desc_payload_type``, ``desc_ttl``, ``desc_tc``, ``desc_entropy``)
   * - east
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[16]``, ``scan_out[0]`` to ``scan_out[16]``, from y = 4.0 to 96.0 um
   * - north
     - M7
     - ``clk`` at x = 328.016 um, the middle of the edge, and ``rst_n`` at 330.0 um
   * - west
     - M4
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, from y = 4.0 to 96.0 um

Bus bits run from bit 0 upward in the direction of the list. Release 1.1 keeps every pin's edge, layer and order; the south edge's groups move with the narrower outline, and the west and east pins keep their places. Pin shapes are 0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4 and 0.032 x 0.070 um on M7, each touching the outline.

The pin-order file ``daroca_eps_pins.txt`` of each revision's views lists every pin with its edge, its place along that edge, direction, layer and the x and y of its centre in um from the lower left corner. It is written from the routed DEF, 692 signal pins in all: 577 south, 36 east, 2 north and 77 west.

Inside the block, signals use M1 to M7. M8 and M9 carry only the power grid. The abstract obstructs every layer from M1 to M9 over the whole outline, so no chip wire may cross the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Insertion delay, SS / TT / FF (ps)
   * - ``clk``
     - north, M7
     - 1.05 GHz (952 ps) or 1.15 GHz (869 ps), by grade
     - 100 MHz
     - 507 to 695 / 367 to 509 / 286 to 402 (release 1.2: 528 to 752 / 388 to 551 / 306 to 444)
   * - ``reg_clk``
     - west, M4
     - 250 MHz (4.0 ns)
     - 100 MHz
     - 177 to 217 / 127 to 153 / 97 to 118 (release 1.2: 189 to 225 / 135 to 159 / 103 to 122)

The two clocks are asynchronous to each other. The register port's handshake crosses between them through two-flop synchronizers inside the block. The ``clk`` tree runs from the pin down the channel between slices 1 and 2 on M7 and branches in the strip below the slices. The ``reg_clk`` tree is local to the register port at the west end.

The insertion delays are the timing models' clock tree paths from the pin to the earliest and the latest clock pin inside, for a rising edge, with a sharp edge at the pin and the block's own 5% derates (release 1.3's from the views that ``make handoff`` built after run r39). The block's constraints carry a setup uncertainty of 30 ps and a hold uncertainty of 8 ps on both clocks, which must cover the jitter of the clocks that the chip supplies.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low, may be asserted asynchronously and released at any time, and each enters through its own synchronizer, so the chip needs no timing relation between a reset and its clock. Inside the block the wire from each pin to its synchronizer is bounded to one period of its clock (952 or 869 ps by grade, and 4.0 ns) and has no hold check.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing at the ports
   * - ``rst_n`` falls
     - ``desc_ready`` and ``hdr_valid`` fall at the fourth rising edge of ``clk`` after it. A descriptor taken or a beat sent at that edge or an earlier one is a normal transfer, and the descriptor is then dropped with the rest.
   * - ``rst_n`` rises
     - Edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is high. The core's reset register falls at edge 36, and the core logic changes state from edge 37. With no commit requested ``desc_ready`` rises at edge 37, otherwise once every copy has accepted the commit.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low. Traffic runs on, and a commit already handed to the core completes.
   * - ``reg_rst_n`` rises
     - Edge 1 is the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is high. The register domain's reset register falls at edge 4, and a waiting request enters the port's input register at edge 5 at the earliest.

The core stays in reset for 32 cycles after the synchronized ``rst_n`` rises, however short the pulse. A core reset drops every packet in flight and can cut a two-beat header after its first beat, so the header editor and the packet modifier must be reset with ``rst_n``. Table contents survive both resets and are unknown after power-up.

With ``scan_mode`` high the logic takes the reset pins directly in place of the synchronized resets, so in a scan test both resets are ordinary inputs and must be held high while shifting.

Port budgets
------------

The block assumes the budgets below outside its pins, counted from the mean clock arrival at its registers, at both grades. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to carry 5 fF. The derivation is in the constraints document.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside max (ps)
     - Outside min (ps)
   * - ``desc_*`` in, ``desc_ready`` out
     - ``clk``
     - 380
     - 0
   * - ``hdr_*`` out, ``hdr_ready`` in
     - ``clk``
     - 430
     - 0
   * - ``scan_*`` in mode ``func``
     - ``clk``
     - 380
     - 0
   * - ``reg_*``
     - ``reg_clk``
     - 2,000
     - 0
   * - every port in mode ``shift``
     - own clock (``scan_en`` both)
     - 4,000
     - 0

The timing models give the block's side of each port at each corner and are the better reference for chip timing. Every port budget is met at both levels and in flat timing across them (see the README, section "Targets and results").

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal. Its grid ends in vertical M9 straps, 2.0 um wide at a pitch of 10.8 um per rail, which take the bumps above the block and which are its supply pins in the DEF, the GDS and the abstract. The straps of the grid below are in the specification, section "Clock, power and scan".

The ``VDD`` straps are centred at x = 6.28 + 10.8k um and the ``VSS`` straps at x = 3.08 + 10.8k um, each over the full height of the core.

The drop analysis assumes each rail's bumps 43.2 um apart on a staggered grid, over every other M9 strap of that rail, each 16 um pad feeding its strap at three points. From release 1.1 the rows start 10.8 um above the south edge, eight rows of 15 or 16 bumps, 124 bumps a rail; a bump stands wherever its strap lies on the die, so the pads of the easternmost column reach past the east edge onto the chip around the block, as in release 1.0. The chip's bump map must put bumps there, or the drop must be analysed again. Each slice's own pins are M6 straps, which the top's grid reaches through its M7 straps. The static drop limit of 3% per rail is shared between the levels as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Limit per rail
     - Measured
   * - ``eps_slice``
     - its M6 supply pins
     - 1.0%
     - 0.29% on ``VDD`` and 0.31% on ``VSS`` at 1.15 GHz, 0.26% and 0.29% at 1.05 GHz, in both revisions (releases 1.5 and 1.6, runs r58 and r67; release 1.4 at 1.15 GHz: 0.63%)
   * - ``daroca_eps``
     - the bumps on its M9 straps
     - 2.0%
     - 1.21% on ``VDD`` and 1.24% on ``VSS`` at 1.15 GHz, 1.11% and 1.14% at 1.05 GHz, in both revisions (releases 1.5 and 1.6, runs r58 and r67; release 1.4 at 1.15 GHz: 1.83% and 1.86%)

Sign-off estimates the block's power on the sustained workload (the bench's ``workload`` run, 2,000 four-entry headers) from the memories' views, the limits' macro powers below and the simulated activity. From release 1.5 each memory clock runs only in the cycles in which its memory can be accessed, so the block draws less the fewer headers it carries, and an idle block draws little more than its leakage, its clock tree and the macro powers.

.. list-table:: Power on the workload, release 1.5 (run r58)
   :header-rows: 1

   * - Grade
     - ``eps_slice``
     - ``daroca_eps`` with its slices
     - Goals, slice and top
     - Release 1.4, slice and top
   * - 1.05 GHz
     - 56.95 mW
     - 291.60 mW
     - 66.0 and 352.2 mW
     - 85.6 and 480.1 mW
   * - 1.15 GHz
     - 61.96 mW
     - 316.63 mW
     - 72.0 and 384.4 mW
     - 93.4 and 524.2 mW

Release 1.6 (run r67) has the slice of release 1.5, and its top with its slices draws 291.75 mW at 1.05 GHz and 316.80 mW at 1.15 GHz, and drops 1.11% on ``VDD`` and 1.14% on ``VSS`` at 1.05 GHz, 1.21% and 1.24% at 1.15 GHz. The ECO revision draws within 0.5 mW of the base at each level. The drop budget counts each memory at its timing view's power plus a macro power of 4 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram7_256x32``, 2.5 mW per ``fakeram_256x64`` and 1 mW per ``fakeregfile_64x64``.

Scan
----

Every flip-flop is a scan flip-flop except the first two stages of each reset synchronizer, and every clock gate has a test enable driven by ``scan_en``. Each chain is stitched from ``QN`` to ``SI``, so a chain inverts its data at every stage: a chain with an odd number of flip-flops delivers the complement of what was shifted in. Each ``scan_out`` leaves through an AND with ``scan_mode``, so it is low in functional operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flip-flops
     - Output
   * - 0, 4, 12, 14
     - ``clk``
     - ``scan_in[c]``, part of 251 top flip-flops, chains 2(c mod 4) and 2(c mod 4) + 1 of slice ``u_slice{c/4}``, the rest of the top flip-flops, ``scan_out[c]``
     - 2,570
     - true
   * - 3, 5, 11, 13
     - ``clk``
     - as above, with 251 top flip-flops
     - 2,571
     - inverted
   * - 1, 7, 9, 15
     - ``clk``
     - as above, with 250 top flip-flops
     - 2,570
     - true
   * - 2, 6, 8, 10
     - ``clk``
     - as above, with 250 top flip-flops
     - 2,569
     - inverted
   * - 16
     - ``reg_clk``
     - the register port's flip-flops
     - 471
     - inverted

Each slice has eight chains, of 1,159 flip-flops (chains 0 and 4) and 1,160 (the others), which the top joins in pairs. The counts include the spare flip-flops (58 a slice and 36 at the top, two of them on ``reg_clk``), and each bank's spare flip-flops stand in a chain with its control bits. The ECO revision takes 20 of the slice's spare flip-flops for its new control bits and changes no chain. No chain mixes clocks. The SRAM macros are not in the chains.

To shift, hold ``scan_mode``, ``rst_n``, ``reg_rst_n`` and ``scan_en`` high, and pulse ``clk`` and ``reg_clk`` at up to 100 MHz. The project's scan check shifts every chain in simulation with both clocks pulsed together. A capture cycle has ``scan_en`` low. The mode ``shift`` of the constraints times this test, with ``scan_mode`` held at 1 and ``scan_en`` timed as an input with 4.0 ns outside against ``clk``. Both clocks must come from one tester edge, since the mode times hold between them as within one clock. The mode ``func`` holds both test inputs at 0, and the chip must do the same.

Memories
--------

The 68 SRAM macros (48 in the slices, 20 at the top) are the kit's placeholder memories. They have an abstract and a typical timing view (0.7 V, 25 C) only, and the views of every corner read that one view, derated by 10% both ways and with setup checks 10% late. Every figure that rests on a memory path, at SS and FF alike, is therefore an estimate. The GDS holds an empty cell of each macro's name, which the chip's memory of the same footprint and pins must fill.

From release 1.5 every macro clock pin runs through a clock gate of its own, whose enable follows the macro's accesses (the specification, section "Memory clock gates"). The gates change nothing at the ports: every output beat keeps its cycle, and no port, pin or view changes its name. Each gate's test enable is ``scan_en``, so with ``scan_en`` high every memory clock runs, as every macro clock ran before release 1.5. The memories are not in the scan chains, and their inputs follow the shifted data while ``scan_en`` is high, so a scan test can write the memories and the table contents are unknown after it, as before. In a capture cycle (``scan_en`` low) each gate follows its enable, and a memory with its clock stopped keeps its read data.

Hand-off views
--------------

The views of each revision are built by::

    make handoff                  # each revision whose layouts exist
    make handoff REVISION=base
    make handoff REVISION=eco

and land in ``build/handoff/<revision>/<level>/`` for both levels, ``daroca_eps`` and ``eps_slice``. The base is taken from the layouts in ``build/<level>`` and the ECO from ``build/eco/<level>``. The target first brings the revision's layouts up to date, so a change to their inputs rebuilds them. To take the views of the layouts as they stand, give make ``-o build/eps_slice/abstract.done -o build/daroca_eps/finish.done``. The target ends by reading every view back and prints one ``PASS`` or ``FAIL`` line for each level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout, with the slices and cells merged in and the SRAM cells empty.
   * - ``<level>.def``
     - Routed layout database as DEF, with the supply pins.
   * - ``<level>.lef``
     - Abstract: outline, pins, and obstructions over the whole outline on every layer in use.
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session of its own.
   * - ``<level>.v``
     - Routed netlist, without supply pins and physical-only cells.
   * - ``<level>_power.v``
     - Routed netlist with ``VDD`` and ``VSS`` as ports and every cell connected to them, taps, fillers and decaps included.
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted from the routed database with the platform's RC rules.
   * - ``<level>.func_1050.sdc``, ``<level>.func_1150.sdc``, ``<level>.shift.sdc``
     - The constraints of the mode ``func`` at each grade and of the mode ``shift``, written from ``constraints/`` by ``scripts/grade_sdc.py`` with the grade's ``clk`` period and the slice's port budgets in place.
   * - ``<level>_pins.txt``
     - Pin order, as described under "Outline and pins".

The platform's extraction rules hold one model with no temperature or process variants, so the three SPEF files of a level are the same wire extraction under three names, identical byte for byte. The corners differ only in the cells' and the slices' timing models.

The top's models are written like the slice's. Port drivers are left out, because they name the slow library and would go into every arc. Case analysis is left out too, so the scan paths stay in the models, and the chip's constraints must hold ``scan_mode`` and ``scan_en`` for each mode. Source latency is zero, and the insertion delay is in the clock tree paths. The models keep exceptions that start at a port, the resets' bounds, and leave out those given with ``-to``, the bounds between ``clk`` and ``reg_clk``, so a port path that crosses between the clocks would be modelled tighter than the constraints allow. The area in the models is the area of the cells and macros (83,376 um2 for the top of release 1.3, 82,454 um2 for release 1.2), not of the outline, which the abstract gives.

The constraints source the sign-off command's SDC helper for ``at_mean_arrival``, which names each budget's clock and reference pin. A tool without that helper needs the two lines replaced by plain ``-clock`` options.

The slice's views are delivered for timing and LVS through the hierarchy. They are the views that the top was built with.

Sign-off status
---------------

Both revisions are signed off at both levels at both grades. Release 1.4 is commit ``c83d8e9``; run r47 rebuilt both revisions from a clean checkout of it in one uninterrupted ``make signoff`` and ended in SIGNOFF PASS for all eight configurations. Flat timing passed at both periods in both revisions, on paths between registers and on port paths, every bound of the slice's ports lay inside the slice's budgets, and the floorplan check and the project's own checks passed. The top's DRC ran on 436 of its 2,178 windows and the slice's on 65 of 325, as sign-off draws them, with nothing beyond the stock rules, and LVS passed at both levels. The figures are in the README, section "Targets and results".

The top's GDS is streamed with the slice's cell empty, and the slice's GDS is then put in by ``scripts/gds_merge_block.py``, which renames the top's cells that share a name with the slice's own cells and takes the kit cells once. A chip that merges the block's GDS with other blocks must do the same, since each block's GDS carries its own copies of the kit cells and of its via cells.

Known weaknesses
----------------

- The SRAMs are placeholders with typical views only (see "Memories"), so every timing, power and drop figure that rests on them is an estimate.
- The top's tree stage aims the slices' registers 22 ps ahead of its own on the placement's estimate of the clock wires, because the extracted wires put them about 23 ps later than that estimate. The lead is a figure measured on releases 1.1 and 1.2, not a balance on extracted wires: in run r39 the slices stand 5.8 ps before to 13.7 ps after the top's registers at SS and up to 22.1 ps after at FF, and flat timing passes with that (result beats +62.8 ps of setup at 0.869 ns, buses into the slices +28.2 ps of hold).
- An outline is judged before detailed routing on a static-drop estimate of the project's own (``make outline-judges``), since sign-off's drop check needs routed nets. From release 1.2 it reads 4 to 18% above sign-off on the routed tops of releases 1.0 and 1.1, where the slices set the worst drop, and up to 15% below beside the memories (specification, section "Clock, power and scan"). Its solver divides the grid differently from sign-off's, and the flow's extraction gives M8 and M9 0.336 and 0.356 ohm a square where sign-off takes M7's 0.401. The estimate of release 1.1, run again on run r28's global-routed top, read 1.23% and 0.71% where run r26 had recorded 0.64% and 0.42% on its own build; r26's database is gone, so that difference was not traced.
- At 0.869 ns the top keeps +12.0 ps of setup and the slice +30.1 ps (release 1.6, run r67; flat timing +10.4 ps between registers). The top's worst paths are a reorder memory's write data and the commit engine's paths into ``u_commit.tbl_wdata``, which share their last gates with the staging registers' paths and carry hold buffers for hold between ``clk`` and ``reg_clk`` in the mode ``shift``. Layouts of the same sources differ by tens of ps on the tightest paths: release 1.6's first release build read -30.4 ps from ``hdr_ready`` to the header gates in the project's own timing (run r64). The top's port registers stand within 29.5 ps of the mean clock arrival, against a limit of 43.45 ps.
- The top's global-route repair leaves hold misses under 30 ps to the round after detailed routing, and the closure stage pads the top's input-port paths to 40 ps of hold at FF (271 buffers in run r39), because the estimate before routing read hold up to 60 ps shorter than the extracted wires.
- The descriptor buffer's registers hang after the mean clock arrival, and its inputs depend on the closure stage's hold rounds on sign-off's extraction from before the rounds, at SS and at FF; the new buffers' own wires are not in those rounds' figures, and sign-off's run decides.
- The top's ``clk`` tree is deeper than release 1.1's (492.0 to 741.9 ps in run r39, 465.3 to 738.3 ps in release 1.1 and 509.4 to 798.7 ps in release 1.2). The cause is the top's spare flip-flops on the tree, at the spare grid's points away from the other registers (specification, section "Clock, power and scan"). Held off the tree they made the top's registers 44 ps earlier, but the offsets set for the tree as built then missed, so release 1.3 keeps them on it.
- The top's closure round holds the slice pins' minimum delays to the slice's budgets on sign-off's wires, and on the release layout the minimums stand 21 to 74 ps above the budgets (run r47, ``make slice-budgets``). Run r53 traced the hold buffers at the slice pins to their stages. Of the 4,081 on the result outputs, 406 come from the tree stage and 2,467 from global routing, which repair the plain hold checks with the flow's margins, and 1,208 from the closure round. The result data end at the reorder memories, whose timing view asks 50 ps of hold, so the top's memories and not the slice's budget of 19 ps set those minimums. The 183 buffers on the inputs all come from the closure round, and ``tbl_done``'s margin is the delay of its long net, not padding. The excess of each group was not split between the stages in flat timing. The buffers cost area and power, not setup, which passes.
- The ECO script does not keep the weak HB delay cells out as the closure round now does. Release 1.3's ECO slice held 71 of them, which sign-off's electrical check passes.
- The closure stage's timer reads some paths more pessimistically than sign-off's: up to 7 ps on a memory's address pin in hold and 13 ps on a reorder path in setup (runs r26 and r27). Its worst slack agrees with sign-off's within 1 ps, and on the side that repairs more, not less.
- The repair round on sign-off's extraction found nothing to repair on the delivered layouts, so its repair path has changed no delivered layout. With release 1.1's port references it was run once on a copy of the top's routed layout with a setup margin of 70 ps: it resized 163 cells, added 19 hold buffers, routed 354 nets again and ended with no router violation; that copy was not signed off.
- The ECO revision leaves the top's own layout as the base's: its DEF is the base's byte for byte, which the project's check compares by SHA-256 (``make eco-check-top-layout``). Sign-off refuses a frozen start identical to the final layout, so the top's ECO configurations hold no frozen section.
- The revision takes 10 of the stage 2 group's 12 AO21x2 and 13 of its 16 INVx2 (3 of the inverters for length bit 5, which the base of release 1.3 drives in its true polarity), so a later change of the length force would have to be built from the group's OR2x2 and AND3x2 or from the grid's cells.
- The trial of the revision on the base's global route read the stage 2 paths 36 ps worse than the routed revision does at sign-off in release 1.2, since the base's repair after detailed routing had not yet run; in run r38 it read +9.8 ps at 0.869 ns on an early build. It judges the spares' places only roughly.
- CI's own equivalence proofs take the spare cells that reach only scan inputs out of their copy of the netlist, since the checker stops undecided with them in. Sign-off's equivalence check compares the whole netlist and proves the control spares as cloned registers.
- The shift-mode entry for the resets' test bypass is taken on its reason by sign-off and is not verified.
- Four drawn mutants survive the bench: two of the slice's crossbar keep terms, which act only on window bytes that are already zero, a reserved next-hop bit that nothing reads (survivor 18 of the top's draw), and the reset of one slice's stage-0 issue flag ``r0_issue`` (survivor 28). No test can kill 18 or 28. ``make mutant-proofs`` shows in both revisions that bit 46 of next-hop bank 3 reaches no output port, and proves by k-induction that the slice without the flag's reset differs from the design only in state that both reload alike before it is read (run r51). The proof of 28 starts from the first cycle of a slice reset and assumes every reset lasts at least two cycles. It does not follow a single-cycle high on the slice's reset input before that input first settles after power-up. The bench notes (``tb/README.rst``) give the argument and what it rests on.
- The bench times the commits that meet packet starts in their acceptance cycle by a lead that it derives from the dispatcher's and the commit engine's latencies as it measures them in the run (6 cycles on every burst of seeds 1 to 30, run r42), so a change of either timing moves the lead, and the run fails if it has none to take rather than pass silently. Until commit ``cf1b272`` only the ECO revision's bench did so, and the base's took a calibrated lead of six cycles.
- The random next-hop commits of ``commit_accept`` meet an acceptance cycle only by chance; on 9 of the bench seeds 1 to 30 in the simulator, and on 8 in sign-off's, none did, and the base's bench of release 1.3 failed there with "next-hop lookups did not meet the acceptance cycle" (run r36). From commit ``cf1b272`` both revisions' benches add four next-hop commits under lookups of their own entry in every cycle, which met the acceptance cycle 4 of 4 on each of the 30 seeds, and every run of both revisions passes on all 30 (run r42; ``commit_accept`` also on all 30 in sign-off's simulator).
