Gate-level runs from a random start
===================================

Run ``r11``: sign-off's gate simulation of both levels' netlists from run ``r09``'s build, before and
after a change to the bench.

Every run failed from the first of the three random starts, on the synthesized and the final
netlist alike, and passed from the other two starts and from all ones::

    fail synth/test=workload: fails from seed1: BENCH FAIL: header beat with no descriptor waiting
    [1000] %Error: daroca_eps_tb.sv:279: Assertion failed in daroca_eps_tb.bench_fail

The failure came at the first falling edge of ``clk``, 1 ns into the run and before the bench had
asserted any reset. The bench scored a header beat whenever the reference model's ``hdr_valid`` and
its own ``hdr_ready`` were high, and the model is a set of registers in the bench, which sign-off
fills with random values like every other uninitialised variable. From the first seed the model's
``hdr_valid`` came up high, so a beat was scored with no descriptor sent. No state of the design was
involved: the comparison of ``hdr_valid``, ``desc_ready`` and the beat itself starts once the bench's
reset sequence has run, and it passed in every run that got there.

The bench now scores beats only once reset has acted, which is when it starts comparing the ports.
The four-state reset check of the project (``make checks``) was not extended, because no register
that reset leaves alone reached a port or a valid bit. The specification now lists what a core reset
and a register-domain reset clear and what they leave, in its section on resets.

=============================================== ============== ==============
Gate-level runs passed                          Before         After
=============================================== ============== ==============
Slice, synthesized and final netlists            0 of 24        24 of 24
Top, synthesized and final netlists              0 of 24        24 of 24
=============================================== ============== ==============

The slice's figures after the change come from its whole sign-off run (``r13``), the top's from a
partial run on the rebuilt top of run ``r12``, and again from the top's whole run (``r15``).
