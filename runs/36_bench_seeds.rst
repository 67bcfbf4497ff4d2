Bench runs over 30 seeds
========================

Run ``r36``: ``make bench-seeds`` on commit ``e27461c``, which runs the eleven distinct bench runs of
each revision at RTL in the simulator with ``+seed=1`` to ``+seed=30``, 660 runs in all (the two
``random`` entries of the design descriptions differ only in their seed). The target ran once with
the earlier ECO bench patch and once with the present one. The pass counts and failure lines are in
``excerpts/bench_seeds_r36.txt``.

Cause
-----

With the earlier patch, ``commit_accept`` failed on 9 of the 30 seeds in both revisions, on the same
seeds (5, 6, 9, 11, 15, 17, 19, 25 and 28) and with the same line::

    next-hop lookups before 2, in 2, after 0 the acceptance cycle
    BENCH FAIL: next-hop lookups did not meet the acceptance cycle

Every other run passed on every seed. The miss lies in the first section of the run, whose twelve
next-hop commits land at random points of traffic over four next hops. A lookup counts as after the
acceptance cycle only while the write is still pending, so the lookup in that cycle must read the
same bank, which holds the write, and the next lookup must read the same next hop. Each commit meets
that by chance, roughly one time in nine, and on these seeds none of the twelve did. The fourth
section, whose calibrated lead had been named as the cause, commits no next hop, and it met its
twelve runs of four head reads on every seed of both revisions. The sign-off command's simulator
(Verilator) gives the base 8 failures on the same run and line (seeds 7, 9, 11, 18, 21, 24, 26 and
28), because its random streams differ from the simulator's.

Fix
---

The ECO bench patch adds four next-hop commits to the first section, each under lookups of the
committed next hop in every cycle. The offers switch to that next hop, the request goes out once the
model has dispatched eight such lookups in a row, and the offers switch back once the model has
written the entry. Each commit then meets lookups before, in and after its acceptance cycle whatever
the latencies of the register port and the commit engine, and the run fails if one does not
(``4 of 4 met`` on every seed). The patch also replaces the fourth section's fixed lead of six cycles
by one measured in the run: the cycles from a commit's first word on ``tbl_*`` to its acceptance
cycle, less those from a dealt offer to its pop. It came out at 6 for every burst of every seed, so
the section's stimulus is unchanged.

The conditional commits are unchanged. On the 30 seeds the reads in an acceptance cycle that the
bypass decides numbered 4 to 11 with the flag set and 4 to 9 with it clear, after at most 15 of the
24 flips that the section allows. On the default seed the simulator counts 7 and 5, and sign-off's
simulator 4 and 4, where run ``r33`` counted 12 and 4 with the earlier patch. The new commits draw
random numbers and take time ahead of this section, so its commits meet the traffic elsewhere.

.. list-table:: Runs passed on seeds 1 to 30
   :header-rows: 1

   * - Run
     - Base
     - ECO, earlier patch
     - ECO, present patch
   * - ``commit_accept``
     - 21
     - 21
     - 30
   * - ``workload``, ``commit_bound``, ``core_reset``, ``reg_reset``, ``backpressure``, ``errors``, ``long_list``, ``long_walks``, ``regport``, ``random``, each
     - 30
     - 30
     - 30
   * - All 330
     - 321
     - 321
     - 330

The base's nine misses stay, because its bench is locked. The target therefore still fails, on those
nine rows alone. The run with the earlier patch is the target's bad input, which it refused with 18
failing rows and a non-zero exit. With the simulator's name replaced by a missing program, every run
ended without a verdict and the target failed.

Checked besides
---------------

``make eco-bench`` passed both levels' ``design`` and ``bench`` checks on the default seed. The
sign-off command's simulator also ran the present ECO bench's ``commit_accept`` on seeds 1 to 30, and
every seed passed. The gate-level runs of the ECO bench and the mutants were not run, since they need
the revision's netlists. The patch changes only the bench, so the gate-level runs take the same files
and runs as before.
