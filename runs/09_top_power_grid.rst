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
M9 strap, and the grid joins M6 to M7, M7 to M8 and M8 to M9 in steps, the slices' pins to M7. The
deck's M7 rules also want every M7 edge on a 32 nm grid (reported under the name M5.AUX.1): the
straps' first build put their edges 8 nm off it, 33,384 markers, and their offset is now 2.008 um.
On the last build the deck's V6, V7, V8 and M7 to M9 rules leave only the via-array markers that stock
blocks carry too (V6.M7.AUX.2, V7.M8.AUX.2).

The second whole run, on the build with the straps off the grid, also showed these::

    fail setup/func/SS: -0.000312 ns (at least 0), hdr_ready to u_output.g_header[3].u_data.u_gate.u_icg/ENA
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
    fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.scan_out[6] (asynchronous) to u_slice0.scan_in[7] (clk), ...

The router's own extraction had read that path at +6.8 ps, so the repair round on the routed design
now runs below 10 ps of setup slack and aims at 10 ps. The scan outputs, which now pass an AND with
``scan_mode`` to stay low in function, get a buffer between the gate and the port. The gate also
leaves the slices' scan outputs without a clock in their views, so each slice's even chain, which
joins its odd chain through the top, reads as a crossing from an unclocked pin: it is listed, with
that reason, as scheme ``other``.
