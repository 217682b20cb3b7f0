release-1.2: the release bars on both revisions
===============================================

``signoff run signoff/mlsd.toml --release -j 4 --out build/release/mlsd``
and ``signoff run signoff/mlsd_eco.toml --release -j 6 --out
build/release/mlsd_eco``, in the clone that built the ECO, on the
databases that signoff-14 (base) and signoff-15 (ECO) had judged, on
2026-12-28. The base's run (17:20 to 18:11 UTC) read runs/signoff.csv
with signoff-14's base record; it ran beside ECO round 3's box route and
the ECO's sign-off. The ECO's run (18:41 to 19:18 UTC) began after
signoff-15 had written the ECO's record into runs/signoff.csv, and ran
beside the ECO's own checks, ``make views`` and ``make view-ports``.
signoff/pending held only the local-skew row of the project's own clock
tree check.

Both read SIGNOFF PASS (exit 0)::

    mlsd       PASS  slack        42 of 42 items passed, 1352 s
               PASS  routing      6 of 6 items passed, 2516 s
               PASS  drc          3 of 3 items passed, 2915 s
               PASS  record       23 of 23 items passed
               SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
               3,016 s

    mlsd_eco   PASS  slack        42 of 42 items passed, 1038 s
               PASS  drc          3 of 3 items passed, 2018 s
               PASS  routing      6 of 6 items passed, 2186 s
               PASS  record       24 of 24 items passed
               SIGNOFF PASS mlsd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
               2,205 s

Every check passed under the release bars, and the record check found
the figures of runs/signoff.csv again (23 for the base, 24 for the ECO,
among them setup +5.2 and +2.1 ps at SS, hold +8.8 and +8.2 ps at FF and
2,252 changed cells). The frozen check does not apply to the base, which
freezes nothing; the kit has no antenna rules; no rebuilt view, level or
fault run is listed.

Verdict of release 1.2: both revisions are signed off at the release
bars. The project's own local-skew target (under 30 ps) is missed at
35.2 ps (base) and 60.1 ps (ECO) and stands in signoff/pending; it is not
a check of ``signoff``.
