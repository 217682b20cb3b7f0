eco-15: ECO rounds 1 and 2 on the release 1.2 base
=================================================

``make -o build/mlsd/final.odb eco-round1`` and then ``eco-round2`` on
signoff-14's final database, in a clone of commit fc7fc09, on
2026-12-28.

Round 1 (797 s), from build/mlsd_eco/round1_report.txt::

                                 before      after
    setup worst, SS                   -33.8      -26.6 ps
    TNS setup, SS                  -13888.9    -1008.7 ps
    failing endpoints, SS              1163         94
    hold worst, FF                      8.8        5.9 ps
    Vt swaps 2103, SLVT 11.1% of standard cells

Release 1.1's round 1 left 12 endpoints at -31.4 ps (eco-12); this base
leaves 94, most of them the event unit's correlation sums.

Round 2's session (341 s) split the long nets on the failing paths. Its
estimate after the incremental global route reads worse than round 1:
worst setup -35.0 ps at SS, 80 failing endpoints.

Round 2's route (flow/eco_route.tcl, whole database, 8 threads) did not
pass::

    eco_route: 55 nets without wires
    attempt 1 stopped on gen_engine[6]...path_metric[52]/SE (DRT-1231); net15787 routed again
    attempt 2 stopped on gen_engine[4]...metric[3]/SI (DRT-1231); gen_engine[4].u_engine._00465_ routed again
    55 nets routed in 3 attempts, 447 violations left in the router's check, 6662 s

The two DRT-1231 stops are at the same pins as in the clock-pin stage's
first form (route-08). Of the 447 violations, 185 are metal spacing,
153 shorts and 96 end-of-line keep-out; the nets most named are VDD
(83) and VSS (75), then two signal nets. They were not read further. The
ECO revision is therefore not built on the release 1.2 base: round 2
makes timing worse in its estimate, and its route leaves violations
against the power grid.
