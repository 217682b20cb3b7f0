repair-03: buffering after routing, with a check pass of the new wires
======================================================================

This is repair-02 again, with one more step in flow/route_changed.sh. It
ran on the route-03 database at commit fccce7a, as the first stage of
``make signoff`` in a clean clone, on six threads. It failed in its last
pass, so no database came out of make and neither revision was signed
off in that run.

signoff-04 had found 136 corner-spacing markers (32 in the DRC deck)
between the nets that repair-02 routed again and the nets held as
special wiring, although the router reported none. The router checks
corner spacing only between ordinary nets, so a wire next to a held net
was never judged against it. The fix is to let the router see both sides
of each such pair as ordinary routed nets:

1. Passes one and two route the 232 changed nets and the 215 short nets
   beside the new cells with every other net held, as before, and
   scripts/splice_routes.py copies the result into the database.
2. scripts/hold_nets.py ``--beside 0.3`` then writes a new DEF from that
   database. The 450 routed nets, and every signal net with metal within
   0.3 um of theirs on the same layer (8,797 nets), keep their wires as
   ordinary nets. Clock nets and the rest are held as special wiring.
   The global router gives no guides to nets that already have wires, so
   the script writes guides around each kept wire (0.5 um on each side)
   and the routing session reads them with ``read_guides``.
3. Pass three routes nothing new. The router's first three iterations
   leave nets with wires alone (``RipUpMode::INCR``) and only count what
   breaks a rule, and from the fourth on it rips up and mends. It stops at
   the tenth, like the first pass, and releases the nets in what is left.
   Pass four routes those nets.
4. The wires of all kept nets are copied back, and scripts/eco_wires.py
   checks that every net outside the list kept its geometry.

From logs/repair_route.log::

    hold_nets: 122251 nets held as special (4845212 shapes), 232 to route, 215 released beside changed cells and 0 kept routed beside the listed nets
    route_changed: 3 violations, 3 held nets in them released for the next pass
    route_changed: routed in 1960 s, 0 violations
    route_changed: routed in 1592 s, 0 violations
    hold_nets: 113451 nets held as special (4135887 shapes), 450 to route, 0 released beside changed cells and 8797 kept routed beside the listed nets
    [INFO DRT-0199]   Number of violations = 3568.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 15.
    route_changed: 13 violations, 8 held nets in them released for the next pass
    route_changed: routed in 3495 s, 0 violations

Pass three started from 3,568 markers. In a trial on the eco-03 database
most of them were end-of-line keep-out on M2 to M4; this run's report of
them is not kept, since the router writes its report only at the end. The
router's first three iterations took 11 to 12 minutes each and changed
nothing, as they must. From the fourth on it mended the markers down to
84, then 15, and stood at 13 from the sixth iteration to the tenth (nine
end-of-line keep-out, two metal spacing, one end-of-line spacing and one
short, all on M2). It released 8 nets for pass four. The pass took 58
minutes and peaked at 22.3 GB.

Pass four then failed ten minutes in::

    route_changed: 8 nets to route
        Completing 30% with 24 violations.
    [ERROR DRT-1231] Pin u_event.step_samples\[22\]$_DFF_P_/SE does not have access point
    Error: route_changed.tcl, 86 DRT-1231

and ``make signoff`` stopped with it (2 h 29 min after its start). Pass
four reads the DEF of pass three, in which the 8,797 kept nets still have
wires but, unlike in pass three, no guides, because it runs the global
router for the released nets only. The router's memory climbed to 32.4 GB
at 40% of the first iteration against 17 to 22 GB in the other passes,
and it stopped on a scan-enable pin that none of the changed nets touch.
Both point at the kept nets without guides. The closing notes of the
sign-off tool describe the same error on incremental routes of routed
blocks.

The run was then finished by hand, in a scratch folder, from the files
it had left. The wires of pass three were spliced into the database, the
8 released nets had their wires taken up, and the first two passes of
flow/route_changed.tcl routed them with every other net held (275 s, 0
violations, nothing left for the second pass). scripts/eco_wires.py then
compared the result with route.odb::

    nets routed again 9251, 157203.0 um of wire
    nets with two or more pins and no wire: before 0, after 0
    eco_wires PASS

That database (fill added, and the 140 Vt swaps of the repair list) was
then judged by ``signoff run`` on a scratch copy of signoff/mlsd.toml that
points at it, with ``--only routing,drc,electrical,slack`` (slack in a
second run, since the first one read the database before the swaps and
failed at -22.8 ps, the figure before the repair's swaps)::

    PASS  electrical   13 of 13 items passed, 814 s
    PASS  slack        39 of 39 items passed, 583 s
    figures: period_ns=0.98 setup_slack_ns=0.004707 hold_slack_ns=0.009519
    FAIL  drc          3 of 5 items passed, 1295 s
            fail rule/M2.S.6: 222 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (150.71, 104.89) in mlsd, ...
            fail rule/M3.S.6: 81 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (148.89, 105.67) in mlsd, ...
            note: the deck ran on 80 of the die's 400 windows; --seed draws others

and from the routing check of the same run::

    FAIL  routing      5 of 13 items passed, 2245 s
            fail rules/Corner_Spacing/M2: 1119 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 451 in .../routing/violations.txt
            fail rules/Corner_Spacing/M4: 16, M5: 4, M6: 1
            fail rules/Lef58EolKeepOut/M4: 3, M5: 3; Lef58SpacingEndOfLine/M4: 1

The buffering did what it is for again: no slew pin over 0.32 ns, setup
+4.7 ps at SS and hold +9.5 ps at FF. But the check pass made the corner
spacing worse, not better: 303 DRC markers in a fifth of the die against
32 on the whole die in signoff-04, and 1,591 corner-spacing markers in the
routing check against 136. The router mended the markers that it
sees, between the ordinary nets, by moving the kept neighbours, and every
moved neighbour that ends beside a held wire can break the corner rule
that the router does not judge against special wiring. The 3,568 markers
of pass three were mostly of that kind, so the pass moved thousands of
wires into the blind spot that it was meant to close. This confirms the
cause found in signoff-04, and shows that no ring of ordinary nets around
the changed ones can close it while the rest is held as special wiring.

The check pass, the guides and the release step are therefore taken out
of flow/route_changed.sh again (they are in the history at commits fccce7a
and c58f178), and buffering after routing stays off. A route of the
changed nets that is clean must have every net beside them judged for
corner spacing, which only a detailed route with those nets as ordinary
nets does; the whole block as one such route did not fit in memory
(repair-01).

Also seen on the way:

- The router's first three iterations cost about 11 minutes each on the
  kept nets while they change nothing, so pass three took 58 minutes.
- Editing flow/route_changed.tcl while a route was running broke a trial
  run: OpenROAD reads the script as it goes, and the run failed at its
  end with ``missing close-bracket``. Scripts that a running stage uses are
  now replaced as new files, never rewritten in place.
