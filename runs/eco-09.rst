eco-09: ECO round 3 on the repair-04 base, in ECO_ROUNDS
========================================================

Round 3 (eco/round3.tcl) on round 2 of eco-08, as a ``make`` stage
(``make eco-final`` at commit 39775b4, four threads). It is the round of
eco-06 (capture flops clocked later by buffers on their leaf clock nets,
capped at 397 ps of insertion; launch flops of the paths still short
clocked one tree level earlier; pads on the scan inputs that lose hold;
a few SLVT swaps), now run through routing for the first time.

The round
---------

From build/mlsd_eco/round3_report.txt (estimated parasitics on the
changed nets)::

                                     before      after
    setup worst, SS                   -30.1        3.8 ps
    TNS setup, SS                    -360.5        0.0 ps
    failing endpoints, SS                28          0
    delayed flops hold, FF                        14.0 ps
    raised flops hold, FF                         14.8 ps
    later registers hold, FF                      14.8 ps
    clk insertion latest, SS                     396.6 ps
    capture flops delayed 37 on 18 leaf nets, clock buffers 22, scan-input buffers 36
    launch flops clocked one level up 18 of 18 tried, registers clocked later 59, Vt swaps 5
    cells changed 63, moved in legalisation 0, and 18 flops on a new clock net
    nets to route again 130

The round took 638 s. The router took the 130 nets and 145 held nets
released beside changed cells. Its first pass ended with 2 violations
after ten iterations (2,315 s); the two held nets in them were released
and routed in a second pass, which spent most of its 2,038 s on pin
access for the whole block. Both passes with the DEF and splice took
4,556 s and peaked at 9.6 GB; ``eco_wires`` passed.

RCX and STA on the routed round (logs/eco_round3_extract.log)::

    setup worst, SS                     2.7 ps
    TNS setup, SS                       0.0 ps
    failing endpoints, SS                 0
    hold worst, SS                     16.2 ps
    hold worst, FF                      9.2 ps
    SRAM input hold worst, FF          10.9 ps
    SLVT 13007 of 121733 standard cells, 10.7%

Own checks against the base
---------------------------

::

    eco_count: added 77, removed 11, resized 10, vt_swapped 2628, moved 7, pin_swapped 0, reconnected 221
    eco_count PASS: 2933 of 121667 standard cells changed, 2.41% (limit 5%, 6083), 0 flops added
    root_gates PASS: 11 root clock gates with their drive from clk and their registers unchanged

The 221 reconnected cells are the 18 flops clocked one level up, the
capture flops behind the new leaf buffers, the scan flops behind the new
pads and the loads of round 2's group buffers.

Routing check
-------------

Before the sign-off, ``signoff run signoff/mlsd_eco.toml --only routing``
(its own output folder, 12 cores, 37 minutes) judged the round's final
database. It found 87 router-rule markers: the base's 10 and 77 more, each
beside a net that round 2 (60) or round 3 (17) routed again with every
other net held as special wiring. Most lie on M4 and M5, where round 2
routes its long nets::

    rules/Lef58EolKeepOut      M2 6, M3 3, M4 33, M5 9
    rules/Lef58SpacingEndOfLine M2 1, M3 1, M4 11, M5 1
    rules/Corner_Spacing       M2 14, M4 4
    rules/Metal_Spacing        M4 4

The cause is the one of the base's markers (runs/repair-04, repair-05):
the router does not judge these rules against held special wiring. The
rounds use the same router as the base's repair (flow/route_changed.sh,
scripts/hold_nets.py), so they are listed in signoff/pending with the
base's attempts, and the fix of the base's rows is to be applied to the
rounds as well. Whether the kit's DRC deck also finds the four
Metal_Spacing markers on M4 is for the sign-off's drc check to show.

Sign-off
--------

The ECO revision's whole run in signoff-08 judged round 3 as its final
database: setup +2.7 ps at SS, +228.5 ps at TT and +303.1 ps at FF; hold
+16.2, +13.9 and +9.2 ps at SS, TT and FF in both modes; slew at most
0.3087 ns; frozen passed (77 added, 11 removed, 2,638 resized, 7 moved,
506 nets rerouted; 2,733 by the goal's formula). The own checks gave
SLVT 10.7%, clk insertion 395.7 ps and local skew 52.7 ps at SS (the
useful skew of this round; target under 30 ps missed), and scan shift
through all 16 chains passed. The verdict was SIGNOFF FAIL, on 10 M4
spacing errors of the kit's DRC deck beside the re-routed nets
(signoff-08).
