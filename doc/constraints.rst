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
tree to every scan multiplexer and clock gate is timed. It is timed against both clocks at the top,
because it reaches the register port's flip-flops too.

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
request reaches its first synchronizer stage. Every path between the two clocks is therefore bounded
to two ``clk`` periods (1,904 or 1,738 ps; one shift period in the mode ``shift``) in both directions, and has no
hold check. The bound lets the register port stay at the west end of the strip while the next-hop
table it writes stands at the east end. The case analysis
of the two test inputs is the only other exception.

Slice budgets
-------------

A signal between the top and a slice leaves a register at one end, crosses the strip and is captured
by a register at the other end in one cycle. The slice's share of that cycle is set by the top's
layout: each port delay is the delay at which the slice's own timing reads the slack that flat timing
reads at that pin of the worst of the four instances, plus 10 ps, and no budget narrows from one
measured layout to the next. ``scripts/slice_budgets.tcl`` (``make slice-budgets``) writes them to
``constraints/eps_slice.budgets.tcl``, which both grades read. The values of release 1.3, measured on
the layouts of run r38, count from the mean clock arrival at the slice's registers:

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
every port in ``shift``                        in and out 4,000        as ``func``
============================================== ========== ============ ============

The minimum delays are what the shortest instance delivers, so the slice pads none of its inputs for
hold. Where a bus is short, the top's hold repair pads it against the slice's timing model, which
states the slice's own hold need at each pin. The slice's flow leaves ``scan_mode`` free after the
clock tree, as it does ``scan_en``, so that the reset bypasses from ``rst_n`` are as fast as the
functional reset: the slice's timing views carry no case analysis, and the top times those arcs in
the mode ``func`` too.
