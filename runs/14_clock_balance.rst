The top's tree against the slices' registers
============================================

Run ``r14``: the top rebuilt from its tree stage with delay buffers at the slice clock pins, twice,
on the slice of run ``r13`` and with flat timing on sign-off's extraction of both levels.

On the top of run ``r12`` the top's registers stood after the slices' in flat timing, and flat hold
missed at FF on a scan input that feeds one of the top's flip-flops directly::

    arrival top 631.0 (4467) slice 598.3 (36928)          mean at SS, ps (registers counted)
    u_output.g_queue[1].g_group[3].u_data.q[45]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  398.3  389.3   -9.0 (VIOLATED)

The tree builder balances the top's registers to the latest register of each slice, as the slice's
timing model states its insertion delay (322 to 387 ps at SS), while the slice's registers arrive
269 ps after its pin on average, and port budgets count from the mean over all registers of both
levels. The slice's view stage now writes that mean, and the top's tree stage delays each slice's
clock pin by buffers until the slice's mean meets the mean of the top's registers, by the
placement's estimate of the clock wires.

The first try used BUFx2 cells. Their slow edge lengthened the slices' own insertion, which grows
with the edge at the pin, so the slices came out 36 ps late. With BUFx6f cells the edge stays as
sharp as before. The estimate still read the slice pins about 20 ps earlier than the extracted wires
do, so the slices now stand 21 ps after the top's registers, where they stood 33 ps before them.

================================================ ============== ============== ==============
Figure                                           Run r12        BUFx2          BUFx6f
================================================ ============== ============== ==============
Mean register arrival, top / slices, SS (ps)     631.0 / 598.3  634.0 / 669.7  629.0 / 650.2
Delay buffers at the slice pins                  0              4              9
Flat setup WNS, func SS (ps)                     +54.8          +51.8          +49.6
Flat hold WNS, func FF (ps)                      -9.0           +11.2          +11.2
Top setup / hold on sign-off's extraction (ps)   +54.1 / +11.4  +40.4 / +13.1  +38.8 / +12.0
================================================ ============== ============== ==============

Flat timing passes in both modes at SS and FF. The 21 ps left between the two levels' means is a
weakness of the estimate that the balance uses, and is listed as such.
