Where the top pads the slice's pins for hold
============================================

Run ``r53``: ``make slice-pin-pads`` on the build of CI run ``r52`` (commit ``0cdeb85``, whose flow, constraints and RTL are those of release 1.4's ``c83d8e9``, built with 8 threads as run ``r47`` was). The target reads the top's saved databases from placement to the closure round and counts the hold buffers in the top's paths at each slice pin group, behind each input and ahead of each output through buffers and inverters. The counts and the closure stage's own lines are in ``excerpts/slice_pin_pads_r53.txt``.

Cause
-----

Run ``r47`` found the minimum delays at the slice's pins 21 to 74 ps above their budgets, and release 1.4 left the padding untraced. The top's flow times the minimums of the budgets only in the closure round, so the question was which stage adds the buffers and against what.

Result
------

.. list-table:: Hold buffers at the slice pins, all four instances
   :header-rows: 1

   * - Group
     - Tree stage
     - Global route
     - After detailed routing
     - Closure round
     - Budget (ps)
     - Minimum in ``r47`` (ps)
   * - Result outputs
     - 406
     - 2,873
     - 2,873
     - 4,081
     - 19
     - 51.5
   * - Table inputs
     - 0
     - 0
     - 0
     - 24
     - 50
     - 76.1
   * - Packet inputs
     - 0
     - 0
     - 0
     - 159
     - 40
     - inside
   * - ``tbl_done``
     - 0
     - 0
     - 0
     - 2
     - 30
     - 103.8

Nearly all of the padding is on the result outputs, and 70% of it comes before the closure round (406 buffers in the tree stage and 2,467 in global routing). Those stages repair hold on the plain checks through the slice's timing model, with the flow's hold margin of 15 ps on the tree stage's estimated wires and -30 ps on the global route's, which reads hold up to 60 ps shorter than the extracted wires. The result data bits end, through the write multiplexers, at the reorder memories' write data, whose timing view asks 50 ps of hold at ``wclk``. The slice's own budget of 19 ps is far below that requirement, so the top's memories rather than the slice set these minimums. Before its repair, the closure round read its worst hold at the fast corner on five result bits of slice 2 into reorder memories 6, 7 and 15 (-28.8 ps), and it added 1,208 buffers more.

The inputs are padded by the closure round alone, 183 buffers in all, two of them on ``rst_n``. ``tbl_done`` carries two buffers in its four instances, so its 74 ps above the budget is the delay of its long net to the register port and not padding.

Not checked here
----------------

Flat timing was not run on this build, so the excess of each group above its budget is not split between the stages, and which of a result bit's two requirements each buffer met was not separated. Sign-off was not run on this build. That it is the release's layout rests on the same flow inputs and thread count, not on a comparison of the two.
