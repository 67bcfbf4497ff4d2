r45: release 1.3's layout read as sign-off reads its port delays
================================================================

Release 1.3's layout was built again from a clean checkout of ``2afc6da``, whose build inputs are
those of ``2a14d9d``, and sign-off ran its timing and layout groups on the 1.15 GHz configurations
(``--only timing,layout``). The build repeats run r39's layouts: the same cell areas, wire lengths
and slacks (slice +21.6 / +13.8 ps, top +14.5 / +12.1 ps). On that build the project's own timing
was run with the changes of ``4403496`` and ``88c23fe``: flat timing, ``make path-groups GRADE=1150``
and ``make slice-budgets GRADES=1150``. The lines are in ``excerpts/port_delays_r45.txt``.

Port delays
-----------

Sign-off's timer counts a port delay with a reference pin from that register's clock arrival as a
figure, late for ``-max`` and early for ``-min``, with no reconvergence credit. The layout program's
timer took the reference register as a clock of the path, and in flat timing the constraints picked
that register among the slices' registers as well. With ``scripts/port_delays.tcl`` the project's
timer counts each such delay from the register that sign-off chose, as sign-off does:

.. list-table::
   :header-rows: 1

   * - Path, 0.869 ns, SS
     - Own timer, run r39
     - Own timer, this run
     - Sign-off
   * - ``res_valid`` (slice)
     - -13.1 ps
     - +21.5 ps
     - +21.6 ps
   * - ``hdr_data[229]`` (top, flat)
     - -35.2 ps
     - +60.6 ps
     - +60.7 ps
   * - ``hdr_data[229]`` at FF, hold (top)
     - not read
     - +125.9 ps
     - +125.9 ps
   * - worst port path, flat (``hdr_ready``)
     - -35.2 ps
     - +14.5 ps
     - +14.5 ps (the top's worst path)

Flat timing now judges the top's port paths with the paths between registers. At 0.869 ns it
passed on this build: between registers +35.8 / +12.1 ps, port paths +14.5 / +40.1 ps. Run at 850 ps
on the same sign-off runs, as a bad input, it failed on the port path alone (``hdr_ready`` at -4.5 ps,
+16.8 ps between registers) and exited with an error.

Slice budgets
-------------

``make slice-budgets`` now counts the slice's own port delays as its sign-off counts them. On release
1.3's layout it fails with seven bounds outside the committed budgets, the same in both modes where
a bound applies to both:

.. list-table::
   :header-rows: 1

   * - Bound
     - Budget
     - Run r39 (layout program's reading)
     - This run
   * - ``tbl_*`` minimum
     - 50 ps
     - 47.7 ps
     - 47.7 ps
   * - ``tbl_done`` minimum
     - 30 ps
     - 21.5 ps
     - 1.8 ps
   * - ``rst_n`` maximum
     - 339 ps
     - 369.8 ps
     - 371.1 ps
   * - ``res_*`` minimum
     - 19 ps
     - inside
     - 14.1 ps

The outputs' minimums moved most, since the layout program's timer had taken the reference register
as the capturing clock of the slice's own output paths. In the mode ``shift``, ``rst_n`` reached the
slice at 4,690 ps, through the top's reset bypass after the top's shift budget of 4,000 ps at its
pin, where the slice had 4,000 ps; its shift maximum is now 5,000 ps.

This run is the bad input of the changed check: ``make slice-budgets`` exits with an error and names
each bound. With the top's contract of ``88c23fe``, the check passes on the next build (run r46).

Not checked here
----------------

Only the 1.15 GHz configurations were run, and neither DRC nor LVS. The ECO revision was built but not
read.
