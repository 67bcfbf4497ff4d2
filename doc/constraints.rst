Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``. Times are in ps and loads in fF, the
units of the ASAP7 libraries.

========================== ======= ===== ===================================== =========================
File                       Level   Mode  Clocks                                Held by case analysis
========================== ======= ===== ===================================== =========================
``eps_slice.func.sdc``     slice   func  ``clk`` 952                           ``scan_en`` 0, ``scan_mode`` 0
``eps_slice.shift.sdc``    slice   shift ``clk`` 10,000                        ``scan_mode`` 1
``daroca_eps.func.sdc``    top     func  ``clk`` 952, ``reg_clk`` 4,000        ``scan_en`` 0, ``scan_mode`` 0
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
to one period of their own clock (952 and 4,000 ps) and carry no hold check. The register port's
handshake crosses between ``clk`` and ``reg_clk`` through two-flop synchronizers. The request fields
stay unchanged while they cross, and the core reads them no earlier than two core cycles after the
request reaches its first synchronizer stage. Every path between the two clocks is therefore bounded
to two core periods (1,904 ps; one shift period in the mode ``shift``) in both directions, and has no
hold check. The bound lets the register port stay at the west end of the strip while the next-hop
table it writes stands at the east end. The case analysis
of the two test inputs is the only other exception.

Slice budgets
-------------

A signal between the top and a slice leaves a register at one end, crosses the strip and is captured
by a register at the other end, all in one cycle of 922 ps once the setup uncertainty is taken off.
The budgets split that cycle where the slice's side is short: its port registers lie in the 16 um
band along its south edge, right behind the pins. The figures below were measured on the placed
design at the slow corner, with 5% derates and wires estimated from the placement.

=================================== ===================================== ========
Item                                Source                                ps
=================================== ===================================== ========
Flip-flop clock to output           ``SDFHx1`` in the strip               72
Repeated wire in the strip          about 1.4 ps per um, repeaters placed 600 for 430 um
4:1 result multiplexer              two gates                             70
Memory setup, derated               ``fakeregfile_64x64``                 55
Slice pin to port register          slice model, ``pkt_*`` and ``tbl_*``  75 to 81
Slice register to result pin        slice model, ``res_data``             117 to 120
Slice pin to result clock gates     slice model, ``res_ready``            245
=================================== ===================================== ========

A top register in the middle of the strip reaches the pins of every slice within about 430 um, so the
inputs leave the top 680 ps (72 + 600 and a little margin) and the slice 242 ps. The result words
also pass the multiplexer and meet the memory's setup outside, so the results leave the top 720 ps.
``res_ready`` goes straight into the enables of the clock gates in front of the result register. The
gates sit at the root of their branch and see the edge before the mean of the registers, so the slice
keeps 322 ps for it and the top 600.

============================================== ========== ============ ============ ============
Ports                                          Direction  Outside max  Inside       Outside min
============================================== ========== ============ ============ ============
``pkt_*``, ``tbl_*``, ``rst_n``, ``scan_*``    in         680          242          0
``res_ready``                                  in         600          322          0
``res_*`` but ``res_ready``                    out        720          202          0
``pkt_ready``, ``tbl_done``, ``scan_out``      out        680          242          0
every port in ``shift``                        in and out 4,000        6,000        0
============================================== ========== ============ ============ ============

The minimum delays are 0 at both ends. The slice pads its own inputs for hold behind its pins, and the
top repairs the memories' hold at the reorder buffer, where the slice's timing model gives the early
clock-to-output of its result registers.
