repair-02: buffering after routing, with only the changed nets routed
=====================================================================

The routed repair stage was rebuilt around the slew net that route-03 left
(``net10368`` of engine 2, 99 loads on one BUFx10, 0.338 ns at FF). This is
the third attempt at that net, after centring the high-fanout flops and the
15% slew margin before routing. It ran on the route-03 database at commit
ac24947 (``make repair``, then ``make final``).

The cause is in the wire, not in the driver. Read on final.odb of route-03
with its SPEF, the BUFx10 output switches in 84 to 112 ps at SS and 20 to
25 ps at FF, but its far loads see 325 ps and 338 ps. The net is 147 um
long, 49 um of it on M2 and 83 um on M3, with 248 V2 vias, inside a 19 x 15
um box. The router reaches the 99 pins one after another on the lowest
layers, and the far end sees the resistance of the whole chain. A Steiner
estimate does not show that, which is why the 15% margin missed it.

Buffering after routing was off because a detailed route of the whole
routed block did not fit in memory (repair-01). The stage now works as
follows:

1. flow/extract.tcl extracts route.odb in a session of its own (61 s).
   Extraction orders the wires again and trims a few wire ends, so the
   database that it reads is never written.
2. flow/repair.tcl reads that SPEF, runs repair_design (15% margins) and
   hold repair (10 ps margin) on the routed parasitics, legalises only the
   new cells, takes up the wires of the nets they touch and writes that
   database. Then it chooses the Vt swaps for setup as before.
3. flow/route_changed.sh writes a DEF in which the other 122,251 nets are
   special wiring (scripts/hold_nets.py), routes the 232 changed nets and
   215 short nets beside the new cells in it, releases the three held nets
   that the first pass could not clear for a second pass, copies the new
   wires into the database (scripts/splice_routes.py) and checks that every
   other net kept its geometry (scripts/eco_wires.py).
4. flow/apply_swaps.tcl makes the 140 Vt swaps on that database.

From build/mlsd/repair_report.txt and logs/repair_route.log::

    cells 126640, Vt swaps 140, cells added or changed 256, nets to route again 232
    misses on the routed parasitics: hold 0, slew or capacitance 25, buffered
    hold_nets: 122251 nets held as special (4845212 shapes), 232 to route and 215 released beside changed cells
    route_changed: routed in 1654 s, 0 violations
    route_changed: routed in 1932 s, 0 violations
    unchanged nets with identical wires 122166, 703757.5 um
    eco_wires PASS

repair_design split the net into two BUFx16f branches of 67 and 59 loads
and added one BUFx2 on a third net. Hold repair at the 10 ps margin added
113 BUFx2 on scan paths, which had 2.1 ps at FF. The route of the 450 nets
took 3,730 s on six threads and peaked at 17.0 GB; most of that time is
pin access and the first pass over the whole die, which do not depend on
how many nets change.

================================ =========== ===========
figure, final database           route-03    repair-02
================================ =========== ===========
setup SS                         +4.7 ps     +4.7 ps
hold FF                          +2.1 ps     +10.0 ps
slew pins over 0.32 ns           25          0
slew at ``_09832_/A2``, FF       338 ps      119 ps
cells                            126,524     126,640
router violations                0           0
================================ =========== ===========

The slew figures after the repair are from an own STA read of final.odb
with final.spef at SS and FF (report_check_types, no violators). The
sign-off verdict is in signoff-04.

The first run of the wire check compared the router's output with
route.odb after extraction had run in the repair session, and failed on
26,067 nets whose segments were cut differently, one of them with a wire
end moved by 9 nm. That is why extraction now has its own session. With
it, the check compares every unchanged net with route.odb itself and
passes. The check merges collinear pieces of one width before comparing,
and falls back to the union of the metal where the pieces still differ.
``make route-check-negative`` shows it failing on a copy whose first net
lost its wires.

signoff-04 then found corner-to-corner spacing errors between the nets
routed here and the held wires, so the buffering is off by default since
commit 53b7e81 and runs only with MLSD_REPAIR_BUFFERS=1.
