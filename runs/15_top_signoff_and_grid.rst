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

On the grid of run ``r16`` a partial run of power and drop read 2.55% on ``VDD`` and 2.69% on
``VSS``, worst at the reorder memories (17.8 mV at ``u_reorder.u_rob15``) and then at the slices
(13.8 mV at ``u_slice3``). The second whole run, which started on it, was stopped before its DRC.
The same probe on that database gave:

=============================================== ==============
Change to the run-time resistances              Worst drop
=============================================== ==============
none                                            2.55%
M4 and V4 near-ideal                            1.97% (the slices)
M5 and V5 near-ideal                            1.97% (the slices)
M6 near-ideal                                   1.74%
M5 and V4 to V5 halved                          1.98%
the same, and M7 near-ideal                     1.60%, slices 1.41%
the same, and M8 and M9 halved                  1.76%, slices 1.54%
=============================================== ==============

A memory's current ran about 4 um along its 0.096 um M4 supply bars to the nearest M5 strap of the
core grid, which stood every 5.4 um, and the slices' current spread from the bumps through M9, M8
and M7. Run ``r19`` rebuilt the top with M5 straps over every memory every 1.08 um, joined to M4
and M6, core M5 straps 0.216 um wide where they were 0.12 um, and M8 and M9 straps 2.0 um wide,
the deck's largest, where they were 1.6 um, about the same centres so that every bump point stays
on its strap. A partial run read 1.73% on ``VDD`` and 1.76% on ``VSS``, against the limit of 2.0%,
with 478.4 mW.

================================================ ============== ============== ==============
Figure                                           r15            r16            r19
================================================ ============== ============== ==============
M7 straps, per rail                              0.544 / 21.6   0.544 / 5.44   0.544 / 5.44
M8 and M9 straps, per rail (um wide / apart)     1.6 / 21.6     1.6 / 10.8     2.0 / 10.8
Core M5 straps (um wide)                         0.12           0.12           0.216
M5 over the memories (um apart)                  5.4            5.4            1.08
Static drop VDD / VSS                            4.68% / 4.61%  2.55% / 2.69%  1.73% / 1.76%
Setup / hold on sign-off's extraction (ps)       +38.8 / +12.0  +62.3 / +13.9  +25.7 / +11.7
Flat setup SS / hold FF (ps)                     +49.6 / +11.2  +54.8 / +11.2  +28.9 / +11.2
================================================ ============== ============== ==============

Setup on sign-off's extraction fell from +62.3 to +25.7 ps between runs ``r16`` and ``r19``, where
the wider M5 straps took routing tracks and the placement changed; which of the two cost the slack
was not looked into.

Run ``r19``'s whole sign-off, from commit ``518a72b``, passed every check that finished, timing in
both modes, power, equivalence, crossings, the bench, coverage, gate-level simulation and the
grid, and failed LVS::

    fail gds/cells: 1 cells differ between the GDS and the database: eps_slice is not drawn as in its library
    error run: the connections were not traced, since the cells differ

The flow's GDS merge reads the kit's cell libraries and then the slice's GDS, which holds its own
copies of the kit cells and of its via cells, and adds each of them to the cell of the same name
already read. In the top's GDS, 207 of the 218 cells below ``eps_slice`` hold every shape twice,
and ``VIA_VIA45_1_2_58_58``, which the top and the slice draw with different M4 enclosures, holds
both drawings. Run ``r15``, on the earlier grid with the same merge, passed this check, and why it
did is not known. The run was stopped in its DRC, 8 of 490 windows in, when the session's time ran
out; a first start of it had been stopped by the machine's memory limit. Its summary lines are in
``excerpts/daroca_eps_r19.txt``.

Run ``r22``: the top's GDS is now streamed with the slice's cell empty, and
``scripts/gds_merge_block.py`` renames the top's 7 cells that share a name with the slice's own
cells, takes each kit cell once and reads the slice's GDS in. The slice's cell in each revision's
top then holds the same 218 cells as the slice's own GDS, with the same count and extent of shapes
on each layer of each. Partial runs of LVS passed on both revisions' tops (7 of 7 items each). No
whole run with the final GDS and grid has finished its DRC.

A DRC-only run on the final top was started in the last minutes of the session and stopped with
it, after about 40 of its 490 windows. Those windows held markers of V7.M8.AUX.2 and V6.M7.AUX.2,
which run ``r09``'s record counts among the via-array markers that stock blocks carry too, and
4 of M3.W.1 and 1 of GATE.ACTIVE.S.4, which the slice's own run did not show. Whether sign-off
counts these last two as the stock blocks' was not established, so the top's DRC stays open.

Run ``r24``'s record settles these markers: the M3.W.1 markers lie in the margins of the windows that the deck is given, GATE.ACTIVE.S.4 is one of the stock rules, and the whole run counted no marker beyond the stock rules.
