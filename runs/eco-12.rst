eco-12: ECO round 1 on the release 1.1 base
===========================================

Round 1 (eco/round1.tcl with flow/vt_swaps.tcl), run by ``make
signoff`` at commit 2d8290e in the release 1.1 build folder on route-05's
final database, four threads, 690 s; its swaps made on a copy of the base
(6 s). From build/mlsd_eco/round1_report.txt (STA at 941 ps on the base's
extracted parasitics)::

                                     before      after
    setup worst, SS                   -33.6      -31.4 ps
    TNS setup, SS                  -11719.5     -135.7 ps
    failing endpoints, SS              1177         12
    hold worst, FF                      2.9        2.9 ps
    SRAM input hold worst, FF          12.5       12.5 ps
    Vt swaps 1493, of which flops for setup by flow/vt_swaps.tcl 47, flops driving SRAM inputs 0, undone 0
    SLVT 12387 of 125736 standard cells, 9.9%

It leaves 12 endpoints, against 9 on release 1.0's base (eco-11), and a
worst path 18.7 ps worse: the base's routed repair has already moved the
launch and capture flops of its worst u_event.sum_correlation paths to
SLVT (route-05), so round 1 has less left to swap there. Rounds 2 and 3
follow on this database; the session ended while round 2 ran, so they
and the ECO's sign-off are still to run.
