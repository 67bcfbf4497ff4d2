First placement of both levels
==============================

Run ``r02``: floorplan, macro and pin placement, power grid, scan flop swap, global placement, repair and detailed placement of both levels at full size, with the specification's clocks, 5% OCV and 30 ps of setup uncertainty at SS, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eps_slice``
     - ``daroca_eps``
   * - Core outline (um)
     - 126.14 x 241.92
     - 696 x 348
   * - Utilization at floorplan, placed
     - 56.5%, 57.2%
     - 57%
   * - Placed cells
     - 24,364
     - 29,340
   * - Cell area (um2)
     - 4,650
     - 4,038
   * - Worst setup slack, total negative slack
     - +64.8 ps, 0
     - +88.9 ps, 0
   * - Decode path, arrival at the control macros' pins
     - 593 ps (budget 792)
     - none
   * - SLVT share of cells
     - 4.1%
     - 15.6%
   * - Global-route probe, edges over adjusted capacity
     - 32
     - 1,195

The slice's width follows from its measured cell area at 56% utilization, with the 241.92 um height of the plan, so the slice is 126 um wide where the plan assumed 160, and the top keeps its 696 um width with wider ends. The decode path meets its budget with about 200 ps to spare, because the end conditions are computed in stages 2 and 3 and the decode stage only chooses the next address and drives the control macros.

At the top the register port's flip-flops were first placed near x = 460 um, far from their west-edge pins. Pinning them to the west end, as the plan places them, put the crossing paths to the next-hop table at the east end out of a one-cycle bound by 295 ps, so the crossings are bounded at two core cycles, which the commit engine's timing allows (constraints document, section "Exceptions"). The same pinning raised the congestion probe from 376 to 1,195 edges, all in horizontal layers under the slices between x = 200 and 450 um, with M5 and M7 nearly idle. The probe's edges all had free tracks, so routing was started from this placement.

Not checked at this stage: hold, the clock trees, scan chains (swapped but not stitched), routing, IR drop and design rules.
