Bench runs over 30 seeds, with commit_accept's fix in the base bench
====================================================================

Run ``r42``: ``make bench-seeds`` on commit ``cf1b272`` of branch ``bench``, with a clean working
tree, which runs the eleven distinct bench runs of each revision at RTL in the simulator with
``+seed=1`` to ``+seed=30``, 660 runs in all. It ran with ``BENCH_SEEDS_JOBS=2`` under
``taskset -c 0-3``, since a run takes about two cores, from 06:23:37 to 06:29:14 UTC (5 min 37 s,
16 min 32 s of user time). The pass counts are in ``excerpts/bench_seeds_r42.txt``.

Change
------

The testbench is no longer locked for this release. Commit ``cf1b272`` takes the five hunks of
``commit_accept`` that ``ae3e492`` had added to ``eco/bench.patch`` into the base bench,
``tb/daroca_eps_tb.sv``, unchanged: the four next-hop commits under lookups of their own entry at the
end of the first section, with their ``4 of 4 met`` check, and the fourth section's lead measured in
the run in place of the fixed ``BURST_LEAD`` of six cycles. No other line of the bench changed, and no
check was removed or loosened (``tb/daroca_eps_tb.sv``: 97 lines added, 4 removed).

``eco/bench.patch`` was made again against the new base bench, so it holds only the ECO revision's
own changes: the same eight hunk bodies as before (conditional entries, ``note_walk``,
``conditional_walks`` and ``conditional_commits``), with only the old-side line numbers of the last
three moved by 93, in 387 lines against 532. ``make eco-sources`` applies all three patches, and the
patched source tree in ``build/eco/src`` is the same, file for file (``diff -r``), as the one made
from the previous commit; the ECO bench has the same SHA-256 (``79a5afb6...``) before and after.

Result
------

.. list-table:: Runs passed on seeds 1 to 30
   :header-rows: 1

   * - Run
     - Base, ``r36``
     - ECO, ``r36`` (present patch)
     - Base, ``r42``
     - ECO, ``r42``
   * - ``commit_accept``
     - 21
     - 30
     - 30
     - 30
   * - ``workload``, ``commit_bound``, ``core_reset``, ``reg_reset``, ``backpressure``, ``errors``, ``long_list``, ``long_walks``, ``regport``, ``random``, each
     - 30
     - 30
     - 30
     - 30
   * - All 330
     - 321
     - 330
     - 330
     - 330

The target passed, 660 of 660 against r36's 651 of 660, and exited 0::

    test=commit_accept     30/30     30/30
    PASS bench seeds: 660 of 660 runs passed over seeds 1 to 30, table in build/bench_seeds/summary.txt

On every seed of both revisions ``commit_accept`` printed ``4 of 4 met`` and
``offers led the commits' first words by 6 to 6 cycles``, so the fourth section's stimulus is the
same as with the fixed lead. Its next-hop lookups after an acceptance cycle numbered 4 to 7; they
numbered exactly 4 on seeds 5, 6, 9, 11, 15, 17, 19, 25 and 28, which r36's base failed, so there the
four new commits gave all of them. Seed 5 of the base, for instance::

    next-hop commits under lookups of their own entry: 4 of 4 met before, in and after the acceptance cycle
    offers led the commits' first words by 6 to 6 cycles
    next-hop lookups before 6, in 6, after 4 the acceptance cycle
    BENCH PASS

The base's ``commit_accept`` took 12,169 to 12,358 cycles of its 20,000-cycle limit. The ECO
revision printed the same lines as the base for the four sections on every seed, and its conditional
commits counted 4 to 11 bypassed reads with the flag set and 4 to 9 with it clear, after at most 15
flips, as in r36.

Checked besides
---------------

On ``cf1b272``, at the default seed:

=================================================================== ======================================= ====================
Command                                                             Result                                  Simulated
=================================================================== ======================================= ====================
``signoff run signoff/eps_slice.toml --only lock,design,bench``     lock 2/2, design 14/14, bench 15/15     11.6 s
``signoff run signoff/daroca_eps.toml --only lock,design,bench``    lock 2/2, design 14/14, bench 16/16     14.1 s
``make eco-bench``, ``eps_slice``                                   design 14/14, bench 15/15               12.1 s
``make eco-bench``, ``daroca_eps``                                  design 14/14, bench 16/16               15.1 s
=================================================================== ======================================= ====================

Each ended in SIGNOFF PARTIAL, as ``--only`` makes it, with no failed item. The first two ran with
``-j 4`` and ``--out build/fn_slice`` and ``build/fn_top``, and ``make eco-bench`` under ``taskset -c 0-3``.
The top's ``commit_accept`` in sign-off's simulator (Verilator) printed ``4 of 4 met``, the lead of 6
and next-hop lookups before 6, in 8 and after 7 the acceptance cycle, and the ECO revision's
``4 skip with the flag set, 4 keep with it clear, after 3 flips``, as r36 had it.

Sign-off's simulator also ran the base's and the ECO revision's ``commit_accept`` of those builds with
``+seed=1`` to ``+seed=30``: 30 of 30 passed in each, with ``4 of 4 met`` on every seed, where r36 had
counted 8 failures of the base.

Mutants 105 and 108 of the slice's draw (tb/README.rst), written again by hand in a copy of
``eps_slice_decode`` outside the tree, with the bank-3 term held at 1 in all four slices, failed the
new base bench's ``commit_accept`` on all 30 seeds in the simulator with a ``reg_ack`` mismatch. The
cycles at which they fail were not traced to the sections again. Sign-off's mutants, coverage and
gate-level checks were not run, since this run changes only the bench's ``commit_accept``.
