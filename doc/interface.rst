Interface
=========

daroca-eps takes packet descriptors from the header editor, builds for each one the encapsulation header that goes ahead of the packet, and hands the headers to the packet modifier in arrival order. The tables that drive it are loaded through a register port. This document states what is seen at the ports of ``daroca_eps`` and of its partition ``eps_slice``, cycle by cycle where a testbench must know it. The internal pipeline that produces these timings is in the specification, sections "Top pipeline" and "Slice pipeline".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.05 GHz (period 0.952 ns). Every port except ``reg_*`` is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Resets the ``clk`` domain.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz (period 4.0 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous assertion. Resets the ``reg_clk`` domain.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_mode``
     - in
     - Held high through a whole scan test. Selects the reset pins past their synchronizers. Held low in functional operation.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains. Chains 0 to 15 are clocked by ``clk``, chain 16 by ``reg_clk``. ``scan_out`` is low in functional operation.

Descriptor input
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``desc_valid``
     - 1
     - A descriptor is offered.
   * - ``desc_ready``
     - 1
     - Out. The block takes the descriptor at a rising edge where both are high.
   * - ``desc_nh_index``
     - 10
     - Next-hop table index. Bits 1:0 select the bank and bits 9:2 the row.
   * - ``desc_payload_type``
     - 2
     - Payload type, carried to ``hdr_payload_type``. In the ECO revision it also selects the mask bit of conditional entries.
   * - ``desc_ttl``
     - 8
     - Label TTL used by the field-insert unit.
   * - ``desc_tc``
     - 3
     - Traffic class, used by the field-insert unit and carried to ``hdr_tc``.
   * - ``desc_entropy``
     - 20
     - Entropy hash, used by the field-insert unit.

``desc_ready`` is high in a cycle exactly when the descriptor buffer holds fewer than two descriptors and the core is neither in reset nor in its post-reset hold. A descriptor is never dropped once taken, except by a core reset. ``desc_valid`` may rise and fall freely, and the fields need to be valid only in cycles where ``desc_valid`` is high.

Header output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``hdr_valid``
     - 1
     - Out. A header beat is offered.
   * - ``hdr_ready``
     - 1
     - In. The packet modifier takes the beat at a rising edge where both are high.
   * - ``hdr_data``
     - 512
     - Out. Header bytes. Byte j of a beat is ``hdr_data[8j+7:8j]``.
   * - ``hdr_sop``
     - 1
     - Out. First beat of a header.
   * - ``hdr_eop``
     - 1
     - Out. Last beat of a header.
   * - ``hdr_len``
     - 8
     - Out. Header length in bytes, 0 to 128, the same on both beats.
   * - ``hdr_error``
     - 3
     - Out. Error code, 0 for a good header.
   * - ``hdr_tc``
     - 3
     - Out. The descriptor's traffic class.
   * - ``hdr_payload_type``
     - 2
     - Out. The descriptor's payload type.

Headers leave in the order in which their descriptors were taken. A header of at most 64 bytes is one beat with ``hdr_sop`` and ``hdr_eop`` both high. A longer one is two beats, in consecutive transfers. The header is right-aligned in the last beat, so its last byte is byte 63 of the last beat and its first byte is byte ``64 - hdr_len`` of a one-beat header, or byte ``128 - hdr_len`` of the first beat of a two-beat header. Bytes ahead of the header are zero. Once ``hdr_valid`` is high, the beat and ``hdr_valid`` stay unchanged until the beat is taken. ``hdr_ready`` may be low for any number of cycles.

A header that ends in an error is one beat with ``hdr_len`` 0, all data bytes zero and the error code.

.. list-table::
   :header-rows: 1

   * - ``hdr_error``
     - Cause
   * - 0
     - None.
   * - 1
     - The next-hop entry is invalid (bit 10 clear). No push entry is read.
   * - 2
     - Window overflow: an entry's length is larger than the bytes left in the window.
   * - 3
     - An entry's length is 33 to 63.
   * - 4
     - Hop limit: 32 entries were read without an end flag (a list that loops ends this way).

Tables
------

The next-hop table has 1,024 entries of 64 bits. Bits 9:0 hold the list head (the index of the first push entry) and bit 10 the valid flag. Bits 63:11 are reserved and ignored.

The push-entry table has 1,024 entries. An entry is 32 prepend bytes and a 32-bit control word. Entry index bits 1:0 select the bank and bits 9:2 the row, for heads and next pointers alike. The block exists in two revisions, the base revision and the ECO revision, which differ only in control word bits 24:20.

.. list-table:: Control word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - length
     - Bytes that the entry adds, 0 to 32. The entry's bytes 0 to length minus 1 are used.
   * - 15:6
     - next
     - Index of the next entry, followed unless the end flag is set.
   * - 16
     - end
     - Last entry of the list.
   * - 19:17
     - insert
     - Field-insert type.
   * - 20
     - condition
     - ECO revision: the entry is conditional and is skipped for the payload types of the type mask. Base revision: reserved and ignored.
   * - 24:21
     - type mask
     - ECO revision: one bit for each payload type, bit 21 plus ``desc_payload_type``. A conditional entry is skipped for the payload types whose bit is set. Base revision: reserved and ignored.
   * - 31:25
     - reserved
     - Ignored.

The walk starts at the list head and follows the next pointers until an entry has its end flag set. Each entry's bytes go in front of the header built so far, so the first entry read is the innermost and the last is the outermost. Entry byte 0 goes out first.

In the ECO revision an entry is skipped when its condition bit is set and its mask bit 21 plus ``desc_payload_type`` is set. A skipped entry is handled as if its length field were 0. It adds no bytes, its field-insert type has no effect, it counts as one entry read toward the hop limit, and its next pointer and end flag are followed as usual. Its stored length is not checked, so a skipped entry raises neither code 3 nor code 2. An entry whose condition bit or selected mask bit is clear is used as in the base revision. Every header beat leaves in the same cycle as it would in the base revision with the skipped entries' length fields at 0.

.. list-table:: Skipped entries (ECO revision)
   :header-rows: 1

   * - Case
     - Outcome
   * - A walk with an overflow or a length error at another entry passes a skipped entry before or after it.
     - The error is reported as in the base revision, with the skipped entry taken as length 0. A skipped entry never causes code 2 or 3 itself.
   * - The last entry (end flag set) is skipped.
     - The walk ends there with no error. The header holds what the earlier entries built.
   * - Every entry of the list is skipped.
     - One beat with ``hdr_len`` 0, ``hdr_error`` 0 and all data bytes zero.
   * - A list of 32 or more entries without an end flag, some of them skipped.
     - Code 4 after 32 entries read, skipped ones included.

The field-insert type acts on the last four bytes of an entry whose length is 4 to 32, taken as one MPLS label stack entry in network byte order (label bits 19:0 in bits 31:12, traffic class in bits 11:9, bottom-of-stack in bit 8, TTL in bits 7:0). The entry's stored bytes supply every bit that is not filled. An entry shorter than 4 bytes is used as stored.

.. list-table:: Field-insert type
   :header-rows: 1

   * - Bit
     - Fills
     - From
   * - 0
     - TTL, byte length minus 1
     - ``desc_ttl``
   * - 1
     - traffic class, bits 3:1 of byte length minus 2
     - ``desc_tc``
   * - 2
     - label value, bytes length minus 4 and length minus 3 and bits 7:4 of byte length minus 2
     - ``desc_entropy`` (bits 19:12, 11:4 and 3:0)

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - In. A request is held high until ``reg_ack`` has been seen high.
   * - ``reg_we``
     - 1
     - In. Write when high, read when low.
   * - ``reg_addr``
     - 8
     - In. Word address.
   * - ``reg_wdata``
     - 32
     - In. Write data.
   * - ``reg_ack``
     - 1
     - Out. The request is done.
   * - ``reg_rdata``
     - 32
     - Out. Read data, valid while ``reg_ack`` is high.

The port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it samples ``reg_ack`` high. It then lowers ``reg_req``. ``reg_ack`` stays high until the block has seen ``reg_req`` low, and then falls. The host must not raise ``reg_req`` again until it has sampled ``reg_ack`` low. The inputs are sampled by a register, so the fastest legal sequence for a register of the port's own domain is: ``reg_req`` high in cycle k, ``reg_ack`` high from cycle k+2, ``reg_req`` low from cycle k+3, ``reg_ack`` low from cycle k+5, and the next ``reg_req`` high in cycle k+6. A commit takes longer, because ``reg_ack`` waits until every copy of the table holds the new entry.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00 to 0x07
     - ``ENTRY_DATA0`` to ``ENTRY_DATA7``
     - read, write
     - Staged entry bytes. Word i holds bytes 4i to 4i+3, byte 4i in bits 7:0.
   * - 0x08
     - ``ENTRY_CTRL``
     - read, write
     - Staged control word.
   * - 0x09
     - ``NEXTHOP_LO``
     - read, write
     - Staged next-hop entry, bits 31:0.
   * - 0x0A
     - ``NEXTHOP_HI``
     - read, write
     - Staged next-hop entry, bits 63:32.
   * - 0x10
     - ``COMMIT``
     - read, write
     - A write commits the staged entry. Bits 9:0 give the index, and bit 16 the table (0 push entry, 1 next hop). Other bits are ignored. ``reg_ack`` returns once every copy has been written. A read returns the last value written.
   * - 0x12
     - ``CONFIG``
     - read
     - Bits 7:0 window size in bytes, bits 15:8 the number of slices (4). Bits 31:16 read as zero. A write is acknowledged and has no effect.

Reads of other addresses return zero, and writes to them are acknowledged and have no effect. The staging registers have no reset and keep their values through both resets. A push-entry commit writes all of the staged bytes and the control word, so words that do not change between two commits need not be written again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A descriptor's walk reads an entry that a commit is changing.
     - A read that the slice decodes in or after the commit's acceptance cycle returns the whole new entry. A read decoded before it returns the whole old entry. No read returns a mix. The acceptance cycle and the read's decode cycle are defined in the specification, section "Table writes". The next-hop table follows the same rule at the lookup stage.
   * - In the ECO revision, a commit changes the condition bit or the type mask of an entry that a walk reads.
     - The bits follow the whole-entry rule above, together with the length and the next pointer, also for a read served from the pending commit. The walk skips the entry exactly when the version of the entry that its read returns has the condition bit and the selected mask bit set.
   * - A commit meets continuous traffic on the same bank.
     - The commit waits at most 16 cycles for a free macro cycle. After that, each slice that still owes the write starts no new packet until one of its threads reaches a packet boundary, whose empty read slot takes the write. The next-hop table skips one lookup. The commit is acknowledged at most about 160 clk cycles after it reaches the core, plus the crossings.
   * - ``hdr_ready`` is held low.
     - Headers wait in the reorder buffer. Once its 64 slots are taken and the descriptor buffer holds two more descriptors, ``desc_ready`` falls. No header is lost.
   * - A slice's completion queue (two windows) is full.
     - A thread whose walk ends keeps its window and starts nothing until the queue has room. No read of a walk in progress is delayed.
   * - One long list among short ones.
     - The reorder buffer holds 64 headers. Once 65 descriptors have been taken after the long one (63 in the reorder buffer and two in the descriptor buffer), ``desc_ready`` falls until the long header leaves. The rate of four entries per cycle holds while every header leaves no more than 64 descriptors after it entered.
   * - Two commits.
     - The port serves one request at a time, so a commit starts only after the previous one is acknowledged.
   * - A register-domain request while the core is in reset.
     - Registers of the port's own domain are served. A commit is held (``reg_ack`` low) until the core is out of reset and has written it.

Throughput
----------

The block reads four push entries per cycle when every slice has a walk in each thread. With lists of four entries, 64-byte headers, descriptors offered back to back and ``hdr_ready`` held high, it takes one descriptor and sends one header beat per cycle, which is four entries per cycle. The rate needs every header to leave the reorder buffer no more than 64 descriptors after it entered.

Resets
------

A core reset (``rst_n`` low) alone drops every packet in flight, empties the descriptor buffer, the reorder buffer and the pending queues, and holds ``desc_ready`` and ``hdr_valid`` low. It may cut a two-beat header after its first beat, so the header editor and the packet modifier must be reset with ``rst_n``. Table contents are kept. The core stays in reset for 32 cycles after the synchronized ``rst_n`` rises, however short the pulse was. After that it holds ``desc_ready`` low until its commit engine has settled: at once if no commit is requested, or until a requested commit has been accepted by every copy. A commit that the reset cut is carried out again, in every copy, from the staging registers.

The exact timing, for a testbench that releases ``rst_n`` away from a clock edge: let edge 1 be the first rising edge of ``clk`` at which ``rst_n`` is high. The core's reset register falls at edge 36, so the first state change of the core logic is at edge 37. With no commit requested, ``desc_ready`` rises at edge 37.

A register-domain reset (``reg_rst_n`` low) alone leaves traffic running, and a commit already handed to the core completes. ``reg_ack`` is low from the fall of ``reg_rst_n`` until the register domain's reset register falls. After it, the port serves no request until the core's busy level and its acknowledge, both synchronized to ``reg_clk``, are low. The exact timing: let edge 1 be the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is high. The register domain's reset register falls at edge 4, and a request waiting at that time is taken into the port's input register at edge 5 at the earliest.

A core reset's assertion takes effect on a clock edge. ``desc_ready`` and ``hdr_valid`` fall at the fourth rising edge of ``clk`` after ``rst_n`` falls. A descriptor taken or a beat sent at that edge or an earlier one is a normal transfer, and the descriptor is then dropped with the rest.

A request in progress when ``reg_rst_n`` falls is not acknowledged during the reset, and its write may or may not be carried out. A commit that is carried out writes the staged entry whole in every copy. A host that holds ``reg_req`` for the same commit across the reset has it carried out once more after the reset, which writes the same entry again. If both domains are reset during one commit, the copies of that entry may differ and the entry must be committed again.

No port takes a transfer while the logic behind it is in reset.

Partition ports
---------------

``eps_slice`` has these ports, all on its south edge. Every input is registered at the slice's edge except ``res_ready``, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Clock, and synchronous reset from the top's synchronizer.
   * - ``pkt_valid``
     - 1
     - in
     - A packet for the pending queue. The top sends only when it holds a credit.
   * - ``pkt_ready``
     - 1
     - out
     - One pending-queue entry has been freed (one cycle per entry).
   * - ``pkt_head``, ``pkt_slot``, ``pkt_payload_type``, ``pkt_ttl``, ``pkt_tc``, ``pkt_entropy``, ``pkt_error``
     - 10, 6, 2, 8, 3, 20, 3
     - in
     - The packet: list head, reorder slot, descriptor fields, and error code 1 for an invalid next hop.
   * - ``res_valid``
     - 1
     - out
     - A result beat is offered and held until granted.
   * - ``res_ready``
     - 1
     - in
     - Grant. The beat now offered has been written and is replaced at the end of this cycle. The top never grants a slice in two consecutive cycles or in the cycle after that.
   * - ``res_slot``, ``res_last``, ``res_len``, ``res_error``, ``res_tc``, ``res_payload_type``, ``res_data``
     - 6, 1, 8, 3, 3, 2, 512
     - out
     - The beat: slot, last-beat flag, header length, error code, sideband, data.
   * - ``res_credit``
     - 1
     - out
     - A thread has finished a packet (one cycle per packet).
   * - ``tbl_wstrobe``, ``tbl_word``, ``tbl_wdata``
     - 1, 4, 32
     - in
     - One staged word of a push entry (words 0 to 7 bytes, word 8 control).
   * - ``tbl_commit``, ``tbl_addr``
     - 1, 10
     - in
     - Commit the staged words to entry ``tbl_addr``.
   * - ``tbl_done``
     - 1
     - out
     - Every macro of the committed entry has been written (one cycle).
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1, 1, 8, 8
     - in, in, in, out
     - Scan.
