release-1.0: the release bars on both revisions
===============================================

``signoff run signoff/mlsd.toml --release`` and
``signoff run signoff/mlsd_eco.toml --release`` were run in the clean
clone of commit 5f2120f that signoff-09 had used, on the same databases,
six cores each, side by side, each with an ``--out`` folder of its own:
the base from 06:00 to 07:14 UTC, the ECO from 06:24 to 07:33. A first
start of both at 04:38, beside signoff-09, was stopped after 7 minutes
because the four runs together left too little memory. Small router
probes of repair-06 ran beside them under a memory guard, which stopped
only the probes.

With ``--release`` an open item fails, so the rows of signoff/pending
no longer turn a failed check into OPEN::

    mlsd       FAIL  routing      5 of 7 items passed, 4414 s
               PASS  record       23 of 23 items passed
               SIGNOFF FAIL mlsd (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

    mlsd_eco   FAIL  drc          3 of 4 items passed, 3410 s
               FAIL  routing      5 of 16 items passed, 4252 s
               PASS  record       24 of 24 items passed
               SIGNOFF FAIL mlsd_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults

Both exited 1. What fails is exactly what signoff-09 lists as open: the
base's 10 router-rule markers on M2 (7 corner spacing, 3 end-of-line
keep-out), the ECO's 87 router-rule markers and its 10 M4.S.2 errors of
the DRC deck. Every other check passed, and the record check found the
figures of runs/signoff.csv again (23 for the base, 24 for the ECO).

Verdict of release 1.0: the release bars are not met. The misses are
listed with their figures, causes and attempts in signoff/pending and in
doc/release-1.0.rst.
