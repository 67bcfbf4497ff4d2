Sign-off of the top, and its power grid against the drop
========================================================

Run ``r15``: the whole sign-off of ``daroca_eps`` with ``--record``, on the top of run ``r14`` and
the slice of run ``r13``, from commit ``5683ed3``. Run ``r16``: the top rebuilt with a denser upper
grid, with a partial run of power and drop and then a second whole run.

Every check of run ``r15`` that finished passed but one: timing in both modes, the bench, coverage,
mutants, gate-level simulation from all four starts, power, crossings, equivalence, LVS and routing.
Its summary lines are in ``excerpts/daroca_eps_r15.txt``. Static drop failed::

    fail drop/VDD: 4.6813 % (at most 2), 32.8 mV at u_slice3 (557.928, 223.377)
    fail drop/VSS: 4.6089 % (at most 2), 32.3 mV at u_slice3 (557.928, 222.993)

The run was stopped in its DRC, 130 of 490 windows in, once the grid had been changed, so it
recorded no figures.

The drop analysis carried 478 mW: 85.3 mW for each slice, from the slice's own run, and the top's
own cells and memories. To find the layer that set the drop, sign-off's own drop script was run
again on the same database with one group of layers at a near-zero resistance each time:

=============================== ==============
Layers made near-ideal          Worst drop
=============================== ==============
none                            4.68%
V4 to V8                        4.50%
V6                              4.64%
M8 and M9                       3.55%
M7                              3.05%
M5 and M6                       1.21%
=============================== ==============

The current ran along the thin M6 straps of the strip (0.288 um) and the slices' own M6 supply
pins between M7 straps that stood 21.6 um apart, while the vias and the bump points set little of
it. The M7 straps, which the deck limits to 0.64 um, now stand every 5.44 um, on the deck's 32 nm
grid, where they stood every 21.6 um, and the M8 and M9 straps every 10.8 um where they stood every
21.6 um, so that every bump point still lands on its strap. The top's supply pins are its M9 straps.
