Bench runs over 30 seeds on the release 1.4 bench
=================================================

Run ``r50``: ``make bench-seeds`` on a clean clone of ``6d6b6a0``, which runs the eleven distinct bench runs of each revision at RTL in the simulator with ``+seed=1`` to ``+seed=30``, 660 runs in all. It ran with ``BENCH_SEEDS_JOBS=2`` under ``taskset -c 0-3``, from 18:09:09 to 18:13:48 UTC (4 min 39 s). The pass counts are in ``excerpts/bench_seeds_r50.txt``.

Release 1.4's figure of 660 of 660 came from run ``r42`` on ``cf1b272``, whose RTL, bench, reference model and ECO patches are those of ``c83d8e9``. This run repeats it on the present main, whose RTL, bench, model, patches and ``scripts/bench_seeds.py`` are those of ``c83d8e9`` file for file (``git diff c83d8e9 6d6b6a0`` changes only ``tb/README.rst`` below ``tb/``).

Result
------

Every run of both revisions passed on every seed, and the target exited 0::

    test=commit_accept     30/30     30/30
    PASS bench seeds: 660 of 660 runs passed over seeds 1 to 30, table in build/bench_seeds/summary.txt

``commit_accept`` printed ``4 of 4 met`` for the next-hop commits under lookups on all 30 seeds of the base, and ``offers led the commits' first words by 6 to 6 cycles`` on all 30 seeds of each revision, as in run ``r42``.
