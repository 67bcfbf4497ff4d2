Sign-off of the slice
=====================

Run ``r13``: the whole sign-off of ``eps_slice`` with ``--record``, on the routed slice of run
``r09``, from commit ``fad2174``. It ended in SIGNOFF PASS, with every check passing or not
applicable. Its summary lines are in ``excerpts/eps_slice_r13.txt`` and its figures in
``signoff.csv``.

The run was the first whole run of the slice since the scan outputs were gated with ``scan_mode``
and since the bench scores beats only once reset has acted (run ``r11``). Gate-level simulation,
power and static drop ran whole for the first time at this level.

================================================ ==============
Figure                                           Run r13
================================================ ==============
Setup WNS, func SS (ps)                          +33.7
Hold WNS, func FF (ps)                           +10.6
Shift setup WNS, SS (ns)                         +4.71
Gate-level runs                                  24 of 24
Power on the sustained workload (mW)             85.3, of which macros 73.5
Static drop, worst rail                          0.60% (4.2 mV), limit 1.0%
DRC markers beyond the stock blocks'             0
Router violations                                0
Synthesized cells                                21,768
Placed cells                                     32,677
Cell area (um2)                                  5,405
Die area (um2)                                   31,316 (goal at most 31,317)
Utilization                                      59.7%
Clock skew / mean arrival, SS (ps)               62.7 / 276.2
Lines / branches covered                         100% / 98.6%
Mutants killed                                   93.3%
================================================ ==============

The power counts each memory at the specification's figure (4 mW per 256x128 and 1.5 mW per
256x32), which the memories' typical-only views do not give, so power and drop are estimates.
