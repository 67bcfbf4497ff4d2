Sign-off of the routed slice
============================

Run ``r05``: the whole sign-off of the slice after its first clean route, then a second layout and
a second sign-off with the fixes below. Every layout and timing check passed in the second run. The
checks of function, power and drop could not start, because the slice has no bench yet.

The first run failed three layout checks::

    fail SS: 32 of 32517 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/SS: -0.05818 ns (at least 0), scan_en to in_entropy[16]$_DFF_P_/SE

The 32 nets were all nets of the cells that the scan stitching had added, whose names
(``scan_in[0]_buffer``) held brackets. The netlist that sign-off writes escapes them, so the extracted
wires no longer matched the pins. New cells and nets are now named with letters, digits and
underscores alone.

``scan_en`` is held at 0 in the mode ``func``, which is the only mode the layout was timed in. The
repairs therefore left its net without a buffer at the port and never saw hold into the scan enables,
which the mode ``shift`` times. From the clock tree on, the layout now leaves ``scan_en`` free and
times only its hold, so that its net is buffered and hold into the enables is repaired with the rest.

Hold at FF had been met by 1.9 ps at a scan input and by 8.7 ps at the data macros' ``wd_in`` pins.
The layout's hold margin went from 15 to 20 ps, because flat timing reads hold inside a block a few
picoseconds worse. A margin of 25 ps was tried first and needed over 12,000 hold buffers.

================================ =================== ===================
Figure                           First run           Second run
================================ =================== ===================
Setup slack, worst (ps)          +17.8 (func, SS)    +19.0 (func, SS)
Hold slack, worst (ps)           -58.2 (shift, SS)   +6.7 (func, FF)
Failing layout checks            3                   0
Router violations                0                   0
DRC (65 of 325 windows)          0                   0
LVS                              pass                pass
Cell area (um2)                  5,305               5,462
Utilization                      not recorded        59.8%
Clock skew, latency (ps)         not recorded        50, 280 (SS)
================================ =================== ===================

Not checked: bench, gate-level simulation, coverage, mutants, power and drop, because the slice's
design description names no bench, and the design check's list of macros, which is empty there.
