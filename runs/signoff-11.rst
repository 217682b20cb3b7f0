signoff-11: make signoff again on the release 1.1 build, with the stale rows gone
================================================================================

``make signoff`` (with ``--record``) was run as one command in the clone
of the release 1.1 build, at commit 1895ccf, from 07:23 to 08:40 UTC on
2026-12-27. Its build folder is the one that signoff-10 filled from
empty (empty at 2026-12-26 19:55:21 UTC); the commits since 1c9db97
change only run records, documents, runs/signoff.csv and
signoff/pending, so no stage's content stamp changed and no stage was
built again. Both sign-offs ran side by side, six cores each, and the
own checks after them. Nothing else ran beside the sign-offs.

Verdicts
--------

Both read SIGNOFF PASS::

    mlsd       PASS  slack        39 of 39 items passed, 1282 s
               PASS  drc          3 of 3 items passed, 2996 s
               PASS  routing      6 of 6 items passed, 3297 s
               PASS  goals        3 of 3 items passed
               SIGNOFF PASS mlsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    mlsd_eco   PASS  slack        39 of 39 items passed, 1568 s
               PASS  frozen       4 of 4 items passed, 795 s
               PASS  drc          3 of 3 items passed, 3052 s
               PASS  routing      6 of 6 items passed, 3393 s
               PASS  goals        4 of 4 items passed
               SIGNOFF PASS mlsd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's sign-off ended at 08:18 and the ECO's at 08:20 UTC. The
record check does not apply outside ``--release``; ``--record`` wrote
the same 21 and 22 figures to runs/signoff.csv as signoff-10, so the
file did not change. The figures (setup +5.4 / +1.9 ps at SS, hold
+2.9 / +4.8 ps at FF, 1.52 / 1.58% IR drop on VDD, 171.8 / 177.9 mW,
1,543 changed cells by the goal's formula) are those of signoff-10.

Own checks
----------

Every own check passed but the clock-tree report, with the figures of
signoff-10: scan shift (16 chains, 12,870 flops, both revisions),
four-state simulation, SLVT 8.7 and 9.9%, region utilization 55.1 /
58.6 / 54.6 and 54.7%, idle power 12.5% in both (389 and 388 s), 1,621
changed cells (1.29%, no flop) and the 11 root clock gates unchanged.
The clock-tree report read, as before::

    clock_tree clk FAIL: insertion 374.7 ps (limit 400), local skew 56.2 ps (limit under 30), slow corner, build/mlsd/final.odb
    clock_tree clk FAIL: insertion 374.7 ps (limit 400), local skew 56.1 ps (limit under 30), slow corner, build/mlsd_eco/final.odb
    make base-signoff: failed: clock-tree-report
    make eco-signoff: failed: clock-tree-report

so ``make signoff`` exited with status 2 on the local-skew target alone,
which stands in signoff/pending (row ``clock_tree_skew``). The cause of
its rise from 40.0 ps was read after this run (runs/cts-06).

Verdict: with the layout rows removed, one ``make signoff`` of the
databases built from the empty folder signs off both revisions.
