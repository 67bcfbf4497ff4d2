Spare cells and the metal-only ECO revision
===========================================

Run ``r31``: the builds of both levels with spare cells and of the ECO revision on them, on the
working tree between commits ``d1e27fd`` and the release commit, at ``THREADS=8`` to ``12`` (the
layouts repeat at any count here: the slice's DEF came out identical byte for byte in three rebuilds
from the tree stage), with sign-off runs of every check on both slices and of every check but DRC,
mutants, coverage and the bench on both tops. Each finding below changed the flow before the release
runs (``r32`` and ``r33``).

Spares and the scan chains
--------------------------

The slice's pool is 446 cells (57.5 um2) and the top's 36 clusters, 324 cells (38.8 um2). The slice's
eight chains hold 1,159 or 1,160 flip-flops. Each bank's spare flip-flops came out in a chain that
holds its control bits (bank 0 in chain 3, whose neighbour chain 4 holds some of its bits, bank 1 in
chain 3, banks 2 and 3 in chain 2), which the scan stitch now checks.

Equivalence of the base
-----------------------

With D tied low, sign-off's equivalence check left 14 of the 24 control spares undecided::

    ERROR equiv        5 of 6 items passed, 129 s
            error registers: 14 of 9263 registers' next states are undecided: spare_bank0_000, ...

The 14 are exactly the spares whose QN reaches the scan input of a register of the RTL (through hold
buffers). The ten that feed only other spares were decided, and so were the grid's 34, whose next
state is the constant 0. A gated register that holds its state and has no counterpart in the RTL is
left undecided once its output reaches a compared register, although scan_en is held at 0. Tried on a
copy of the routed DEF with each control spare's D moved to the D net of control bits 14 to 19, the
check passed (6 of 6 in 43 s), since each spare is then a cloned register. The flow now builds the
control spares so.

The stage 2 path
----------------

On the first base (before the copies) the revision's script, with one length gate a bit, routed with
the worst path through the new gates at +44.7 ps on the router's own extraction. The rebuilt base
with the copies placed stage 2 a little differently, and the same script then read:

.. list-table::
   :header-rows: 1

   * - Revision script
     - Router's wires, worst path through the length gates (ps)
     - Sign-off, worst setup of the slice (ps)
   * - one gate a length bit, driving every load of the cut
     - -21.7 (``r1_bank[0]`` to ``r2_fill_byte[15]``)
     - -1.7
   * - loads more than 15 um from the cut on a second gate
     - -6.2
     - not run
   * - and an inverter behind the gate gives its far loads to a spare twin
     - +14.6
     - +11.5 (input ports, as the base); stage 2's worst +24.0

The failing path ran from the word select through the new gate into ``_23563_`` (INVx2), whose load
``_23564_`` stands 44 um away at y = 77 um, then through four gates of the field-insert precompute
to ``r2_fill_byte[15]``. The base left that path about 29 ps, less than the gate and its load cost.
Splitting the far loads onto a second gate took 8 ps off the gate and 12 ps off the inverter, and the
twin took the long wire off the inverter. The revision now takes 11 of the 12 AO21x2 spares and 11
of the 16 INVx2.

The trial on the base's global route (``make eco-trial``) read the stage 2 paths at +46.4 ps on the
placement's wires and -12.2 ps on the global route's (``r2_fill_byte[3]``), against +43.1 ps for the
same endpoint and -9.6 ps worst in the base at that stage, before the route stage's repair. The
routed revision's figures above are the ones that decide.

The top's port buffers
----------------------

The first top with spares failed one item of sign-off's electrical check::

    FAIL  electrical   12 of 13 items passed, 172 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_ready

The repair after the global route had restructured the ``hdr_ready`` path and hung an OAI21 on the
port's own net, beside its buffer. From the tree stage on, the top now holds every net between a port
and its single buffer, once the tree's own repair has run (``HOLD_PORT_NETS``).

Not run here
------------

DRC, mutants, coverage and the bench were not run on these tops; the release run runs them.
