r38: closing the layout at 0.869 ns
====================================

Development builds of release 1.3, each a full build of both levels and the ECO revision from the
branch's commit of the time, read by sign-off's timing checks of the 1.15 GHz configurations
(``--only timing``), the path groups and flat timing. The flow closes at 0.869 ns from the first build
on, since the constraints take that period where no configuration names one.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Slice setup / hold (ps)
     - Top setup / hold (ps)
     - What failed
   * - 1
     - flow at 0.869 ns; slice budgets from release 1.2's flat timing (first cut); slices aimed 22 ps ahead of the top's registers
     - +10.3 / -18.8
     - -12.4 / +11.3
     - slice: hold at ``rst_n`` and, in shift, at the table inputs, whose minimum delay was still 0 there; top: ``u_slice3/rst_n``; flat: ``hdr_data`` at -64 ps behind five hold buffers from the global route's repair
   * - 2
     - budgets measured on build 1, shift mode's minimum delays from them; the global route's repair leaves hold under 30 ps to the round after routing
     - +23.1 / +5.9
     - -25.4 / +7.5
     - top: result beats of ``u_slice3`` into ``u_rob1``, ``hdr_ready`` -21.5
   * - 3
     - header gates clocked 40 to 73 ps later; reorder write clocks delayed by write slack
     - as 2
     - +0.9 / +13.7
     - top: ``port_skew``, the header registers 60.7 ps after the mean (limit 43.45 ps)
   * - 4
     - header gates 28 to 38 ps later (one BUFx12f, limit 35 ps)
     - as 2
     - -6.8 / +13.6
     - top: ``u_slice3/rst_n``, where the slice's view gave a setup arc of 252 ps through the reset bypass, a path that the slice's flow never timed
   * - 6
     - slice: ``scan_mode`` free after the tree, with no setup from it
     - +22.0 / +7.4
     - -25.1 / +11.5
     - top: ``hdr_ready`` to ``g_header[11]``'s gate
   * - 7
     - the router's repair closes every end within reach, at high effort, with more area per ps at the top
     - +22.7 / +15.4
     - +44.6 / +11.8
     - flat: hold at the descriptor and scan inputs, -21.6 ps
   * - 8
     - a hold round at FF on the top's input-port paths (margin 40 ps)
     - as 7
     - +14.1 / +12.2
     - flat of the ECO revision: ``hdr_data[265]`` at -11.5 ps
   * - 9
     - budgets widened to the envelope of builds 1 and 8
     - +23.3 / +7.1
     - not read
     - slice: ``port_buffers``, the repair had taken the buffer out of ``tbl_commit``
   * - 10
     - the repair keeps a buffer at every port; flat timing passes on paths between registers
     - +21.6 / +13.8
     - +14.5 / +12.1
     - none; flat +35.8 / +12.1 ps between registers

Build 5 was read by a checkout that changed the worktree under the running build and was thrown away.
The ECO slice passed at 0.869 ns from build 3 on (+22.9 / +5.9 ps; build 8: +20.5 / +15.4 ps), once the
revision took a spare flip-flop on any leaf under its bank's clock gate: the tree at 0.869 ns splits a
bank's gated net, and the revision had stopped at "spare_bank3_000 is not on the clock net of bank 3's
control register" in builds 1 and 2. Its trial on build 2's global route read the stage 2 path at
+9.8 ps.

The global route's repair had stopped early at every stage of builds 1 to 6 (it reported that the
worst path looked out of reach and took fewer steps), and the paths behind the worst were left as
they were. With the repair going on to every end within reach, the top passed at 0.869 ns
with +44.6 ps in build 7, and the noise of about 20 ps between builds, which had moved ``hdr_ready``
and the result beats in and out of failing, stayed above zero.

Flat timing's mean clock arrival falls among the slices' registers, so its reference register for the
top's ports lies inside a slice. With it, flat timing read the top's input ports up to 30 ps shorter in
hold and the header outputs up to 62 ps shorter in setup than the top's sign-off, which times port
paths against the mean arrival as a figure (``hdr_data[229]``: -1.8 ps against +60.7 ps on the same
wires in build 10, with the same reference register as sign-off's). The hold round of build 8 pads the
input ports regardless, and from build 10 flat timing passes on the paths between registers, which
cross the hierarchy, and reports the ports.

The top's deeper tree of release 1.2 was traced by building release 1.1 and release 1.2 again and
running the tree stage of release 1.2 with its 35 spare flip-flops held off the tree: the tree stage's
latency came out at 332 to 690 ps (release 1.1), 395 to 749 ps (release 1.2) and 327 to 670 ps
(release 1.2 without the spares on the tree). A build of this release with the spares held off the
tree and hung on the nearest leaf afterwards ("exp9", from build 8) put the top's registers 44 ps
earlier at sign-off, but the header registers then stood 45.8 ps after the mean and ``hdr_ready``
missed by 31.8 ps, since the offsets are set for the tree as built. The spares stay on the tree.

What was not read: shift mode at 0.869 ns (its clocks do not change), the 1.05 GHz configurations
(read in the release run), and DRC, LVS and drop in any of these builds.
