The top's power grid against the deck
=====================================

Run ``r09``: the top rebuilt with M7 straps in its power grid, checked by the whole sign-off run
that followed, by the deck's upper-metal and via rules on the whole die, and by partial sign-off runs
of both levels after the last fixes.

The top's first whole run failed the deck at the grid (run ``r07``)::

    rule/M7.W.2 fail 582 of 'Max. horizontal width of M7 : 640nm' at (456.68, 98.79)
    rule/V6.S.1-2-3 fail 8246 of 'Min. spacing between V6 : 45nm' at (456.52, 98.83)

The grid joined the M6 straps, and the slices' M6 pins, to the M9 straps by stacked vias, whose M7
pad took the width of the M9 strap (1.58 um against the 0.64 um that horizontal M7 may have), and
whose V6 arrays broke the cut spacing. M7 now has straps of its own, 0.544 um wide and under each
M9 strap, and the grid joins M6 to M7, M7 to M8 and M8 to M9 in steps, the slices' pins to M7. On the
last build the deck's V6, V7, V8 and M7 to M9 rules, run on the whole die, leave only the via-array
markers that stock blocks carry too (147 of V7.M8.AUX.2 and 28 of V6.M7.AUX.2). The straps' offset
moved from 2.0 to 1.976 um on the way, for an off-grid marker that came from a part of the deck that
sign-off leaves out.

The second whole run, on the build with the straps off the grid, also showed these::

    fail setup/func/SS: -0.000312 ns (at least 0), hdr_ready to u_output.g_header[3].u_data.u_gate.u_icg/ENA
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
    fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.scan_out[6] (asynchronous) to u_slice0.scan_in[7] (clk), ...

The router's own extraction had read that path at +6.8 ps, so the repair round on the routed design
now runs below 10 ps of setup slack and aims at 10 ps. The scan outputs, which now pass an AND with
``scan_mode`` to stay low in function, get a buffer between the gate and the port. On the build of run ``r07``
the gated slice outputs had no clock in the slices' views, so each slice's even chain, which joins
its odd chain through the top, read as a crossing from an unclocked pin. With the buffer behind the
gate the last build's crossings are all listed.

=========================================== ============= ============= =============
Figure                                      Run r07       Second whole  Last build
=========================================== ============= ============= =============
Grid DRC markers beyond stock (M7, V6)      8,828         not finished  0 (own run)
Router violations                           0             0             0
Setup WNS, func SS, sign-off (ps)           +66.4         -0.3          -3.6, also after the round
Hold WNS, func FF, sign-off (ps)            +12.0         passed        +12.8
Routed setup, router's extraction (ps)      +62.8         +6.8          +10.4, +23.2 after the round
Flat setup WNS, func SS (ps)                +60.6         not run       -40.0 (desc_ready)
Flat hold WNS, func FF (ps)                 +7.2          not run       +5.6
SLVT share of standard cells                not counted   15.6%         21.3%
=========================================== ============= ============= =============

The second whole run was stopped in its DRC, 68 of 490 windows in, once its build had been replaced;
its other checks are quoted above. No whole run of either level has been made on the last build.
The slice's last build passed slack, electrical, parasitics, clocks, crossings and placement in a
partial run (setup +33.7 ps, hold +10.6 ps, 32,677 cells, 5,405 um2, 59.7%). The top's last build
before the repair round passed electrical, parasitics, grid, placement and equivalence, held hold by
12.8 ps, and missed setup by 3.6 ps at ``hdr_ready`` into the enable of ``u_output.g_header[0]``'s
clock gate (39,975 cells, 4,806 um2, 57.2%, clock skew 46 ps). The repair round, aimed at 20 ps, took
the router's reading of the worst path from +10.4 to +23.2 ps, but sign-off read the same -3.6 ps
after it: the path from ``hdr_ready`` crosses the strip to the clock gates at its west end, whose
clock comes early, and the two extractions disagree on it by about 25 ps.
In flat timing the last build's top registers stand 29 ps after the slices' on average, so
``desc_ready``, a port path, misses there while the top's own run passes it.
