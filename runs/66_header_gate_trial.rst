Trial layouts of the header gates' setup at 0.869 ns
====================================================

Run ``r66``: ``make route THREADS=8`` on a clean clone of ``0befb17`` (release 1.6 candidate's code and records), then the top again from its floorplan with the flow changes of ``1db23a3``, ``make daroca_eps-finish`` and sign-off of ``daroca_eps_1150`` with ``--only slack,electrical`` and, in a second folder, ``--only clocks,crossings,constrained,exceptions,sdc,corners,ir,power``. The slice's sign-off did not run, so the top's power and drop items could not read the slice's report and ended in error; DRC, LVS and the function checks did not run.

The first layout repeated run ``r64`` exactly: the closure round read the same -27.7 ps of setup and -34.8 ps of hold on sign-off's wires and routed the same 9,152 nets again. On it, the project's own timing with sign-off's SS extraction traced the miss:

- ``hdr_ready`` enters at 535 um on the south edge and reaches header gates 0 to 4 at 54 to 160 um through its port buffer, a hold buffer (``hold134352``, 17.6 ps at SS), the ``pop`` logic at 395 um and a chain of five BUFx12f (about 21 ps each), 237 ps in all against about 210 ps of room.
- The gates' clocks came from the tree without the planned delay: the clock-tree stage's log read ``clocked 0.0 ps later`` for all sixteen header gates, since one BUFx12f step took each gate past its limit (12 ps past the latest group's spread, 18 to 22 ps for gates 0 to 4).
- The hold buffer stands ahead of the branch to ``hdr_valid``, ``read_slot`` and ``queue_count``, whose hold at SS it serves (``hdr_valid`` +12.7 ps with it). The gates' enables had over 100 ps of hold to spare at FF. The global route stage put it there.
- Taking the buffer out and padding the register inputs behind it instead, tried on this database without routing, moved the gates from -27.7 to -13.0 ps. That step was not adopted, because the next layout did not need it and it did not act there.
- ``u_commit.tbl_wdata`` paths from the commit engine's own registers (``clk`` to ``clk``) read +2.8 to +9.5 ps: they share their last gates with the paths from the staging registers (``reg_clk`` to ``clk``), whose hold in the mode ``shift`` put up to 19 hold buffers on them.

The second layout, with the header gates' SLVT cell and the delay step's weaker cells (``1db23a3``), rebuilt the top from its floorplan. The slice's clock-tree stage ran again, since its script changed, and wrote the same database, so the slice's later stages did not run again. In the top's clock-tree stage the seventeen header gates took ICGx2_ASAP7_75t_SL, and twelve of the sixteen data gates moved 24.6 to 30.0 ps, each by one BUFx12f, with their registers within 6.3 ps after the latest group's. Gates 6, 13, 14 and 15 did not move: every cell of the list took them past their limits. No weaker cell was placed. Before the closure round, sign-off's wires read +12.6 ps of setup, a reorder memory's write data the worst, and ``hdr_ready`` to the header gates at +20.6 ps or more; the round repaired hold only.

Sign-off of the top at 1.15 GHz on this layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack
     - PASS: setup +12.0 ps (``u_reorder.blocked_q[3]`` to ``u_rob9``'s write data), hold +14.1 ps
   * - electrical
     - PASS
   * - clocks
     - PASS: port registers within 29.5 ps of the mean (limit 43.45 ps), clock skew 48.6 ps
   * - crossings, constrained, exceptions, sdc, corners
     - PASS
   * - power, ir
     - error: the slice's report of this grade was not there

The next worst setup paths were the commit engine's ``tbl_wdata`` paths at +13.7 to +14.7 ps, each with 19 hold buffers after the gates that it shares with a staging register's path. The top holds 44,599 cells, 16,577 of them hold buffers (run ``r64``: 46,474 and 18,990, counted the same way on its routed database).
