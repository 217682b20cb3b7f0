eco-08: ECO round 2 on the repair-04 base, in ECO_ROUNDS
========================================================

Round 2 (eco/round2.tcl: the long ``corr_steps`` fan-out nets on failing
paths split into load groups, stacked buffers taken out, drivers sized,
the long changed nets routed on M4 to M7) on round 1 of eco-07. It is the
first run of the round as a ``make`` stage (``make eco-final`` at commit
39775b4, four threads), now that ``ECO_ROUNDS`` holds rounds 1 to 3.
eco-04 ran the same round by hand on the older repair-02 base.

The round
---------

From build/mlsd_eco/round2_report.txt (estimated parasitics on the
changed nets)::

                                     before      after
    setup worst, SS                   -34.5      -32.9 ps
    TNS setup, SS                    -625.4     -328.3 ps
    failing endpoints, SS                53         26
    nets split 10, buffers added 19, stacked buffers taken out 11
    cells changed 40: resized 10, Vt only 0, added 19, removed 11, moved in legalisation 7
    nets to route again 50, on M4 to M7 24

The round took 624 s. The router took the 50 nets and 193 held nets
released beside changed cells, all in one pass, in 1,750 s (1,981 s with
the DEF and splice) and peaked at 12.9 GB; ``eco_wires`` passed (every
held net kept its wires). RCX and STA on the routed round
(logs/eco_round2_extract.log)::

    setup worst, SS                   -30.1 ps
    TNS setup, SS                    -360.5 ps
    failing endpoints, SS                28
    hold worst, FF                      8.9 ps
    SRAM input hold worst, FF          10.9 ps

Sign-off of the round
---------------------

``signoff run signoff/mlsd_eco.toml -D stage=round2 --only
corners,parasitics,slack,electrical,frozen,goals`` (four cores, its own
output folder), which judges round2.odb with the sign-off's own
extraction:

========================= ===============
figure                    round 2
========================= ===============
setup, func, SS           -30.1 ps (open)
setup, func, TT / FF      +217.0 / +303.9 ps
hold, func, SS / TT / FF  +16.2 / +13.9 / +8.9 ps
hold, shift, FF           +8.9 ps
electrical, corners,      pass
parasitics, frozen
frozen figures            2,633 resized, 19 added, 11 removed, 7 moved;
                          eco_changed_cells 2,670; 240 nets rerouted
eco_count                 2,801 of 121,667 (2.30%), 0 flops added
                          (vt_swapped 2,623, resized 10, reconnected 152)
========================= ===============

The ``goals`` check reported an error in this partial run, because two of
the locked goals (bench throughput and die area) are figures of checks
that ``--only`` left out; ``eco_changed_cells`` lay within its bound. The
verdict of a partial run is no sign-off; the whole run of the revision is
in the make signoff record of this session.

The round gains 4.4 ps on the worst path and halves the failing
endpoints, about what eco-04 gained on the older base (3.7 ps). The 28
endpoints left are the ``sum_correlation`` capture flops behind the split
trees; round 3 takes them on (eco-09).
