signoff-06: sign-off of the buffered repair, pending rows not yet updated
========================================================================

``make signoff`` was run as one command in a fresh clone of commit
a478cb9 (held wires flush, buffering on), with its build folder linked to
the one that holds route-03. Make reran the routed repair (repair-04), the
final database, the GDS and ECO round 1, then both sign-offs with
``--record`` and the own checks. It took 3 h 10 min, of which the repair
route was 68 minutes.

Both verdicts were FAIL, for two reasons. The slew rows of
signoff/pending had nothing left under them, which the sign-off counts as
a failure::

    FAIL  electrical   13 of 14 items passed, 1303 s
            fail pending/slew/*: nothing fails under the pending row mlsd:electrical:slew/*: remove the row

And the router's rule check found markers beside the nets that the repair
routed again, the same 10 in both revisions::

    PASS  drc          3 of 3 items passed, 2994 s
    FAIL  routing      5 of 7 items passed, 3902 s
            fail rules/Corner_Spacing/M2: 7 in .../routing/violations.txt: gen_engine[0].u_engine._04922_ and net10387 at 11.930 49.545 um, ...
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: gen_engine[9].u_engine._00394_ and gen_engine[9].u_engine._01748_ at 62.361 122.652 um, ...
    SIGNOFF FAIL mlsd (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mlsd_eco (not signed off): 26 passed; failed: routing, electrical; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Everything else passed in the base, slack and slew at every corner
included. The ECO revision's round 1 made 2,629 swaps and left -34.5 ps
at SS on 53 endpoints. Commit 19c5842 then took the two slew rows out,
put the routing markers into two rows for both revisions, and gave the
ECO setup row the new figures. signoff-07 is the run of that commit.

The own checks of this run gave the figures that signoff-07 records
(skew 40.0 ps missed, all others passing).
