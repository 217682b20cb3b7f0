signoff-04: sign-off of repair-02, from a clean checkout
========================================================

``make signoff`` was run as one command in a fresh clone of commit
95399cc, with its build folder linked to the one that holds repair-02.
Make found every stage up to the GDS unchanged, reran ECO round 1 on the
new base (2,848 swaps, -34.6 ps at 941 ps, the same 50 endpoints as
eco-02) and ran both sign-offs with ``--record``. A first attempt at commit
ac24947 was stopped after 25 minutes, because its electrical check failed
on the slew row in signoff/pending that nothing fell under any more.

The lines that decided something, for ``mlsd``::

    PASS  electrical   13 of 13 items passed, 1275 s
    PASS  slack        39 of 39 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1957 s
    FAIL  drc          3 of 5 items passed, 2684 s
            fail rule/M2.S.6: 27 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (42.36, 71.18) in mlsd, ...
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (11.40, 58.11) in mlsd, ...
    FAIL  routing      5 of 7 items passed, 3520 s
            fail rules/Corner_Spacing/M2: 101 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 35 in .../routing/violations.txt
    SIGNOFF FAIL mlsd (not signed off): 26 passed; failed: routing, drc

and for ``mlsd_eco`` the same drc and routing failures, with setup at
941 ps open (-34.6 ps): ``SIGNOFF FAIL mlsd_eco (not signed off): 26
passed; failed: routing, drc; open: slack``.

The buffering fixed what it was for. Slew passes at every corner, setup
is +4.7 ps at SS, hold is +10.0 ps at FF (was +2.1 ps), IR drop is 1.62% on
VDD and 1.37% on VSS, and power is 171.4 mW. But the routes of the changed
nets break the corner-to-corner spacing rule against wires of the held
nets. Of the 32 DRC markers, 30 lie between a net that was routed again
and a held one, and 18 of them along the two new BUFx16f branches of the
slew net. The router in flow/route_changed.sh had reported 0 violations,
so it does not check this rule against special wiring.

So the held-net route is not clean enough for the base, and buffering
after routing is off again by default (MLSD_REPAIR_BUFFERS=1 turns it on).
signoff-05 signs off the base without it. The own checks of this run were
stopped before they ended, since the database they judged is not kept.
The next step for this route is to hand the held nets beside the new
wires to the router as ordinary routed nets, so that it checks the pairs.
