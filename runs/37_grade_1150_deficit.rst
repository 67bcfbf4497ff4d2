r37: release 1.2 at the 1.15 GHz grade
========================================

Release 1.2 (code ``86c4a5b``) was built again from a clean checkout and read at a ``clk`` period of 869 ps
before anything changed for release 1.3. Sign-off's timing checks ran with the 1.15 GHz configurations
(``--only timing``), the path groups with ``make path-groups GRADE=1150`` (base) and
``GROUPS_REVISION=_eco`` (ECO revision), and flat timing with ``make flat-timing-1150``. The rebuilt
layouts are those of run ``r33``: the slice reads +12.3/+15.7 ps at 952 ps, as recorded there.

Sign-off's timing at 869 ps (``excerpts/timing_1150_r37.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold (ps)
     - Failed items
   * - ``eps_slice_1150``
     - -70.7 (``tbl_wdata[9]``)
     - +15.7
     - slack
   * - ``eps_slice_1150_eco``
     - -71.5
     - +15.3
     - slack
   * - ``daroca_eps_1150``
     - -18.2 (``u_slice0/res_data[379]`` into ``u_rob13``)
     - +12.9
     - slack; clocks (``port_skew``: ``u_output.read_slot[2]`` 43.7 ps before the mean, against 5% of 869 ps)
   * - flat, base
     - -40.6 (``u_slice1`` stage 3, ``r2_source`` to ``r3_window``)
     - +11.3
     - setup

Deficit by path group at SS setup, worst instance where the group repeats (``excerpts/path_groups_r37.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Worst slack (ps)
   * - slice table inputs (``tbl_*``)
     - slice
     - -71.3
   * - slice packet inputs (``pkt_*``)
     - slice
     - -55.2
   * - slice result outputs (``res_*``)
     - slice
     - -57.4
   * - ``res_ready``, ``pkt_ready``, ``tbl_done``
     - slice
     - -40.8, -42.0
   * - stage 2, base
     - slice
     - -38.2
   * - stage 2, ECO revision
     - slice
     - -59.5 (``r1_bank[1]`` to ``r2_short``)
   * - decode stage
     - slice
     - +177.8
   * - result beats into the reorder memories
     - top (flat)
     - -18.3 (-9.3)
   * - result beats of ``u_slice3``
     - top (flat)
     - -10.2 (-0.9)
   * - ``hdr_ready`` to the header registers' clock gates
     - top (flat)
     - -0.8 (+19.0)
   * - header outputs
     - top (flat)
     - +30.7 (+4.6)
   * - descriptor inputs
     - top (flat)
     - +113.6 (+133.4)
   * - reorder reads to the output queue
     - top
     - +378.5
   * - inputs of the slices, worst instance
     - top (flat)
     - +78.7 (+73.7), table bus of ``u_slice0``

The slice's input and output groups are short because its port budgets (680 ps in, 720 ps out) are
fixed numbers, and its inputs carry hold buffers for a minimum input delay of 0 ps: on ``tbl_wdata[9]``
four BUFx2 take 127 ps at SS. Flat timing shows that the top delivers the table bus at most 502 ps and
at least 63 ps after the slice's mean clock arrival. At FF every input group kept 19 to 28 ps of hold
beyond its need. Stage 2 of the base misses by 38 ps, and that of the revision by 59 ps, since the flow
closed it at 952 ps. The result beats are short by the 23 ps that the slices' registers stand after the
top's. The top's ``clk`` tree is 9 levels to the leaves where release 1.1's had 8.

Nothing failed to run. Shift mode was not read at 869 ps, since its clocks do not change with the
grade.
