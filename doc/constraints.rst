Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``. Times are in ps and loads in fF, the
units of the ASAP7 libraries. The ``clk`` period of the mode ``func`` is that of the grade, from
``CLK_PERIOD_PS`` where a sign-off configuration sets it and 869 ps otherwise, so that the flow closes
the layout at the faster grade. The hand-off views carry one SDC for each grade, written by
``scripts/grade_sdc.py`` with the period and the slice's budgets in place.

========================== ======= ===== ===================================== =========================
File                       Level   Mode  Clocks                                Held by case analysis
========================== ======= ===== ===================================== =========================
``eps_slice.func.sdc``     slice   func  ``clk`` 952 or 869                    ``scan_en`` 0, ``scan_mode`` 0
``eps_slice.shift.sdc``    slice   shift ``clk`` 10,000                        ``scan_mode`` 1
``daroca_eps.func.sdc``    top     func  ``clk`` 952 or 869, ``reg_clk`` 4,000 ``scan_en`` 0, ``scan_mode`` 0
``daroca_eps.shift.sdc``   top     shift ``clk`` 10,000, ``reg_clk`` 10,000    ``scan_mode`` 1
========================== ======= ===== ===================================== =========================

In the mode ``shift`` ``scan_en`` is an ordinary input with a budget of 4,000 ps, so that its buffer
tree to every scan multiplexer and clock gate is timed. At the top it is timed against ``clk`` alone,
and reaches the register port's flip-flops as a crossing to ``reg_clk``, whose tree is earlier.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps. Cells and nets are
derated by 5% early and late. The memories have a typical view only, so their delays are derated by
10% both ways and their setup checks by 10% late, which turns the 50 ps setup of a memory pin into
55 ps.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, at both levels. The
slice's timing views are written without the drivers, because a driver on the clock port would be
counted into every arc of the model.

Port budgets count from the mean clock arrival at the registers: each SDC takes the clock and
reference pin from ``at_mean_arrival``, which gives the bare clock before the clock tree is built.

Top-level budgets
-----------------

================================= ======== ========== ============ ============
Ports                             Clock    Direction  Outside max  Outside min
================================= ======== ========== ============ ============
``desc_*`` but ``desc_ready``     clk      in         380          0
``desc_ready``                    clk      out        380          0
``hdr_*`` but ``hdr_ready``       clk      out        430          0
``hdr_ready``                     clk      in         430          0
``reg_*``                         reg_clk  in and out 2,000        0
``scan_*``                        clk      in and out 380          0
every port in ``shift``           own      in and out 4,000        0
================================= ======== ========== ============ ============

The scan ports carry no data in the mode ``func``. They take the descriptor's budget there, so that
every endpoint is timed and a chain's last flip-flop still has to stand near its pin.

Exceptions
----------

The top's resets are asynchronous. ``rst_n`` and ``reg_rst_n`` are asserted at their synchronizers
without regard to a clock edge, so their paths are bounded by ``set_max_delay -ignore_clock_latency``
to one period of their own clock (the ``clk`` period and 4,000 ps) and carry no hold check. The register port's
handshake crosses between ``clk`` and ``reg_clk`` through two-flop synchronizers. The request fields
stay unchanged while they cross, and the core reads them no earlier than two core cycles after the
request reaches its first synchronizer stage. In the mode ``func`` every path between the two clocks is
therefore bounded to two ``clk`` periods (1,904 or 1,738 ps) in both directions, and has no hold check,
because the clocks have no phase relation. The register port's wait after a reset relies on the same
bounds for the request and for busy and acknowledge (specification, section "Commit engine and register
port"). In the mode ``shift`` both clocks are the tester's clock, and a capture pulses them from one
edge, so hold between them is timed as within one clock, while setup between them stays bounded,
to one shift period. About 130 ``clk`` flip-flops
of the commit engine and the next-hop table capture from ``reg_clk`` flip-flops, and the ``clk`` tree's
insertion delay is about 200 ps longer, so the top's layout removes the functional hold waiver from its
own constraints at the clock tree stage and repairs those paths with the rest. The bound lets the register port stay at the west end of the strip while the next-hop
table it writes stands at the east end. The case analysis
of the two test inputs is the only other exception.

Slice budgets
-------------

A signal between the top and a slice leaves a register at one end, crosses the strip and is captured
by a register at the other end in one cycle. The budgets in ``constraints/eps_slice.budgets.tcl``
split that cycle, and both grades read them. They count from the mean clock arrival at the slice's
registers, and were first measured on the layouts of run r38: each is the delay at which the slice's
own timing reads the slack that flat timing reads at that pin of the worst of the four instances,
10 ps beyond it.

============================================== ========== ============ ============
Ports                                          Direction  Outside max  Outside min
============================================== ========== ============ ============
``pkt_*`` but ``pkt_ready``                    in         550          40
``tbl_*`` but ``tbl_done``                     in         620          50
``res_ready``                                  in         400          50
``rst_n``                                      in         339          80
``scan_in``                                    in         440          50
``res_*`` but ``res_ready``                    out        710          19
``pkt_ready``                                  out        540          25
``tbl_done``                                   out        475          30
``scan_en``, ``scan_mode``, ``scan_out``       in and out 680          0
``rst_n`` in ``shift``                         in         5,000        80
every other port in ``shift``                  in and out 4,000        as ``func``
============================================== ========== ============ ============

The budgets are a contract that the top's flow keeps. The slice's abstract stage writes the slice's
own slack at each port with every port delay at zero (``flow/eps_slice/port_slack.tcl``), setup at
the slow corner and hold at the fast one, on the wires and constraints of its timing views. A port
delay moves that slack one for one, so the top-side delay at a pin is the slack that the model reads
there less this own slack. From the floorplan on, the top's flow (``flow/daroca_eps/slice_budgets.tcl``)
sets at each pin of each instance a ``set_max_delay`` of the period less the own setup slack plus the
maximum budget, and a ``set_min_delay`` of the own hold slack plus the minimum budget. These replace
the period and the capturing edge, so that the model's checks at the pin read the budget and not the
slack that the slice leaves behind it. Without them the top's repair met only the model, which let
the table inputs' and ``tbl_done``'s minimums and ``rst_n``'s maximum move by 12 to 40 ps between
layouts, wherever the slice had slack. The path delays stand 5 ps inside the budgets
(``SLICE_BUDGET_GUARD``), for the difference between the timing models on the flow's wires and flat
timing on sign-off's. They are the flow's alone: sign-off times the plain paths through the models.

``make slice-budgets`` checks the result on every layout. It measures each bound in flat timing of
the sign-off runs at both grades and in both modes, at the worst of the four instances, and fails if
one lies outside the committed budgets. ``rst_n`` reaches the slice in the mode ``shift`` through
the top's reset bypass, after the top's own shift budget of 4,000 ps at its pin, so its shift
maximum allows 1,000 ps for the crossing of the strip (690 ps on release 1.3's layout).

The minimum delays are what the top delivers, so the slice pads none of its inputs for hold. Where
a bus is short, the top's hold repair pads it to the budget. The slice's flow leaves ``scan_mode``
free after the clock tree, as it does ``scan_en``, so that the reset bypasses from ``rst_n`` are as
fast as the functional reset: the slice's timing views carry no case analysis, and the top times
those arcs in the mode ``func`` too.

Port delays in the project's own timing
---------------------------------------

Sign-off's timer counts a port delay that has a reference pin from that register's clock arrival as
a figure: the late arrival for a ``-max`` delay and the early one for a ``-min`` delay, with no
reconvergence credit. The layout program's timer takes the reference register as a launching or
capturing clock instead, early for setup capture and with reconvergence credit. In flat timing the
constraints also pick their register among the slices' as well as the top's. On release 1.3's layout
(run r39) the project's timer so read ``res_valid`` at -13.1 ps and, in flat timing,
``hdr_data[229]`` at -35.2 ps, where sign-off reads +21.6 ps and +60.7 ps. Flat timing,
``make path-groups`` and ``make slice-budgets`` therefore source ``scripts/port_delays.tcl`` ahead
of the constraints. It turns each such delay into a plain one from the ideal clock edge with the
figure folded in, counted from the register that the level's sign-off run chose at that mode and
corner (the ``reference`` line of its timing facts). On the same layout at 0.869 ns (run r45) it reads
``hdr_data[229]`` at +60.6 ps and ``res_valid`` at +21.5 ps, where sign-off reads +60.7 ps and
+21.6 ps, and the top's worst port path (``hdr_ready``) at +14.5 ps in flat timing as at the top's
sign-off. The tolerance is 1 ps.
