eco-14: ECO round 3 on the release 1.1 base, routed by the detailed router against real neighbours
======================================================================================================

Round 3 (eco/round3.tcl: useful skew at the failing capture flops by
delay buffers on their leaf clock nets, with pads on the scan inputs
that then lose hold) on round 2 of eco-13, run by ``make signoff`` at
commit 1c9db97 in the release 1.1 build folder, four threads, and routed
by flow/eco_route.tcl at eight threads on the whole database. Nothing
else large ran beside the route.

The round
---------

From build/mlsd_eco/round3_report.txt (estimated parasitics on the
changed nets)::

                                     before      after
    setup worst, SS                   -27.8       +4.6 ps
    TNS setup, SS                    -136.7        0.0 ps
    failing endpoints, SS                16          0
    hold worst, FF                      0.5        0.5 ps
    delayed flops hold, FF / SS              14.3 / 39.0 ps
    clk insertion latest, SS                     375.4 ps
    capture flops delayed 23 on 13 leaf nets, clock buffers 14, scan-input buffers 16
    launch flops clocked one level up 0 of 0 tried
    cells changed 30, 0 flops on a new clock net
    nets to route again 58

The round took 354 s. Its latest clock insertion, 375.4 ps, is under
the 400 ps budget, so the cap of round 3 did not bind.

The route
---------

From logs/eco_round3_route.log: 58 nets without wires, the round's list,
no DRT-1231 stop::

    pin access                         11.7 min
    iteration 0 (whole die)            32.8 min   180 violations
    iteration 1 (whole die)            31.6 min    76
    iteration 2                         2.6 min    76
    iteration 3                         6.7 min     5
    iteration 4                         0.0 min     5
    iteration 5                         3.9 min     0
    whole session                     5,467 s, peak 45.6 GB

The peak, 45.6 GB in iteration 3, is 4 GB over round 2's and leaves
little of the machine's 48 GB: nothing may run beside this stage.

scripts/eco_wires.py passed: 126,608 unchanged nets kept identical wires,
the 58 changed nets got 395 um, no net is left without wire, and the
router moved 53 unchanged nets (1,998 um), among them the engine clock
nets of engines 0, 1, 4 and 5.

Timing of the routed round
--------------------------

RCX and STA on the routed round (build/mlsd_eco/round3_routed_report.txt)::

    setup worst, SS                    +1.9 ps
    TNS setup, SS                       0.0 ps
    failing endpoints, SS                 0
    setup worst, FF                  +301.3 ps
    hold worst, SS / FF          +27.5 / +4.8 ps
    SRAM input hold worst, FF          11.0 ps

The ECO database (eco/final.tcl, 13 s) and its GDS (156 s) followed, and
``make signoff`` went on to the two sign-offs (runs/signoff-10).

What it decided
---------------

The three rounds, with both routed rounds taken to a clean router check
by the detailed router on the whole database, close the ECO revision at
941 ps on OpenROAD's timing of its extracted parasitics. The estimate of
the round (+4.6 ps) came 2.7 ps above the routed figure.
