Header output gates, reset bypasses and the repair round on sign-off's wires
============================================================================

Run ``r12``: the top rebuilt from synthesis with two RTL changes and a new stage after detailed
routing, on the slice of run ``r09``.

Sign-off's setup report of run ``r09``'s top missed by 3.6 ps into the enable of the westmost clock
gate of the header output register::

    Startpoint: hdr_ready (input port clocked by clk)
    Endpoint: u_output.g_header[0].u_data.u_gate.u_icg (rising clock gating-check end-point clocked by clk)
                      0.4300    1.1103   input external delay
                      0.0023    1.3817 v u_output.g_header[0].u_data.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                      0.0033    1.4449 ^ u_output.g_header[0].u_data.u_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                                       -0.0036   slack (VIOLATED)

The input delay counts from the mean register arrival, 680 ps after the edge, while the gate's own
clock arrived at 493 ps. Each of the four gates drove 128 registers over about 137 um of the strip,
and the tree below each gate took 187 ps of the cycle from the enable path, which then had to cross
about 550 um from the ``hdr_ready`` pin. Each gate now drives four bytes (16 gates of 32 registers),
so its clock comes little ahead of its registers'.

The same rebuild replaced the test-mode reset bypasses by ``eps_test_mux``, an AO22 and an inverter
kept through synthesis, because synthesis had built the bypass into the slices' reset pins as an
OA222 with a consensus term that left ``rst_n`` a path to them with ``scan_mode`` held at 0. The
shift constraints now time chain 16, which shifts on ``reg_clk``, against ``reg_clk``. The top's
crossings check passed with the reset entry for the function mode and one entry for the shift mode,
and without the entry that had covered ``scan_out[16]``.

The router's own extraction had read the worst path 25 ps better than sign-off, so its repair round
on the routed design did not reach it. A new stage after detailed routing runs sign-off's extraction
on the routed layout and times the design on it, and repairs only where that reading misses 5 ps of
setup or 3 ps of hold.

================================================ ============== ==============
Figure                                           Run r09        Run r12
================================================ ============== ==============
Setup WNS, func SS, router's extraction (ps)     +10.4          +57.4
Setup WNS, func SS, sign-off's extraction (ps)   -3.6           +54.1
Hold WNS, sign-off's extraction (ps)             +12.8          +11.4
Repair on sign-off's wires                       none           not needed
Crossings                                        2 ``other``    8 of 8 pass
================================================ ============== ==============

The closure stage found nothing to repair at either level on this build. Its repair path was run
once on a copy of the top of run ``r14``, with the margins raised to 50 ps of setup and 15 ps of
hold: it added 1,480 hold buffers, routed 4,322 nets again and ended with no router violation. That
copy was not signed off, and the margins in the flow stay at 5 and 3 ps. Flat timing on this build passed setup (+54.8 ps) and missed hold at FF by
9 ps; run ``r14`` takes that up.
