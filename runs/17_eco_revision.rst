The ECO revision
================

Run ``r17``: the ECO revision of the conditional entry, made by ``flow/eps_slice/eco_revision.tcl``
on the routed, closed base slice of run ``r13``, and the whole sign-off of the revised slice
(``signoff/eps_slice_eco.toml``) with ``--record``, from commit ``54fdbd8``. It ended in SIGNOFF
PASS. Its summary lines are in ``excerpts/eps_slice_eco_r17.txt``.

The patched RTL adds 20 flip-flops, bits 24:20 of each bank's control register, and forces the
entry's length to zero where stage 2 selects the control word, when the flag and the mask bit of
the packet's payload type are set. Synthesis of the patched slice gave 16 more cells than the base
(21,784 against 21,768). The script on the routed database did not copy synthesized gates. It adds
the 20 flip-flops, each on the gated clock net of its bank's existing control bits, and 54 gates:
for each length bit it follows ``r2_control[k]/D`` back to the end of the word select and puts an
AO21 there, and it stops with an error if the netlist does not have that structure. The new gates
use SLVT cells, and each select and payload-type register feeds one new inverter, because the
payload type is held about 150 um from stage 2 and a first version missed by 434 ps. Only the new
cells were legalized, with every other cell locked, and only the touched nets were routed again.
The new flip-flops join scan chains 2 and 3 next to their banks' control bits.

================================================ ============== ==============
Figure                                           Base, r13      ECO, r17
================================================ ============== ==============
Cells added / moved / resized / removed          none           74 / 0 / 0 / 0
Nets routed again                                none           168
Setup WNS, func SS (ps)                          +33.7          +31.8
Hold WNS, func FF (ps)                           +10.6          +10.6
Power on the sustained workload (mW)             85.3           85.3
Static drop, worst rail                          0.60%          0.60%
DRC markers beyond the stock blocks'             0              0
Scan chains (flip-flops)                         1,152 to 1,153 1,152 to 1,163
Throughput, bench ``workload``                   4.00           4.00
Mutants killed                                   93.3%          93.3%
================================================ ============== ==============

The frozen check against the base's DEF passed for the ports, the clock tree, the placement of
every base cell, the pins, the pin order and the outline. The revised netlist is proved equal to
the patched RTL by the equivalence checker (``make eco-equivalence``), which reports the base
slice's netlist as different, and by sign-off's equiv and rtl checks with the resynthesized patched
RTL as ``files.synth``. The ECO bench passes cycle by cycle on the patched RTL, and five of its runs
fail on the base RTL in their ECO parts.

The ECO top keeps the base top's layout and netlist and takes the revised slice's views and GDS.
Its first whole run (``r18``) failed LVS and was stopped; its second (``r20``), on the top of run
``r19``, passed every check that finished, frozen (no cell added, removed or resized against the
base netlist), timing, power (479 mW), static drop (1.73% and 1.76%), gate-level simulation from
all four starts, the ECO bench, coverage, mutants and routing, and failed LVS at the GDS merge as
the base top of run ``r19`` did (see run ``r15``'s record and the pending list). Its DRC had not
finished when the session's time ran out. Its summary lines are in
``excerpts/daroca_eps_eco_r20.txt``.
