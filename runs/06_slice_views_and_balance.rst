Slice views with wires, and the top's tree balance
==================================================

Run ``r06``: the slice's three timing views written again from the routed slice, the top rebuilt on
them, and flat timing of the top with the four slices' netlists and extracted wires.

The first flat timing, on the top built with the earlier views, failed at ports alone::

    flat func  SS   setup_wns_ps    -16.9 setup_tns_ps      -26.7 hold_wns_ps     17.4
    u_output.g_header[3].u_data.u_gate.u_icg/ENA   -16.9 (VIOLATED)
    hdr_data[202] (output)                          -9.0 (VIOLATED)   (func, FF, hold)

The slice's registers were clocked 80 ps after the top's on average (613 against 533 ps at SS), and
port budgets count from the mean arrival over all registers, which the slices' 36,880 registers set.
The tree builder balances a block's pin by the insertion delay in its view, and the views gave 202 ps
at SS where the slice's tree takes about 290. The views had been written after an extraction that the
timer never saw, because the router keeps extracted wires to itself until they are written to SPEF
and read back::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this
    extraction; -for_timing brings it at once.

The view script now writes the SPEF of each corner and reads it back before the model is written.
The late insertion delay at SS went from 202 to 302 ps, the top's tree was built again on it, and
the two levels' registers now meet within 2 ps of each other.

====================================== ============== ==============
Figure                                 Old views      New views
====================================== ============== ==============
Slice insertion in the view, SS (ps)   202 to 276     302 to 352
Mean top register arrival, SS (ps)     533            577
Mean slice register arrival, SS (ps)   613            575
Flat setup WNS, func SS (ps)           -16.9          +60.6
Flat setup TNS, func SS (ps)           -26.7          0
Flat hold WNS, func FF (ps)            -9.0           +7.2
Flat hold WNS, func SS (ps)            +17.4          +34.5
Top setup after routing (ps)           not extracted  +62.8
====================================== ============== ==============

The arcs of the earlier views were also too fast by the same wires. The top's own sign-off, which
times the slices by their views, had passed on them, so it is run again on the new views.
