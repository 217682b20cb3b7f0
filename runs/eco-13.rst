eco-13: ECO round 2 on the release 1.1 base, routed by the detailed router against real neighbours
======================================================================================================

Round 2 (eco/round2.tcl) on round 1 of eco-12, run by ``make signoff``
at commit 1c9db97 in the release 1.1 build folder, and the first make
run of flow/eco_route.tcl on a real round: the round's database is
written with its changed nets unrouted and their global routes kept as
guides, and OpenROAD's detailed router then runs on the whole database
in a session of its own, eight threads, with no timer and no parasitics.
Nothing else large ran beside it.

The round
---------

From build/mlsd_eco/round2_report.txt (estimated parasitics on the
changed nets)::

                                     before      after
    setup worst, SS                   -31.4      -28.0 ps
    TNS setup, SS                    -135.7      -92.0 ps
    failing endpoints, SS                12         13
    hold worst, FF                      0.3        0.3 ps
    nets split 4, buffers added 9, stacked buffers taken out 5
    cells changed 17: resized 3, Vt only 0, added 9, removed 5, moved in legalisation 3
    nets to route again 20, on M4 to M7 6

The round took 397 s.

The route
---------

From logs/eco_round2_route.log. The database held 23 nets without wires:
the round's list of 20, and three more (``u_event._01722_``,
``net11660``, ``net13442``, each beside a changed buffer) whose wires
``global_route -end_incremental`` took up after eco/round2.tcl had
written its list. The router routed all 23; the list in
round2_nets.txt misses the three, and eco_wires counts them among the
moved neighbours below. No DRT-1231 stop came, so the retry of the
script was not needed::

    pin access                         10.2 min
    iteration 0 (whole die)            37.3 min   369 violations
    iteration 1 (whole die)            36.8 min   111
    iteration 2                         3.6 min   102
    iteration 3                         2.9 min     0
    whole session                     5,534 s, peak 41.6 GB

By rule after iteration 0: metal spacing 116 (M1 34, M2 70), shorts 103
(M4 47, M5 26), end-of-line keep-out 69, cut spacing 32, end of line 13,
recheck 33. They are the router's own marks between the new wires and
their neighbours, which it then mended by moving both. The router's
check of the whole die ends with none.

scripts/eco_wires.py (``--neighbours-may-move``) passed: 126,603
unchanged nets kept identical wires (717,124 um), the 20 changed nets
got 553 um, no net with two or more pins is left without wire, and the
router moved 66 unchanged nets (2,597 um of wire). Among those are the
clock nets of engines 0, 1, 3, 4, 5 and 6 (``gen_engine[*].engine_clk``),
whose new wires are in the extraction below; no clock cell changed.

Timing of the routed round
--------------------------

RCX and STA on the routed round (build/mlsd_eco/round2_routed_report.txt)::

    setup worst, SS                   -27.8 ps
    TNS setup, SS                    -136.7 ps
    failing endpoints, SS                16
    setup worst, FF                  +299.9 ps
    hold worst, SS / FF          +27.5 / +3.0 ps
    SRAM input hold worst, FF          12.5 ps

All 16 failing endpoints are ``u_event.sum_correlation`` flops launched
by ``u_event.corr_steps`` flops, the paths of design review D7; round 3
works on them with useful skew.

What it decided
---------------

The detailed router on the whole database routes a round's changed
nets to a clean rule check in one make stage, within the memory of a
full route, in about an hour and a half: two whole-die iterations of
about 37 minutes each and two short ones. Whether the sign-off's routing
check and DRC deck agree is judged by the ECO's sign-off.
