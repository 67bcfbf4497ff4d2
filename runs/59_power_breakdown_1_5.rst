r59: power breakdown of release 1.5 at both grades
==================================================

``make power-breakdown`` ran with ``POWER_GRADE=1150`` and ``POWER_GRADE=1050`` on the build of run ``r58`` (commit ``f0d5713``), which is release 1.5's signed-off layout, and split each level's power on the sustained workload by the method of run ``r44``. Its output is in ``excerpts/power_breakdown_r59_1150.txt`` and ``excerpts/power_breakdown_r59_1050.txt``. The sums equal sign-off's ``power_mw`` (61.964 and 56.952 mW for the slice, 316.632 and 291.600 mW for the top with its slices), the top's sum 0.065 mW above it for the same reason as in run ``r44``.

Before and after, at 1.15 GHz
-----------------------------

Release 1.3's figures are run ``r44``'s. Release 1.4 differs from release 1.3 by 0.4 mW at the top and not at all in the slice (run ``r47``), so the changes below are those of the gated memory clocks and of release 1.5's layouts.

.. list-table:: Slice
   :header-rows: 1

   * - Part
     - Release 1.3 (mW)
     - Release 1.5 (mW)
   * - Clock network, tree buffers and inverters
     - 3.605
     - 3.906
   * - Clock network, clock gates
     - 0.042
     - 0.084
   * - Clock network, flip-flop clock pins
     - 6.966
     - 6.957
   * - Registers, beyond the clock pin
     - 0.676
     - 0.680
   * - Combinational logic
     - 1.077
     - 1.116
   * - Buffers after synthesis (repair, hold, ports, scan)
     - 0.731
     - 0.691
   * - Spares
     - 0.055
     - 0.055
   * - Memories, their Liberty views
     - 38.690
     - 6.874
   * - Memories, the limits' ``power.macro_mw``
     - 41.600
     - 41.600
   * - Sum
     - 93.443
     - 61.964

.. list-table:: Top with its slices
   :header-rows: 1

   * - Part
     - Release 1.3 (mW)
     - Release 1.5 (mW)
   * - Clock network, tree buffers and inverters
     - 2.817
     - 2.337
   * - Clock network, clock gates
     - 0.086
     - 0.299
   * - Clock network, flip-flop clock pins
     - 1.621
     - 1.620
   * - Registers, beyond the clock pin
     - 0.420
     - 0.425
   * - Combinational logic
     - 0.569
     - 0.536
   * - Buffers after synthesis (repair, hold, ports, scan)
     - 2.759
     - 2.513
   * - Spares and tie cells
     - 0.046
     - 0.047
   * - Memories, their Liberty views
     - 113.907
     - 32.441
   * - Memories, the limits' ``power.macro_mw``
     - 28.560
     - 28.560
   * - Slices, each at its own run's power
     - 373.772
     - 247.855
   * - Top nets driven by the slices' outputs
     - 0.070
     - 0.065
   * - Sum
     - 524.626
     - 316.697

The saving is all in the memories' Liberty power, which the views charge at every edge of a clock pin: 31.8 mW a slice and 81.5 mW in the top's own memories at 1.15 GHz. The limits' ``power.macro_mw`` is a fixed figure per macro and does not follow the clock. The 84 gates and their enables cost 0.04 mW a slice and 0.21 mW at the top in clock gate power, and the tree's buffers that feed them are inside the tree's row. The other rows move by the layouts' differences, 0.5 mW at most.

Memory clock pins in the workload
---------------------------------

The breakdown counts each memory clock pin's clocked cycles from the run's activity, two transitions to a cycle, over the whole workload run: 2,000 four-entry headers in 3,523 cycles at 1.15 GHz, 0.568 headers a cycle, with the pipeline's start and drain included. The plan's table counts the pins clocked in a cycle of the sustained stream, one header a cycle. Divided by the headers a cycle of the run, the two agree:

.. list-table::
   :header-rows: 1

   * - Memories
     - Pins
     - Clocked per cycle, whole run
     - Per header
     - Plan, sustained workload
   * - Slice data pairs, per slice
     - 8
     - 1.14
     - 2.0
     - 2 of 8
   * - Slice control macros, per slice
     - 4
     - 0.57
     - 1.0
     - at most 2 of 4
   * - Next-hop banks
     - 4
     - 0.57
     - 1.0
     - 1 of 4
   * - Reorder write clocks
     - 16
     - 4.54
     - 8.0
     - 8 of 16
   * - Reorder read clocks
     - 16
     - 4.54
     - 8.0
     - 8 of 16

Each slice pin and each next-hop bank is clocked in 0.142 of the cycles. The breakdown's reorder rows give the mean of both halves (0.284): the activity shows each last-half pin clocked in 0.568 of the cycles and each first-half pin never, since every header of the workload is one beat. The control macros run once per entry, because every walk step that the decode stage takes reads one control macro and the pending head's term is open only when ``go_on`` is low. Measured power is below the plan's estimates (68.7 mW a slice and 366.4 mW for the top at 1.15 GHz), which took off only the pins that the sustained stream leaves stopped, while over the whole run the memories also stand idle during the pipeline's start and drain.

At 1.05 GHz
-----------

The slice draws 56.952 mW (release 1.4: 85.6 mW) and the top 291.600 mW with its slices (480.1 mW). The memories' Liberty power is 6.541 mW a slice and 30.576 mW in the top's memories, and each slice pin and next-hop bank is clocked in 0.146 of the cycles and each last-half reorder pin in 0.582, since the run takes 3,434 cycles at 0.952 ns.

Not done
--------

No register outside the memories was gated for release 1.5. The flip-flop clock pins draw 6.957 mW a slice and 1.620 mW at the top at 1.15 GHz, most of them in the slice's thread context, which loads in every cycle. Which other registers hold in the workload while clocked was not measured.
