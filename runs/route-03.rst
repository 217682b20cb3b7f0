route-03: detailed routing of grt-03, routed repair and final database
======================================================================

Detailed routing of grt-03 at commit 2eba2cf (flow/drt.tcl, eight
threads), then the routed repair stage with same-footprint Vt swaps only
(``-skip_last_gasp -match_cell_footprint``), fill and the GDS. Routing
took 8,668 s and peaked at 39.5 GB. Violations by pass were 36,542,
4,867, 3,419, 88, 10, 10 and 0.

From build/mlsd/repair_report.txt and final_report.txt::

    cells 126524, Vt swaps 140, cells added or changed 140, nets routed again 0
    misses on the routed parasitics: hold 0, slew or capacitance 25, not buffered
                               before      after
    slow setup worst            -22.8        4.7 ps
    fast hold worst               2.1        2.1 ps
    TNS setup                  -413.9        0.0 ps

Every swap of the repair is in the routed database this time, since the
stage no longer resizes across footprints (route-02 lost three upsizes
that way).

The slew misses are all on one net of engine 2, ``net10368``, which a
BUFx10 made by placement's repair_design drives into 99 AO21 and OA21
inputs over a 19 x 15 um box. Read on final.odb with its SPEF at SS::

    Pin capacitance: 32.43-54.33
    Wire capacitance: 26.06-26.06
    Number of loads: 99
    gen_engine[2].u_engine._09832_/A2 ^ 235.04:324.64 v 226.82:312.32

The 15% margin of grt-03 did not reach it, so the estimate was more than
15% under the routed slew on this net. The cause is the fanout that
placement leaves on one buffer, not the distance: the next rebuild will
give repair_design a fanout limit, so that nets like this one become trees.

======================= =========== ===========
figure                  route-02    route-03
======================= =========== ===========
routing time            9,396 s     8,668 s
routing peak memory     39.3 GB     39.5 GB
router violations       0           0
setup SS, repair stage  +5.0 ps     +4.7 ps
hold FF, repair stage   --          2.1 ps
Vt swaps after routing  187 (+3)    140
slew pins over, SS      18          25
======================= =========== ===========

The layout picture is runs/route-03.png, with the track use by tile in
runs/route-03-use.png (fullest 4 um tile at 75% of one layer's tracks).
