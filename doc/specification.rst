Specification
=============

daroca-eps is the egress encapsulation push-list sequencer of a core router forwarding ASIC. For each packet descriptor it looks up a next-hop entry, walks a linked list of push entries, and builds the encapsulation header that goes ahead of the packet, in a window of 128 bytes. The block is built in ASAP7 as one top, ``daroca_eps``, holding four copies of one hardened partition, ``eps_slice``. It comes in two grades, 1.05 GHz and 1.15 GHz, signed off on one layout. The ports, the register map and the outcome of every case where requests meet are in the interface document. This document gives the structure, the cycle timing that the reference model follows, and the physical plan.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Signal layers
   * - slice
     - ``eps_slice``
     - ``u_slice0`` to ``u_slice3``
     - 8 ``fakeram_256x128``, 4 ``fakeram7_256x32``
     - M1 to M6
   * - top
     - ``daroca_eps``
     - one
     - 4 ``fakeram_256x64``, 16 ``fakeregfile_64x64``, 4 slices
     - M1 to M7

The 68 SRAM macros are 48 in the slices and 20 at the top. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 0.952 ns (1.05 GHz grade), 0.869 ns (1.15 GHz grade)
     - 10 ns
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. The mode ``shift`` holds ``scan_mode`` at 1 and times ``scan_en`` as an ordinary input, so that its buffer tree to every scan mux and clock-gate test enable is timed. The slice has only ``clk``.

The layout is closed at the 1.15 GHz grade and signed off at both. The two grades' constraints are the same files and differ only in the ``clk`` period, which each sign-off configuration names (``CLK_PERIOD_PS``, 869 ps where none is named, as in the flow). The bound on ``rst_n`` is one ``clk`` period and the bound between ``clk`` and ``reg_clk`` two, so both follow the period too. The slice's port delays and the clock offsets are derived once for the layout and read by both grades, so hold does not depend on the grade. The memory powers scale with the clock (section "Clock, power and scan").

Every flip-flop is a scan flip-flop except the first two stages of each reset synchronizer, which need an asynchronous clear. Every clock gate has a test enable driven by ``scan_en``.

Conventions
-----------

Cycle n is the clock period that follows rising edge n. A register loaded in cycle n holds its new value from cycle n+1. The window size W is 128 bytes. Window byte p is the byte at offset p, 0 to W-1, and a finished header occupies bytes W minus its length to W-1. An entry index A selects bank ``A[1:0]`` and row ``A[9:2]``.

Top pipeline
------------

Descriptor buffer
~~~~~~~~~~~~~~~~~

The descriptor buffer is a FIFO of two descriptors. A descriptor is pushed in a cycle where ``desc_valid`` and ``desc_ready`` are high. ``desc_ready`` in cycle n is high when the buffer holds fewer than two descriptors in cycle n and the hold register is clear. The hold register is set during a core reset and is described under "Commit engine".

Lookup
~~~~~~

In cycle n the oldest buffered descriptor is issued when all of these hold:

- the buffer is not empty,
- the reorder buffer has a free slot (slots in use fewer than 64),
- at least one slice has queue room,
- the next-hop table does not skip this cycle (see "Table writes").

On issue the descriptor is popped, it takes reorder slot ``alloc_ptr`` (then ``alloc_ptr`` counts up, modulo 64), a slice is chosen, and the next-hop bank ``desc_nh_index[1:0]`` is read at row ``desc_nh_index[9:2]``. The read is bypassed when the next-hop pending-write register is valid in cycle n and holds the same index.

The dispatcher keeps two counters for each slice s. ``queued[s]`` counts packets sent to s and not yet popped from its pending queue. ``active[s]`` counts packets sent to s and not yet finished. Slice s has queue room when ``queued[s] < 4``, and a free thread when it also has ``active[s] < 4``. The dispatcher takes the first slice with a free thread in the order ``rr``, ``rr+1``, ``rr+2``, ``rr+3`` (modulo 4), or, if none has a free thread, the first slice with queue room in the same order. On issue ``rr`` becomes the chosen slice plus one. In each cycle both counters of a slice count up by its issue and down by the credit held in the top's input register of ``pkt_ready`` (for ``queued``) or ``res_credit`` (for ``active``).

Dispatch
~~~~~~~~

In cycle n+1 the next-hop entry is the bank's read data, or the pending-write register's data when bypassed. The packet registers are loaded in cycle n+1: ``pkt_valid`` for the chosen slice only, ``pkt_head`` from entry bits 9:0, ``pkt_error`` 1 when entry bit 10 is clear and 0 otherwise, the slot and the descriptor's fields. The slice sees the packet on its ports in cycle n+2.

Reorder buffer writes
~~~~~~~~~~~~~~~~~~~~~

The reorder buffer holds 64 slots. Slot k is row k of the sixteen ``fakeregfile_64x64`` macros, and macro m holds bytes 8m to 8m+7 of the slot. Macros 0 to 7 (the first half) take first beats and macros 8 to 15 (the last half) take last beats. The per-slot sideband (length, error, traffic class, payload type) and a complete flag are held in registers.

The top registers each slice's ``res_valid``, ``res_last``, ``res_slot``, ``res_len``, ``res_error``, ``res_tc`` and ``res_payload_type`` in every cycle. ``res_data`` is not registered at the top. In cycle m a slice is a candidate for the half that its registered ``res_last`` selects when its registered ``res_valid`` is high and it was granted neither in cycle m-1 nor in cycle m-2. Each half has its own round-robin pointer and grants the first candidate from the pointer on, and the pointer then moves to the winner plus one. The granted beat is written in cycle m into the half's eight macros, at the registered slot, with the data on the winner's ``res_data`` port. The grant is loaded into the top's ``res_ready`` register for that slice in cycle m, so the slice sees ``res_ready`` in cycle m+1. A last-half write also loads the slot's sideband in cycle m, and the slot's complete flag is set in cycle m+1, so the output stage can see it from cycle m+2.

Output stage
~~~~~~~~~~~~

The head pointer ``hp`` names the oldest slot. Slots in use are ``alloc_ptr`` minus ``hp``, counted with one extra bit so that 64 can be told from 0. In cycle r the output stage issues a read when the complete flag of slot ``hp`` is set and the occupancy is below 3, where the occupancy is the number of beats in the output queue in cycle r plus one if a read was issued in cycle r-1.

A header is two beats when its error code is 0 and its length is above 64. The first read of such a header reads the first half at row ``hp`` (start of packet, not end). The next read reads the last half (end of packet). Every other header is one read of the last half, with start and end of packet both set. The read that takes the last half clears the slot's complete flag and moves ``hp`` on, in cycle r. The read data arrives in cycle r+1 and is pushed into the output queue in that cycle, with the slot's sideband and the start and end flags.

The header output register drives every ``hdr_*`` output. In cycle x, when ``hdr_valid`` is low or ``hdr_ready`` is high, the register is loaded with the head of the output queue, which is popped, and ``hdr_valid`` is loaded high. When the queue is empty in that case, ``hdr_valid`` is loaded low. The output queue holds three beats, which the occupancy rule never exceeds.

Slice pipeline
--------------

Inputs and pending queue
~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``pkt_*`` and ``tbl_*`` at its edge in every cycle. A packet seen on the ports in cycle n is in the input register in cycle n+1, is pushed into the pending queue in cycle n+1 and can be popped from cycle n+2. The pending queue is a FIFO of four packets. A pop in cycle n makes ``pkt_ready`` high in cycle n+1.

Thread barrel
~~~~~~~~~~~~~

Four threads share the pipeline as a barrel. The thread context moves through four register stages, R3 to R0 to R1 to R2 and back to R3, one step per cycle, so each thread is in the decode stage once every four cycles. The context holds: busy, error code, start offset (0 to W), entry count (0 to 32), reorder slot, payload type, TTL, traffic class, entropy, the control word of the last entry read, the window of W bytes, and for the read in flight the issue flag, bank, row and bypass flag. After reset every thread is idle.

Stage 0, decode (cycle n, context C in R3). The decode stage first decides whether the thread's walk ends, in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - C is idle
     - The thread may start a packet.
   * - C has an error code (set at the start)
     - The walk ends with that code.
   * - length of C's control word above 32
     - The walk ends with code 3.
   * - length above the start offset
     - The walk ends with code 2.
   * - end flag set
     - The walk ends with no error. The header length is W minus (start minus length).
   * - entry count equal to 32
     - The walk ends with code 4.
   * - otherwise
     - The walk goes on. The start offset becomes start minus length, the entry count counts up, and the entry at the control word's next pointer is read.

A walk that ends is pushed into the completion queue when the queue holds fewer than two windows in cycle n. The push takes the window, the header length (0 for an error), the error code, the slot, the traffic class and the payload type, and makes ``res_credit`` high in cycle n+1. The thread may then start a packet in the same cycle. When the completion queue is full, the thread keeps its whole context, reads nothing, and decides again four cycles later.

A thread that may start a packet pops the pending queue when the queue is not empty in cycle n and the slice is not starving (see "Table writes"). The new context takes the packet's fields, a start offset of W, a window of zeros, and either the packet's error code with no read and an entry count of 0, or, with no error, a read of the list head and an entry count of 1. A thread that cannot start becomes idle.

A read of entry A drives the control macro of bank ``A[1:0]`` with row ``A[9:2]`` in cycle n. The bypass flag is set when the pending-write register is valid in cycle n and holds index A. The issue flag, bank, row and bypass flag go with the context into R0.

Stage 1 (cycle n+1, R0). The data macros of the bank are read at the row from R0. The control macro's read data is loaded into that bank's control register.

Stage 2 (cycle n+2, R1). The control word is the pending-write register's when bypassed, or the bank's control register, and is loaded into the context. The data macros' read data is loaded into that bank's data register.

Stage 3 (cycle n+3, R2). The 32 entry bytes are the pending-write register's when bypassed, or the bank's data register. The field-insert unit fills them as the interface document states. The crossbar writes entry bytes 0 to L-1 into window bytes S-L to S-1, where S is the context's start offset and L the control word's length, leaving every other window byte unchanged. When L is above 32 or above S the window is not used afterwards.

Stages 1 to 3 do nothing for a context whose issue flag is clear, and the context passes unchanged.

Completion queue and result beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion queue is a FIFO of two windows. The result register drives every ``res_*`` output but ``res_credit``. In cycle x, when ``res_valid`` is low or ``res_ready`` is high, the register is loaded from the queue head if the queue is not empty, and ``res_valid`` is loaded high. A header is two beats when its error code is 0 and its length is above 64. Its first beat carries window bytes W-128 to W-65 (zero where the offset is negative) with ``res_last`` low. Every last beat carries window bytes W-64 to W-1 with ``res_last`` high, and pops the queue. An error beat carries zero data. The length, error code, slot, traffic class and payload type go with every beat. When the queue is empty in that case, ``res_valid`` is loaded low.

Table writes
~~~~~~~~~~~~

The commit engine at the top sends a push entry to all four slices as nine word strobes (words 0 to 7 are the bytes, word 8 the control word) and then a commit with the entry index, one per cycle, on ``tbl_*``. The slice's staging words are loaded from the input register. The commit loads the pending-write register from the staging words and the index, and the cycle in which that register becomes valid is the commit's acceptance cycle. Because the ``tbl_*`` paths to the four slices have the same depth, every copy accepts a commit in the same cycle.

The pending-write register is written to the macros of its bank in two parts. The control macro is written in a cycle in which the decode stage does not read that bank. The two data macros are written together in a cycle in which stage 1 does not read that bank. When the last part has been written, in cycle m, the register is cleared and ``tbl_done`` is high in cycle m+1. Its contents stay unchanged until the next commit, so a bypassed read in stages 2 and 3 takes them even after the clear.

The register counts the cycles it has been valid, from 0 in the acceptance cycle. From count 16 on the slice starves: a thread that may start a packet does not pop the pending queue and becomes idle. Its empty decode slot frees the control macros in that cycle and the data macros in the next, and the writes take them.

The next-hop table at the top has a pending-write register of its own, loaded by the commit engine and valid from the next cycle (its acceptance cycle). It is written in a cycle in which the lookup does not read its bank. From count 16 on, the lookup does not issue in that cycle, and the write takes the free cycle.

Commit engine and register port
-------------------------------

The register port runs on ``reg_clk``. Its inputs are registered in every cycle. Its state machine has five states.

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - wait for core
     - Entered by a register-domain reset. Goes to idle once the synchronized busy and acknowledge levels are both low and the request level has been low in the two cycles before.
   * - idle
     - A registered request is served. A write of ``COMMIT`` loads the commit register, raises the request level and goes to commit request. Any other access is done in this cycle (write, or read into the read-data register), loads ``reg_ack`` high and goes to local acknowledge.
   * - local acknowledge
     - When the registered ``reg_req`` is low, loads ``reg_ack`` low and goes to idle.
   * - commit request
     - When the synchronized acknowledge is high, lowers the request level, loads ``reg_ack`` high and goes to commit acknowledge.
   * - commit acknowledge
     - When the registered ``reg_req`` and the synchronized acknowledge are both low, loads ``reg_ack`` low and goes to idle.

``reg_ack`` is the port's acknowledge register, gated with ``reg_rst_n`` and with every flop of the register domain's reset synchronizer, so that it is low from the fall of ``reg_rst_n`` until the reset register falls. The state machine runs on until the reset register rises, and the reset then clears the acknowledge register.

The request level crosses to ``clk`` through a two-flop synchronizer. The commit register and the staging registers are not reset, and the request holds them stable while the core reads them. The core's acknowledge and busy levels come from registers and cross to ``reg_clk`` through two-flop synchronizers. No synchronizer flop is reset, so each keeps sampling through a reset of its own domain and shows the other domain's true level when the reset ends. The request level is cleared by a register-domain reset, and the acknowledge and busy levels by a core reset. A ``reg_rst_n`` pulse that no ``reg_clk`` edge samples low can let idle raise the request level one cycle before the reset register lowers it. The core still sees that request and starts the commit, and raises busy at most d1 + 3T + d2 after the request rose, where T is the ``clk`` period and d1 and d2 are the bounds of the request and busy crossings (two ``clk`` periods each, 6.66 ns in all at 1.05 GHz and 6.08 ns at 1.15 GHz). The request level's two-cycle history delays wait for core's first decision on such a request to four ``reg_clk`` cycles after its rise, so the synchronized busy level shows the commit by then. After a reset that spans a ``reg_clk`` edge the first decision comes later than that, and the history has no effect.

The commit engine runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - idle
     - When the synchronized request is high, goes to send for a push entry or to commit for a next-hop entry.
   * - send
     - Sends words 0 to 8 on the ``tbl_*`` registers in nine cycles, then goes to commit.
   * - commit
     - Sends the commit with the index, or loads the next-hop pending-write register, and goes to wait.
   * - wait
     - For a push entry, collects ``tbl_done`` from every slice (registered at the top's edge). For a next-hop entry, waits for its pending-write register to clear. Then loads the acknowledge level high and goes to acknowledge.
   * - acknowledge
     - When the synchronized request is low, loads the acknowledge level low and goes to idle.

The busy level is a register that is high whenever the engine is not idle or the acknowledge level is high.

The hold register that keeps ``desc_ready`` low is set during a core reset. It is cleared in a cycle in which the engine is idle and the synchronized request is low, or in which the engine is in wait. So after a core reset no descriptor is taken until any requested commit has been accepted by every copy.

Resets
------

Each reset enters through a synchronizer of two flops that are cleared asynchronously by the reset pin and released by the clock, followed by two ordinary flops, so that both the assertion and the release reach the logic on a clock edge. In the ``clk`` domain a counter follows, which holds the core in reset for 32 cycles after the second ordinary flop rises. A short pulse then still resets the whole core, and a request that the register side lowered on an acknowledge seen before the reset has reached the core's synchronizer before the commit engine leaves reset. That takes about 14 ns of the 34 ns that the stretch gives. The reset register after the counter drives the logic as a synchronous input only, and no reset reaches a macro pin except through a flop. With ``scan_mode`` high the logic takes the reset pin directly in place of the synchronized reset.

The top passes its core reset to each slice through one register at the top and one in the slice, so the slices leave reset two cycles after the top. The reset timing seen at the ports is in the interface document.

A core reset clears the valid bits, counts, pointers and states, and leaves the data that they qualify. It clears the descriptor buffer's occupancy and pointers and ``desc_ready``, the hold register, the next-hop lookup's pending flag, the dispatcher's grants, pointers, slot use and ``pkt_valid``, the reorder buffer's complete flags, valid stages, grants and pointers, the output queue's count, slots and ``hdr_valid``, and the commit engine's state, acknowledge and busy levels. In each slice it clears the port registers' valid and strobe bits, every thread's busy and issue flags, the pending-commit queue's occupancy, the table's write flags, and the completion queue's occupancy, pointers, credit and ``res_valid``. It leaves descriptor fields, thread windows and control words, result, reorder and output queue data, the header output register's data and sideband, and the contents of every macro. None of these reaches a port until a valid bit that the reset cleared is set again by new data, so the ports show the same values after a reset from any start state. A register-domain reset clears the port's input register, state, request and ``reg_ack``, and leaves the staging and commit registers.

Floorplan
---------

Slice
~~~~~

The slice core was planned at 160 x 242 um: 12,640 um2 of macros and about 9,000 um2 of placed cells at 56% utilization. The outline is set from the measured cell area at RTL freeze. A bank column of data-low macro, control macro and data-high macro is 84 + 42 + 84 = 210 um high, and with the 16 um pin band that is 226 um. The rest of the height is room for the center column's logic, and the width follows from the measured area at 56%. Each bank is one such column, with the control macro in the middle. Bank 0 stands at the west edge and bank 3 at the east edge, and banks 1 and 2 stand about 23 um inside them, so that the outer banks have a channel for their pins and read registers. Every macro's pins face the center, so the west banks are mirrored. The decode logic sits in the middle of the center column, level with the four control macros. The window barrel and the crossbar fill the rest of the center column. The result registers and all pins lie in a 16 um band along the south edge, below the macro columns.

The slice's grid has M1 and M2 rails on every row, M5 straps 0.12 um wide every 2.7 um for each rail, and M6 straps 0.288 um wide every 5.4 um, which are its supply pins. The rows beside a macro's pin edge start at the macro's halo and are fed from one side only, so the M5 pitch was halved from 5.4 um in release 1.5: in a trial layout a leaf clock buffer at such a row's start read 1.22% of static drop at 1.15 GHz, and 0.29% with the denser straps (run r54).

Top
~~~

The top is 656 x 328 um (215,168 um2), a 2:1 rectangle, from release 1.1; release 1.0 was 696 x 348 um (242,208 um2). Its height sets the outline: the slice's bank column (244.08 um with its pin band) and the strip below it, whose height the result wires need, and the width then follows from 2:1. The four slices stand in a row along the north edge, slice 0 in the west, with channels of 11.664 um between them: 4 x 128.304 + 3 x 11.664 = 548.2 um, centred, so the row's ends hold 52.7 um inside the core. The strip below the row is 328 - 1.08 - 244.08 = 82.8 um high (81.5 um between the core's south edge and the slices). It holds the reorder buffer, the output stage and the dispatcher. The reorder macros stand in eight pairs side by side, 16 um above the south edge, pair m (macros m and m+8) above the pins of output bytes 8m to 8m+7, so the read data goes straight down to its pins. The next-hop banks stand at the east end of the slice row, at its south end, above the descriptor pins: two columns of two, the west column mirrored so that both columns' pins face a 12 um channel between them, the lower row level with the slices' south edge. The register port logic stands at the west end, beside its pins on the lowest 96 um of the west edge, in a region 51 um wide and 150 um high that reaches up beside slice 0.

The outline follows from the crossing at the strip's middle, where reorder pair 4 stands under the channel between slices 1 and 2. About 1,000 result wires cross there, with the packet buses of slices 0 and 1 from the dispatcher in the east and the table buses of slices 2 and 3 from the register port in the west. The memories obstruct M1 to M4 only, so at that cut M6 offers about 1,290 tracks over the strip's height and M4 about 810 above the pairs and their 16 um output band, and the crossing needs about 58% of those 2,100 tracks before power straps (43% in release 1.0). At 640 x 320 um the same count would need about 67%, and at 672 x 336 um about 51%. The global route of release 1.1 (run r26) carries 1,565 nets across the middle gcell column, 561 on M2, 633 on M4 and 371 on M6, in a band about 35 um high under the slices, much as release 1.0's did in its taller strip; M6 over the pairs stays nearly idle. No gcell edge is short of tracks, 161 edges exceed the router's adjusted capacity by one track each (1,132 did in release 1.0), and detailed routing ends with no violation. The ends of the slice row held nothing in release 1.0; in release 1.1 the next-hop banks and the register port take them, and the strip keeps its tracks for the crossing.

Each slice sends 512 data bits that spread over the full width, and about 1,024 of them cross the middle of the strip. Every signal that crosses the strip is registered at the slice's edge and at the top, except the result data, which goes from the slice's result register through the write mux into the reorder macros in one cycle, and ``res_ready``, which the slice uses directly. The slice's ``res_data`` pins run from byte 0 in the west to byte 63 in the east, in the order of the reorder pairs below, so that no result byte crosses more than the strip's width. The 2,048 result nets need repeaters across the strip, which the top's cell count includes.

Clock, power and scan
---------------------

The top's ``clk`` pin is at the middle of the north edge, over the channel between slices 1 and 2. Its tree runs down that channel on M7 and branches in the strip to the four slice clock pins and the top's registers, which are balanced to the slices' own insertion delay. The tree builder balances the top's registers to the latest register of each slice, as the slice's timing model gives it, while port budgets count from the mean over all registers. So after the tree is built, each slice clock pin gets delay buffers until the mean arrival of the slice's registers, which the slice's view stage measures at SS, stands within 6 ps of a lead (``SLICE_CLOCK_LEAD``, 22 ps) ahead of the mean arrival of the top's registers. Before that, any buffer of the tree (other than the memories' own clock buffers) whose output slew exceeds 80 ps at SS on the tree stage's estimate is sized to a BUFx12f, so that no branch of port registers stands far after the mean. The ``reg_clk`` tree is local to the register port at the west end.

The balance is made on the tree stage's estimate of the clock wires, and the extracted wires put the slices' registers later than that estimate: 19.5 to 27.5 ps after the top's in release 1.1 (runs r27 and r28) and 22.7 to 24.4 ps after in release 1.2 (run r33), where the estimate had them level. The lead takes that difference back, so that on sign-off's wires the slices' registers stand level with the top's. The offset gives the paths into the slices (the packet and table buses, registered at the slice's edge) that much more setup and that much less hold, and the paths out of them (result beats into the reorder memories) that much less setup and more hold. At 0.869 ns the result beats closed only with the slices less than about 5 ps late (run r37), while the buses into the slices had setup to spare and take their hold from the top's own pads (section "Budgets"). The offset is therefore set from both crossings in flat timing, at SS for setup and at FF for hold.

The sixteen clock gates of the header output register take ``hdr_ready`` at their enables, across up to 480 um of the south edge from its pin, and the header outputs behind them had far more setup than that path. Each gate is clocked about 25 ps later (``HEADER_GATE_DELAY``), by no more than 45 ps (``HEADER_GATE_LIMIT``), by delay buffers on its clock pin. Each step takes the first cell of a list (``HEADER_GATE_DELAY_CELLS``: BUFx12f, BUFx6f, BUFx4f, BUFx2) that keeps the gate within its limit, since in release 1.6's first release build (run r64) one BUFx12f step took every gate past its limit and none moved; in release 1.6's layout (run r67) twelve gates moved 24.6 to 30.0 ps by one BUFx12f each, and gates 6, 13, 14 and 15, for which every cell of the list passed the limit, did not move. From release 1.6 the seventeen gates of the header output register (the sixteen data gates and the sideband's) are the SLVT cell of the RTL's ICGx2 (``FAST_GATE_CELL``), swapped before the tree is built, since its enable setup at SS is about 7 ps shorter. The header registers are port registers and must stand within 5% of the period of the mean clock arrival, 43.45 ps at 0.869 ns. They are 530 of the 641 port registers, so their skew from the mean follows the spread between the sixteen gates' groups, and from release 1.5 a gate is moved only while its registers stay within 12 ps (``HEADER_SPREAD``) of the latest group as the tree stage's estimate puts it before any move. That estimate reads the groups in sign-off's order but not at sign-off's distance from the mean, and a uniform move took one group 56.0 ps past the mean in release 1.5's first release build.

Each reorder memory captures its writes at ``wclk`` and launches its reads at ``rclk``. The result beats from the far slices set the top's worst setup, and the latest memory captured its writes about 145 ps after the middle of the memories' range in release 1.2. So where the tree stage's estimate reads a memory's write setup under 30 ps (``REORDER_WRITE_GOAL``) and its write hold leaves room (the shift at FF is taken as 0.6 of that at SS), its ``wclk`` gets BUFx12f delay buffers by up to 40 ps. Its ``rclk`` stays on the copy of the nearest leaf buffer, with the reads.

The insertion delay of ``clk`` runs from the pin to the earliest and the latest clock pin inside the top, the slices' internal trees included (the project's clock-tree check at SS with the 5% derates). It was 465.3 to 738.3 ps in release 1.1 (run r28) and 509.4 to 798.7 ps in release 1.2 (run r33), and it is 492.0 to 741.9 ps in release 1.3 (run r39). A slice's own tree takes about 260 ps from its clock pin to the mean of its registers, the top's registers are balanced to that mean, and the slices' clock pins are reached about 390 to 440 ps after the top's pin, through the M7 trunk, the strip's branches and the balancing delay buffers. Release 1.2's tree was deeper than release 1.1's (the top's registers 47 ps later) because of the top's spare flip-flops. They stand at the points of the spare pool's grid, away from the other registers, and the tree builder reached out to them: on release 1.2's placement the tree stage's estimate gave a latency of 395 to 749 ps with them on the tree and 327 to 670 ps with them held off (run r38), while the slices' own views had become shallower (308 ps to their latest register at SS, against 322 ps in release 1.1). Release 1.3 keeps the spares on the tree. Held off it and hung on the nearest leaf afterwards, they made the top's registers 44 ps earlier at sign-off, but the header registers then stood 45.8 ps after the mean, over the 5% limit, and ``hdr_ready`` missed by 32 ps (run r38), since the offsets above are set for the tree as it is. The memories' clock gates hang on copies of the leaf buffers nearest them, added after the tree is built (the reorder write clocks' gates on the leaf buffers' inputs, section "Memory clock gates"), and the sixteen reorder memories, which stand along 480 um of the south edge, are reached over a wider spread than the registers.

The top's power grid ends in vertical M9 straps, which are the block's supply pins under the chip's bumps. The top is fed from a bump grid over the block, each rail's bumps 43.2 um apart on a staggered grid, and its source points model the bumps' positions and size: each 16 um pad feeds its strap at three points 6 um apart. From release 1.1 the rows start 10.8 um above the south edge, so that eight rows fit in 328 um and each rail has 124 bumps (release 1.0: rows from 21.6 um, 128 and 132 bumps on 696 x 348 um). ``scripts/bump_map.py`` writes the map into the sign-off configurations from the outline.

.. list-table:: Top power grid
   :header-rows: 1

   * - Layer
     - Straps per rail
     - Reaches
   * - M9
     - 2.0 um wide, every 10.8 um
     - the bumps
   * - M8
     - 2.0 um wide, every 10.8 um
     - M9
   * - M7
     - 0.544 um wide, every 5.44 um
     - M8, the M6 straps and each slice's M6 supply pins
   * - M6
     - 0.288 um wide, every 5.4 um
     - M5
   * - M5
     - 0.216 um wide, every 5.4 um; over each memory 0.12 um wide, every 1.08 um
     - the M2 and M1 rails and each memory's M4 supply bars

The slices draw most of the current through their M6 supply pins, so the M7 straps stand close enough that no pin carries its current far along M6. The memories' M4 supply bars are 0.096 um wide, so M5 straps cross each of them every 1.08 um. The static drop limit of 3% per rail is shared out as 1.0% in the slice, from its own pins, and 2.0% at the top, with each memory at its timing view's power plus the macro power of the requirements (4 mW per 256x128, 1.5 mW per 256x32, 2.5 mW per 256x64 and 1 mW per 64x64 at 1.05 GHz, and 4.38, 1.64, 2.74 and 1.10 mW at 1.15 GHz), as sign-off counts it. The drop estimate below uses the 1.15 GHz powers, the higher of the two.

The top's static drop is estimated before detailed routing, on the global-routed database, by ``make outline-judges``, since sign-off's drop check needs routed nets. The estimate solves the top's grid from the bump points of the sign-off configuration at 0.7 V. Each slice draws the power of the slice's own sign-off, fed at the middle of each of its M6 supply straps as sign-off's drop check feeds a block, and each memory draws the timer's power plus its configured power. Up to release 1.1 the estimate spread each slice's current along its straps and gave the memories only their configured power, so it read about a quarter of sign-off's drop (0.49% where sign-off read 1.73% on release 1.0). It now reads the same on the global-routed and the routed databases, and 4 to 5% above sign-off on VDD and 14 to 18% above on VSS on the routed tops of releases 1.0 and 1.1 (1.80% and 2.01% where sign-off read 1.73% and 1.76%, run r24, and 1.76% and 2.00% where sign-off read 1.67% and 1.70%, run r28). The slices set the worst drop on both rails, and there the estimate reads high. Beside the memories it reads up to 15% low. An outline is taken on when the estimate stays under 2.4% on both rails with its worst point at the slices (the limit plus the estimate's over-read), and an outline whose worst point lies at the memory rows is judged from the voltage map.

Each slice has eight scan chains. Each of the top's 16 ``clk`` chains holds two slice chains and a share of the top's own ``clk`` flops, and a 17th chain holds the ``reg_clk`` flops, so no chain mixes clocks and none ends on a synchronizer's first stage. Shift runs at 100 MHz.

Memory clock gates
------------------

From release 1.5 each of the 84 macro clock pins has its own clock gate (``eps_clock_gate``, an ICGx2 cell) inside its memory's wrapper, with an enable that is high in every cycle in which the macro is accessed (``ce`` or ``we`` high on a single-port macro, ``wen`` or ``ren`` on a register file port) and is computed from registers alone. No enable takes the decode stage's arithmetic, the dispatcher's choice or ``hdr_ready``. The memories' timing views charge the same energy at each edge of a clock pin whatever ``ce`` and ``we`` do (1.345 pJ), so a pin that is gated off in a cycle saves that energy: 2.82 mW a pin at 1.05 GHz and 3.09 mW at 1.15 GHz, from the power breakdown of release 1.3 (run r44). Every gate's test enable is ``scan_en``, as for the register gates, so in the mode ``shift`` every macro clock runs.

The enable of each gated pin, with the registers that it reads, is the specified enable below. In the notation of the RTL, ``bank(x)`` is ``x[1:0]``.

.. list-table:: Memory clock enables
   :header-rows: 1

   * - Memories (wrapper instances)
     - Pins
     - Enable in cycle n (all terms registered)
     - Write term, the register behind ``we``
   * - Slice data pair of bank b (``u_bank<b>.u_data_lo``, ``u_data_hi``, 256x128)
     - ``clk``, 2 per bank, 8 a slice
     - the stage-1 read of bank b (R0's issue flag with R0's bank equal to b), or ``data_pending`` with ``bank(write_entry)`` equal to b
     - ``data_pending``, with the pending-write register's index
   * - Slice control macro of bank b (``u_bank<b>.u_ctrl``, 256x32)
     - ``clk``, 4 a slice
     - R3's continue flag (``go_on``) with ``bank(next_entry)`` equal to b; or ``go_on`` low, the pending queue's head present (``waiting``) with no error code and ``bank(head_entry)`` equal to b; or ``control_pending`` with ``bank(write_entry)`` equal to b
     - ``control_pending``, with the pending-write register's index
   * - Next-hop bank b (``u_nexthop.u_nexthop<b>``, 256x64)
     - ``clk``, 4
     - the descriptor buffer's head present (``head_valid``) with ``bank(head_nh_index)`` equal to b, or the next-hop ``pending`` flag with ``bank(pending_index)`` equal to b
     - ``pending``, with the pending index
   * - Reorder macros 0 to 7, first half (``u_reorder.u_rob0`` to ``u_rob7``, 64x64)
     - ``wclk``, 8
     - a registered first-beat candidate: any slice with its registered ``res_valid`` high, its registered ``res_last`` low, and not blocked by a grant in the two cycles before
     - the registered valid and blocked flags that give the grant behind ``wen``
   * - Reorder macros 8 to 15, last half (``u_rob8`` to ``u_rob15``)
     - ``wclk``, 8
     - the same with the registered ``res_last`` high
     - the same
   * - Reorder macros 0 to 7, first half
     - ``rclk``, 8
     - the read pointer's slot is complete (``head_complete``), its header is two beats and the first beat is not yet read (``first_sent`` low)
     - none
   * - Reorder macros 8 to 15, last half
     - ``rclk``, 8
     - the read pointer's slot is complete, and its next beat is the last one (a one-beat header, or ``first_sent`` high)
     - none

The control macros' enable holds both candidates of the decode stage, the thread's next pointer and the pending head. Every end of a walk is folded into ``go_on`` in stage 3, so in the decode stage a walk ends only when ``go_on`` is low, and the head can start only then; the head's term is narrowed to that case and to heads without an error code, which are never read. A design whose decode stage ended walks on its own arithmetic would have to keep both terms open together. The reorder read enables follow the read pointer (slot ``hp`` and the beat of the next read, which moves when a beat is read and not when ``hdr_*`` accepts it), so a one-beat header in slot S followed by a complete two-beat header in slot S+1 opens the first half's ``rclk`` in the cycle after S is read, whether ``hdr_ready`` is high or low at the boundary. The occupancy test of the output stage is left out of the read enables: a complete slot that waits for queue room keeps its half clocked.

The write term of every enable is the register that drives the macro's ``we`` (``data_pending``, ``control_pending``, the next-hop ``pending`` flag, the reorder's registered valid and blocked flags), so a reset that clears a write's register also stops its clock, and a write that a reset leaves in flight keeps its clock. A slice reset clears R0's issue flag, ``go_on``, the pending queue's occupancy, ``control_pending`` and ``data_pending``, so every slice macro clock stops from the first cycle of the reset until the slice issues a read again. A core reset clears the descriptor buffer's occupancy, the next-hop ``pending`` flag, the reorder's valid and blocked flags, ``head_complete`` and ``first_sent``, so every top macro clock stops in the same way. A register-domain reset touches none of them.

The thread context loads in every cycle and stays ungated. No other register is gated for release 1.5.

In the sustained workload (64-byte headers of four entries, four entries per cycle) a slice reads one bank per cycle, so two of its eight data pins and at most two of its four control pins are clocked; the next-hop table reads one bank; and the reorder buffer writes and reads only its last half, 8 of 16 write pins and 8 of 16 read pins. The power goals of release 1.5 rest on these counts: 66.0 mW for a slice and 352.2 mW for the top with its slices at 1.05 GHz, and 72.0 mW and 384.4 mW at 1.15 GHz.

Each gate stands beside its macro's clock pin and drives that pin alone, and each gate's clock input is a sink of its level's tree, so every macro keeps a clock arrival of its own, set from its own setup and hold slack (section "Clock, power and scan"). The RTL instantiates an ICGx2, and the layout flow makes each memory gate an ICGx8DC when it places it, since a macro clock pin loads the gate with about 25 fF: the ICGx2 took about 80 ps with 120 ps of slew at SS, and the ICGx8DC takes about 33 ps. The slices' gates and the reorder read clocks' gates are fed by their own copies of the nearest leaf buffer of the tree, so the gate's delay comes on top of the leaf's. The reorder write clocks' gates take the place of those copies and are fed from the leaf buffer's input, so that the write clocks keep release 1.4's arrival and the hold that the result paths need does not grow by the gate's delay. With gates behind copies, the trial build of run r54 carried 9,099 hold buffers at the slice result pins, against 4,081 in release 1.4.

In simulation the gated memory clock rises in the same time step as ``clk``, and the macros must take the values from before the edge. The gate's output follows its inputs by continuous assignment, in the kit cell's model and in the RTL, and the project's netlist simulations give register outputs a delay.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - descriptor interface, inputs and ``desc_ready``
     - 380 ps outside, from the mean clock arrival
   * - header interface, outputs and ``hdr_ready``
     - 430 ps outside
   * - register port, in and out
     - 2.0 ns outside, on ``reg_clk``
   * - every port in the mode ``shift``
     - 4.0 ns outside
   * - SLVT cells
     - at most 28% at each level
   * - decode stage
     - arrival at the control macro pins at most 792 ps (1.05 GHz) or 709 ps (1.15 GHz) after the launching edge at SS with OCV

The decode budget is the period (952 or 869 ps) less 30 ps of uncertainty, 55 ps of derated macro setup, 25 ps of clock OCV and 50 ps kept for margin, less any early clock offset of the control macros, which hang on the register tree. The port budgets, the uncertainties and the shift and register-port clocks are the same at both grades, since the neighbours' own delays do not shrink with this block's grade. The macros have only a typical timing view (0.7 V, 25 C), so their setup and clock-to-output at SS and FF are estimates from that view with a 10% derate.

The paths that cross the slice's edge are budgeted from the top's layout. One ``eps_slice`` serves four instances, and the register port stands at the west end of the strip and the dispatcher at the east, so the table buses of slices 0 and 1 and the packet buses of slices 2 and 3 are short while the others run up to 420 um further. Each port delay of the slice is the delay at which the slice's own timing reads the slack that flat timing reads at that pin of the worst instance, for setup at SS and for hold at FF, plus 10 ps. ``scripts/slice_budgets.tcl`` measures them on a sign-off run of both levels, widens them to those of the layouts measured before, so that they stay the envelope over every layout, and writes ``constraints/eps_slice.budgets.tcl``, which both grades' slice constraints read (values in the constraints document). With a minimum input delay of 40 to 80 ps where it was 0, the slice keeps no hold pad behind its inputs, and the top's hold repair pads a short bus against the slice's timing model instead.

``res_data`` leaves the slice's result register near its south edge and reaches the reorder macros through the write mux, and ``res_ready`` leaves the top's grant register and reaches the clock-gate enables of the slice's result register. ``hdr_ready`` reaches the clock gates of the header output register, which stand above their pins across up to 480 um of the south edge from its pin, within 869 less 430 less 30 ps, about 410 ps, at the faster grade. It is the one port path of the top that depends on a far fanout: its repeaters run along the edge, and the gates are clocked later by up to 35 ps (section "Clock, power and scan"). The descriptor and header data ports are registered next to their pins.

Sizing
------

The sizing parameter is the window size in bytes, ``WINDOW_BYTES`` of ``eps_slice`` (128 planned, 48 to 160 accepted by the requirements, 64 to 128 usable here). Below 64 the throughput case's 64-byte header no longer fits, and above 128 a header's first bytes fall outside the two beats that a reorder row holds. It scales the thread windows, the crossbar and the completion queue. The reorder buffer keeps sixteen macros and two beats for every window, because a row holds 128 bytes, so the window is used from 64 bytes, the throughput case's 64-byte headers, to 128. Cells are counted at the first synthesis. If the slice comes out above 62,000 cells the window is lowered toward the count, and if it comes out below at 128 bytes the planned size is corrected to the measured count. The top instantiates the slice with no parameter override.

ECO revision
------------

The ECO revision adds conditional push entries. Control word bit 20 is a conditional flag and bits 24:21 are a mask of payload types. An entry whose flag is set, and whose mask bit 21 plus the packet's payload type is set, is skipped, and the walk handles it as an entry of length 0. The outcomes at the ports are given in the interface document, section "Tables". The revision is a patch to a copy of the frozen RTL and changes only the slice. The top already carries the whole 32-bit control word from ``ENTRY_CTRL`` to the slices' staging words.

.. list-table::
   :header-rows: 1

   * - Register or stage
     - Base revision
     - ECO revision
   * - Bank control register (stage 1)
     - Control word bits 19:0
     - Bits 24:0, five more flops in each bank
   * - Pending-write register
     - All 32 bits, bits 19:0 to stage 2
     - All 32 bits, bits 24:0 to stage 2
   * - Stage 2 selection
     - The selected word is loaded into the context
     - The selected word is loaded with its length forced to 0 when the entry is skipped
   * - Thread context
     - Bits 19:0 of the last control word read
     - Unchanged

The skip is decided in stage 2 from bits 24:20 of the selected word and the payload type held in the context. The forced length is what the offset subtraction, the field-insert precompute, stage 3 and the next decode read, so the decode stage still starts from plain registers and a thread that holds for a full completion queue keeps the forced length. The flag and the mask come from the same selected word as the length and the next pointer, from the bank's control register or from the pending-write register when bypassed, so the whole-entry rule of "Table writes" covers them. A skipped entry takes exactly the cycles of an entry of length 0.

At synthesis the patched slice goes from 21,780 to 21,796 cells, from 9,220 to 9,240 registers and from 16,142.8 to 16,151.2 um2. From release 1.2 the layout of the revision is a change of metal and via layers on the base's spare cells (section "Spare cells"). The new control bits take each bank's spare flip-flops, and the selects, the mask select, the skip and the length force take the stage 2 group. Each length bit is cut where the word select ends, and the AND-OR gate that forces it drives the cut net's loads within 15 um of the cut. Loads farther away take a second gate, and an inverter or buffer behind the gate gives its loads farther than 15 um to a spare of the same kind, because the new gate leaves that path no time for a long wire. Where the cut net carries the inverted bit, the gate forces it to 1. Where it carries the true bit, the gate takes the bit through a spare inverter and forces the complement, and a second inverter gives the loads the true bit again. In release 1.2 every bit was inverted at its cut and the revision took 82 spares: 20 flip-flops, the patch's 54 gates and 8 more for the far loads (5 AND-OR gates and 3 inverters). The base of release 1.3, closed at 0.869 ns, drives bit 5 in its true polarity, and the revision takes 83 spares: 20 flip-flops, the patch's 54 gates, 4 AND-OR gates and 2 inverters for far loads, and 3 inverters around bit 5 (run r39).

Spare cells
-----------

Both levels carry spare cells from release 1.2, so that a revision can be made in the metal and via layers alone. The layout flow adds them after global placement, ahead of the scan stitch, from the list of each level (``flow/eps_slice/spares.tcl``, ``flow/daroca_eps/spares.tcl``), and a revision finds them by name (``spare_GROUP_INDEX``). Gate inputs are tied low through a tie cell of the group and outputs are left open. Gates and ties are marked dont_touch, so repair neither sizes nor removes them. The spare flip-flops are SDFHx1 scan flip-flops. They are ordinary sinks for the tree builder, which refuses a dont_touch sink, and the scan stitch puts them into the chains of their region.

.. list-table:: Slice spare cells
   :header-rows: 1

   * - Group
     - Place
     - Cells
     - Count
   * - ``bank0`` to ``bank3``
     - at the centre of each bank's control register, on its gated clock and in its scan chain
     - 6 SDFHx1 (RVT)
     - 24
   * - ``stage2``
     - at the centre of the word select's outputs into ``r2_control``
     - 16 INVx2, 8 AND3x2, 40 OR2x2, 8 AO222x2, 8 AO221x2, 8 NOR2x2, 2 AOI22x1, 2 AOI221x1, 12 AO21x2 and 4 BUFx4 (SLVT), a tie
     - 109
   * - ``type``
     - at the centre of the payload-type registers
     - 4 INVx3 and 2 BUFx6f (SLVT), a tie
     - 7
   * - ``grid00`` to ``grid33``
     - 34 points of a 25 um grid over the standard-cell area
     - at each point 2 INVx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, AO22x1 and an SDFHx1 on ``clk`` (RVT), a tie
     - 306

The revision needs five control bits a bank, and six leave one spare a bank. The stage 2 group holds twice the patch's gates of each type when the patch is mapped onto the spare types (8 INVx2, 4 AND3x2, 20 OR2x2, 4 AO222x2, 4 AO221x2, 4 NOR2x2, an AOI22x1, an AOI221x1 and 6 AO21x2, with 2 INVx3 at the payload type). The revision as routed takes 8 more of them for the length force's far loads. It is SLVT because the patch adds stages to stage 2's worst paths, and it holds the selects of bits 24:20 from the four banks and from the pending-write register as well as the mask select, the skip and the length force. The payload type is held about 150 um from stage 2, so its strong drivers stand beside its registers. The grid's points lie every 25 um from 12.5 um inside the core. A point inside a macro or its 3 um halo moves out of it if a free spot lies within 5 um, and is dropped otherwise. That leaves three columns of ten points in the channels between the banks (x = 37.6, 63.6 and 90.6 um) and four points in the south band and beside the outer control macros, so each type recurs about every 25 um. The kit has no MUX2, and an AO22 with one of the cluster's inverters stands for one.

Until a revision takes them, each bank's spare flip-flops load copies of control bits 14 to 19 from the control macro. Sign-off's equivalence check leaves a gated register that nothing in the RTL matches undecided once its output reaches a scan input, and it proves a copy of a control bit as a cloned register. The grid's flip-flops have D tied low.

The top holds 35 clusters of the grid's kind (315 cells), about 1% of its placed cell area (3,693 um2 over 1.08 um2 a cluster, run r47). They stand in the squares of a 25 um grid that hold the most cells, where the registers of the dispatcher, the reorder logic, the register port and the header output registers count four times, each at the centre of its square's cells. A cluster among ``reg_clk`` registers has its flip-flop on ``reg_clk``. The revision uses none of the top's spares.

.. list-table:: Share of the spare cells (run r33)
   :header-rows: 1

   * - Level
     - Spare cells
     - Of the cells
     - Area (um2)
     - Of the cell area
     - Power on the workload
     - Of the clock and register power
   * - ``eps_slice``
     - 446, 58 of them flip-flops
     - 1.35% of 33,115
     - 57.5
     - 1.06% of 5,447 um2
     - 50.5 uW, 48.6 uW of it in the flip-flops
     - 0.48% of 10.2 mW (clock buffers 3.30 mW, registers' internal power 6.90 mW)
   * - ``daroca_eps``
     - 315, 35 of them flip-flops
     - 0.86% of 37,714
     - 38.8
     - 0.82% of 4,711 um2
     - 43.9 uW, all in the flip-flops
     - 1.03% of 4.26 mW (clock buffers 2.32 mW, registers' internal power 1.94 mW)

The cells and areas are sign-off's, which count the standard cells other than fill and decaps. The power is sign-off's, at TT on the sustained workload. The spare gates draw only leakage, since their inputs are tied, and nearly all of the spares' power is the clock pins of their flip-flops.

RTL freeze
----------

The RTL is frozen at the revision that adds this section. Later RTL changes need a reason from a report, a review or a failing test, and the ECO revision changes it only as a patch applied to a copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cell area (run r02)
     - Routed cell area (runs r05 and r06)
     - Core outline
   * - ``eps_slice``
     - 4,650 um2
     - 5,462 um2
     - 126.144 x 241.92 um (die 128.304 x 244.08 um)
   * - ``daroca_eps``
     - 4,038 um2
     - 4,327 um2
     - 693.792 x 345.6 um (die 696 x 348 um)

The table holds the outlines at RTL freeze. Release 1.1 keeps the RTL, the slice and its outline, and gives the top a core of 653.84 x 325.84 um (die 656 x 328 um); see "Floorplan".

The slice's outline is the one that 56% utilization gives at the planned height: 12,640 um2 of macros and the synthesized cells at the size of their scan flip-flops, over 0.56, divided by 241.92 um and rounded up to the 0.432 um step. Its planned cell count is corrected from 62,000 to the measured 21,780 synthesized cells, by the sizing rule, with the window at 128 bytes.
