release-1.1: the release bars on both revisions
===============================================

``signoff run signoff/mlsd.toml --release`` and
``signoff run signoff/mlsd_eco.toml --release`` were run in the clone of
the release 1.1 build at commit cb721eb, on the databases that
signoff-10 had judged, six cores each, side by side, each with an
``--out`` folder of its own (build/release/mlsd and
build/release/mlsd_eco), from 06:03 UTC. The commit differs from the
one that ran signoff-10 only in run records, runs/signoff.csv (that
run's ``--record``) and signoff/pending, from which the layout rows were
removed because signoff-10 found nothing under them. Nothing else ran
beside them but the end of ``make signoff``'s own checks (idle power,
until 06:27).

Both read SIGNOFF PASS (exit 0)::

    mlsd       PASS  slack        39 of 39 items passed, 1494 s
               PASS  drc          3 of 3 items passed, 2893 s
               PASS  routing      6 of 6 items passed, 3362 s
               PASS  record       23 of 23 items passed
               SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    mlsd_eco   PASS  slack        39 of 39 items passed, 1680 s
               PASS  drc          3 of 3 items passed, 2926 s
               PASS  routing      6 of 6 items passed, 3376 s
               PASS  record       24 of 24 items passed
               SIGNOFF PASS mlsd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base ended at 06:58 and the ECO at 06:59 UTC. Every check passed
under the release bars, the record check found the figures of
runs/signoff.csv again (23 for the base, 24 for the ECO, among them
setup +5.4 and +1.9 ps at SS, hold +2.9 and +4.8 ps at FF and 1,543
changed cells), and no open item was left to fail. The frozen check does
not apply to the base, which freezes nothing; the kit has no antenna
rules; no rebuilt view, level or fault run is listed.

Verdict of release 1.1: both revisions are signed off at the release
bars. The project's own local-skew target (under 30 ps) is still missed
at 56.2 and 56.1 ps (signoff-10) and stands in signoff/pending; it is
not a check of ``signoff``.
