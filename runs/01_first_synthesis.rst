First synthesis and the window size
===================================

Run ``r01``: synthesis of both levels from the full RTL at a 128-byte window, at SS with the LVT, RVT and SLVT libraries and the memories' Liberty, registers kept one to one with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2, macros aside)
     - Planned cells
   * - ``eps_slice``
     - 21,780
     - 9,220
     - 51
     - about 3,770
     - 62,000
   * - ``daroca_eps`` (own logic)
     - 12,117
     - 4,447
     - 101
     - about 2,070
     - 20,000

The slice comes out at about a third of the planned count. Its registers are the four 1,024-bit context stages of the barrel, two completion-queue windows, the per-bank data registers and the result register, as the specification counts them, and the crossbar is a seven-step byte shifter. By the sizing rule the window stays at 128 bytes, because only a count above 62,000 lowers it, and the planned size is corrected to the measured count. Four slices and the top come to about 100,000 synthesized cells against the 270,000 of the requirements' estimate, and the slice's outline is set from this area (see the placement record).

The synthesis tool's own estimate met 952 ps at both levels. Its worst slice paths ran from the stage 2 registers that select the field-insert bytes through the shifter into the stage 3 window, and its worst top path from the head slot pointer through the 64:1 sideband mux.
