Integration notes
=================

daroca-eps is delivered as one hardened block, ``daroca_eps``, with its four ``eps_slice`` partitions inside. This page lists what the chip needs to know to place, connect, clock, reset and load it. The port behaviour is in the interface document, and the physical plan in the specification.

Placement and pins
------------------

The block is a 696 x 348 um rectangle. Its neighbours in the pipeline, the header editor and the packet modifier, both sit to the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
   * - south
     - ``hdr_data`` bytes 0 to 63 (byte j is ``hdr_data[8j+7:8j]``), then the header sideband (``hdr_valid``, ``hdr_ready``, ``hdr_sop``, ``hdr_eop``, ``hdr_len``, ``hdr_error``, ``hdr_tc``, ``hdr_payload_type``), then the descriptor (``desc_*``)
   * - west
     - the register port (``reg_*``)
   * - north
     - ``clk`` at the middle, ``rst_n``
   * - east
     - ``scan_*``

Signals use M1 to M7 inside the block. M8 and M9 carry only power, and the block's straps on them are fed from the bump grid above it.

Clocks and timing budgets
-------------------------

``clk`` runs at 1.05 GHz and ``reg_clk`` at 250 MHz, asynchronous to each other. The block assumes the budgets below outside its pins, counted from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``desc_*`` in, ``desc_ready`` out
     - 380 ps
   * - ``hdr_*`` out, ``hdr_ready`` in
     - 430 ps
   * - ``reg_*``
     - 2.0 ns on ``reg_clk``
   * - every port in scan shift
     - 4.0 ns at 100 MHz

Resets
------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously and released at any time. A core reset drops every packet in flight and can cut a two-beat header after its first beat, so the header editor and the packet modifier must be reset with ``rst_n``. Table contents survive both resets, so the tables need loading only after power-up.

Loading the tables
------------------

A push entry is loaded by writing the staging registers ``ENTRY_DATA0`` to ``ENTRY_DATA7`` and ``ENTRY_CTRL`` and then writing ``COMMIT`` with the index and table bit 0. A next-hop entry is loaded through ``NEXTHOP_LO``, ``NEXTHOP_HI`` and ``COMMIT`` with table bit 1. Staging words keep their values, so consecutive entries need only the words that change. A commit is acknowledged once every copy holds the entry, and traffic may run throughout. The contents of a table after power-up are unknown: load every entry that a list or a descriptor can reach before sending traffic that uses it.

Scan
----

The block has 17 scan chains. Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``reg_clk``. ``scan_mode`` must be high through a whole scan test and low in functional operation, and ``scan_en`` selects shift. Shift runs at 100 MHz.

Power
-----

The static IR-drop budget of 3% per rail is shared as 2.0% at the top and 1.0% inside each slice. The top's grid assumes bumps over the block on both rails.
