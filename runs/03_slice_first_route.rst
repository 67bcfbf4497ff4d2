First route of the slice
========================

Run ``r03``: the slice from floorplan to GDS with the scan chains stitched after the first global
placement, the clock tree, hold repair at SS and FF, global and detailed routing and filler cells.
The memories' clock pins were taken off before the tree and joined to the nearest register leaf net
after it.

The router left four violations that it could not close::

    violation type: Metal Spacing
        srcs: net:_09221_ inst:u_bank0.u_data_lo.u_macro
        bbox = (9.4160, 116.9760) - (9.5000, 117.0240) on Layer M4
    [WARNING DRT-9910] 4 violations are left after 10 rounds; this layout does not close.

All four sit at the same place in each bank: the net is ``rd_out[0]`` of the control macro, whose pin
lies on the macro's lower edge, 60 nm above the top of the data-low macro that it abutted. Its M4
wire cannot keep its spacing to the data-low macro's obstruction. The macros of a column now stand
0.48 um apart.

Hold repair needed 6,048 buffers after the tree and stopped at its buffer limit (RSZ-0508), with
4,757 ends failing at first and the worst at the data macros' ``wd_in`` pins (-121 ps). A memory
clock pin hung directly on a leaf net of 31 registers saw a slew of 97 ps and arrived late, which
every path into the memory then had to make up. Each memory clock pin now gets a buffer of its own,
a copy of the nearest leaf driver fed from that driver's input net, so that it is clocked with the
registers around it.

========================================== ============== ===============
Figure                                     Run r03        After the fixes
========================================== ============== ===============
Router violations                          4              0
Hold buffers after the tree                6,048 (limit)  4,216
Hold buffers at global route               not counted    2,284
Setup WNS after the tree (ps)              +7.0           +27.1
Hold WNS after the tree (ps, margin 15)    +8.4           +15.0
Global route overflow (tracks)             0              0
========================================== ============== ===============

The global route stays within the real capacity of every edge. It exceeds the adjusted capacity by
about 90 tracks on as many edges, all in the crossbar, which the detailed router absorbed.
