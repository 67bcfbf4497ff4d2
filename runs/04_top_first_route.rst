First route of the top
======================

Run ``r04``: the top from floorplan to GDS on the slice's views from its routed layout, with sixteen
``clk`` chains through the slices and one ``reg_clk`` chain, the clock tree balanced to the slices'
insertion delay and the memory clock pins on the register tree.

After the tree the worst path ran from ``hdr_ready`` into the enables of the header clock gates of the
output stage::

    [INFO LPN-0116] The worst path runs from hdr_ready to
    u_output.g_header\[0\].u_data.u_gate.u_icg/ENA, with slack -64.670.

The repair on the global route then added buffers on 9,515 nets and made the setup much worse::

    [INFO RSZ-9972] Found 8245 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 10029 buffers in 9515 nets.
    [INFO LPN-0116] The worst path runs from u_slice0/clk to u_reorder.u_rob6.u_macro/wdata_in[42],
    with slack -137.504.

The router's repair treats every net into or over a hardened block as a victim of crosstalk and
sharpens its edges. No sign-off limit asks for that. The buffers crowded the strip (26,458 tracks of
overflow in the incremental route before it recovered) and lengthened the result paths from the
slices to the reorder buffer. The tools' global-route hook now turns that repair off. The same
global route then added 9 buffers, and its repair met setup, including the ``hdr_ready`` path.

=========================================== ============= ================
Figure at global route                      Run r04       Cures turned off
=========================================== ============= ================
Buffers from repair_design                  10,029        9
Setup WNS (ps)                              -137.5        +30.5
Setup TNS (ps)                              -28,369.6     0
Failing setup ends                          468           0
Hold WNS (ps, margin 15)                    +15.0         +15.0
Router violations                           0             0
=========================================== ============= ================

The ``hdr_ready`` path stays the top's closest to the period: the clock gates sit at the root of
their branches, so they see the edge before the mean of the registers, and the pin reaches all
eight header groups along the strip.
