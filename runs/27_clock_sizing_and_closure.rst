Tree buffers, and the closure stage against sign-off
====================================================

Run ``r27``: the top of run ``r26`` rebuilt from the clock tree on, with the tree buffers that drive
with a slow edge sized up, then partial sign-off runs (clocks and slack; power and drop) and a
whole run of the slice, in a scratch worktree of commit ``564bcb2`` at 8 threads. Its DEFs are the
same files, byte for byte, as those that the release run ``r28`` rebuilt from a clean checkout.

Port registers and the tree
---------------------------

Run ``r26``'s trial sign-off failed ``port_skew/func/SS/clk``: 70 descriptor-buffer registers and
32 of the dispatcher's lookup registers stood up to 61.7 ps after the mean clock arrival, where a
port register may stand 47.6 ps (5% of the period) from it. They hang on one branch in the east end,
where the tree builder had put a BUFx3 over nine leaf buffers; on the tree stage's estimate its
output slew was 172 ps, against about 50 ps at the other buffers, and the branch stood 128 ps after
the mean there. After the tree is built, the top's clock-balance step now sizes every tree buffer
whose slew exceeds 80 ps at SS to a BUFx12f, leaving the memories' own clock buffers, on which no
port register hangs. This build sized that one buffer (175.4 ps), and sign-off's ``clocks`` check
then passed all 16 items, port skew among them.

The slices' clock pins took three delay buffers each, as before, and on the tree stage's estimate
their registers stood 4 to 11 ps from the top's. On the extracted wires, in the closure stage's
check at SS, the top's registers stand at 637.5 ps on average and the slices' 19.5, 19.8, 20.7 and
27.5 ps after them (slices 2, 1, 0 and 3). The specification, section "Clock, power and scan", states
this offset as the one chosen, and the flat paths that it sets are in run ``r28``'s record.

Closure stage against sign-off
------------------------------

The closure stage now picks each clock's reference register on the routed design with sign-off's
extraction, one corner a session as sign-off does, and reads setup at SS and hold at FF with each
port delay counted from that register's arrival as sign-off's timer counts it (the late arrival for
setup, the early one for hold). With both corners in one session, ``at_mean_arrival`` picks the
register whose worst offset over both corners is least, which is not the one that either of
sign-off's sessions picks: that was why the earlier attempt of release 1.0 chose other registers. On
the slice it also took the reference register as a capture clock, with its early arrival, which put
``res_data[411]`` 28.6 ps below sign-off's reading.

The five worst paths of sign-off (run ``r27``'s partial run; ``r28``'s whole run gave the same
figures on the same layout) against the closure stage's reading of the same paths:

============================================================================== ========= =========
Path                                                                           Sign-off  Closure
============================================================================== ========= =========
setup SS ``u_slice0/res_data[351]`` to ``u_rob13`` ``wdata_in[31]``            +56.2     +55.4
setup SS ``u_slice3/res_data[257]`` to ``u_rob4`` ``wdata_in[1]``              +56.4     +55.4
setup SS ``hdr_ready`` to ``g_header[14]`` clock-gate enable                   +60.2     +60.3
setup SS ``hdr_ready`` to ``g_header[15]`` clock-gate enable                   +60.2     +60.3
setup SS ``u_reorder.blocked_q[0]`` to ``u_rob2`` ``wdata_in[0]``              +71.3     +70.6
hold FF ``g_header[3].q[17]`` to ``g_queue[0].g_group[0].q[124]``              +12.85    +12.9
hold FF ``g_queue[0].g_group[1].q[74]`` to ``g_queue[2].g_group[1].q[74]``     +13.26    +13.2
hold FF ``g_queue[1].g_group[2].q[121]`` to ``g_queue[0].g_group[2].q[121]``   +13.57    +13.6
hold FF ``g_queue[0].g_group[1].q[53]`` to ``g_queue[2].g_group[1].q[53]``     +13.59    +13.6
hold FF ``g_sideband[7].q[10]`` to ``u_reorder.next_slot[4]``                  +13.72    +13.7
============================================================================== ========= =========

The closure stage's worst slack is +55.4 ps of setup and +12.0 ps of hold, against sign-off's
+56.2 and +12.85 ps. Its own worst hold path, ``u_reorder.slot_q[14]`` into ``u_rob12``'s
``waddr_in[2]``, it reads at +12.0 ps where sign-off reads +19.1 ps, and on the build of run ``r26``
it read ``u_reorder.next_slot[3]`` to ``head_sideband[10]`` at +60.2 ps where sign-off reads
+73.3 ps; on that path the two timers give the same clock paths and differ by 13 ps on three AO32
and AO33 gates. Both differences are on the pessimistic side. The slice's closure stage reads
+33.7 ps of setup and +11.2 ps of hold, where sign-off reads +33.7 and +10.6 ps. Neither level
needed a repair round, so the delivered layouts are the routed ones.

Partial sign-off
----------------

======================================= ================================================
Check                                   Result on run ``r27``'s build
======================================= ================================================
slack (top, 45 items)                   PASS: setup +56.2 ps at func SS, hold +12.85 ps at func FF
clocks (top, 16 items)                  PASS, port skew among them
power and ir (top)                      PASS: 478 mW with the slices at 85.3 mW each; drop 1.67% on VDD
                                        (worst at ``u_slice1``) and 1.70% on VSS
whole run of the slice                  SIGNOFF PASS, lock not judged (the scratch worktree had no copy of
                                        the lock beside it); setup +33.7 ps, hold +10.6 ps, 85.3 mW,
                                        as in release 1.0
======================================= ================================================

The drop stays under the top's 2.0% share with the grid of release 1.0. The first-order scaling of
the design review, 2.08 to 2.30%, assumed about a fifth fewer bumps; with the rows starting 10.8 um
above the south edge the outline keeps 124 bumps a rail of release 1.0's 128 and 132, and the drop
fell from 1.73% and 1.76% to 1.67% and 1.70%. The grid was not strengthened.
