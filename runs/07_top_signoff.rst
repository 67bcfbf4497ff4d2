Sign-off of the routed top
==========================

Run ``r07``: the whole sign-off of the top, on the slice's views written with extracted wires (run ``r06``), with the top's tree balanced to them. Its figures are recorded in ``signoff.csv``.

Timing passed in both modes at every corner: setup +66.4 ps (func, SS), hold +12.0 ps (func, FF), shift setup +3.47 ns. Placement, macros, grid, routing (0 router violations), LVS, crossings, clocks, electrical, sdc, constrained and exceptions passed. The run failed these::

    rule/M7.W.2 fail 582 of 'Max. horizontal width of M7 : 640nm' at (456.68, 98.79) in daroca_eps ...
    rule/V6.S.1-2-3 fail 8246 of 'Min. spacing between V6 : 45nm' at (456.52, 98.83) in daroca_eps ...
    macros fail 16 of 3060 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    eps_slice fail build/signoff/eps_slice/report.json says FAIL

The DRC markers sit at the power grid's M7 straps over the strip and in its M6 to M7 via arrays, where the straps are wider than M7 allows horizontally and the vias stand closer than 45 nm. The grid's M7 straps and cut pitch are being changed, and the markers stay open in the pending list until a run shows them gone.

The 16 macro inputs are the slices' even scan inputs, which the stitching feeds from the top's own flip-flops where the RTL wires them to the ``scan_in`` ports. They carry no functional data, and the configuration's ``[[inserted]]`` entry now holds them at 0; an equivalence run with it passed. The project's own proof of the routed netlist, with those pins given back their RTL nets, passes too.

The function checks, power and drop could not run, because the design description named no bench when the run started. The bench has since passed at this configuration (run ``r10``). The run also showed that the bench, which holds ``scan_out`` low, fails on the stitched netlists, where the chains drove ``scan_out`` from their last flip-flop; every chain now ends in an AND with ``scan_mode``.

================================= ============
Figure                            Run r07
================================= ============
Setup WNS, func SS (ps)           +66.4
Hold WNS, func FF (ps)            +12.0
Router violations                 0
DRC markers                       8,828
Placed cells                      34,067
Cell area (um2)                   4,327
Utilization                       57.0%
Wire length (um)                  787,354
================================= ============

Not run: gate-level simulation, power and IR drop. The channels between slices were 12.096 um, 0.096 um over the specification's 12 um, from rounding each slice's place to the 0.432 um step; the pitch is now rounded instead (run ``r10``).
