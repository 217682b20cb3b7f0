eco-03: ECO round 2 at 941 ps, measured on route-03
===================================================

Round 1 of the ECO (Vt swaps) leaves 50 endpoints at 941 ps, all
``sum_correlation`` flops fed from ``corr_steps`` flops (eco-02). It came
out the same on repair-02, in the signoff-04 run: 2,848 swaps, -34.6 ps,
TNS -609.4 ps. This record is about the second round, eco/round2.tcl, run
by hand on a copy of eco-02's round 1 database (route-03 base) and routed
with flow/route_changed.sh. It is not part of ``make signoff`` (see below).

What limits the paths
---------------------

Each failing path was split into cell delay and wire delay (driver pin to
load pin) on the round 1 SPEF. Fourteen of the worst twenty are limited by
one long fan-out net. The drivers sit beside the ``corr_steps`` flops (x
163 to 176 um) and their far loads lie 40 to 60 um away. On the worst path
a BUFx12f with 5 loads shows 84.8 ps, 47.6 ps of it wire::

    14  34.68  16.14  22.44  498.96 v place12255/Y (BUFx12f_ASAP7_75t_SL)
     5   4.34  18.51  84.80  583.76 v place12242/Y (BUFx12f_ASAP7_75t_SL)

Five paths are limited by stacked single-load buffers behind
``corr_steps[27]`` (four of them within 2 um of the flop, 83 ps), and one
by a BUFx3 driving 33 loads.

============ ========= ===== ============ ====================
net          driver    loads routed       wire to far load
============ ========= ===== ============ ====================
net12180     BUFx10    22    137 um       53.8 ps
net12255     BUFx12f   14    115 um       48.7 ps
net12162     BUFx8     15    109 um       48.4 ps
net10965     BUFx10    21    127 um       42.1 ps
net12058     BUFx12f   10    83 um        33.3 ps
============ ========= ===== ============ ====================

Estimated with the platform's average wire RC, these nets read up to 17 ps
faster than RCX; estimated as M2 they come within 3 ps on five of seven.
The round therefore estimates its changed nets as M2.

The round
---------

It picks nets on failing paths with 15 ps or more of wire and at least four
loads, keeps the loads within 25 um on the driver, cuts the rest into groups
of at most 12 loads and 50 um half-perimeter, and gives each group of three
or more a buffer at its centre (insert_buffer -load_pins -location), sized
by slack. A group keeps its buffer only if its worst load gains 2 ps. It
then takes out single-load buffers on failing paths whose driver and load
are within 5 um (hold slack 30 ps or more), and sizes the drivers. Three
passes. Of 17 nets tried, 3 kept 6 buffers; 14 stacked buffers were taken
out and 7 drivers resized.

=========================== ============ ============ ============
figure, 941 ps              round 1      round 2,     round 2,
                            (RCX)        estimate     routed (RCX)
=========================== ============ ============ ============
setup worst, SS             -34.6 ps     -34.3 ps     -34.7 ps
TNS, SS                     -609.4 ps    -464.6 ps    -475.8 ps
failing endpoints, SS       50           39           40
hold worst, FF              2.1 ps       2.1 ps       2.1 ps
SRAM input hold worst, FF   11.0 ps      11.0 ps      11.0 ps
SLVT share                  10.8%        10.8%        10.8%
=========================== ============ ============ ============

scripts/eco_count.py on the routed round 2 against the base::

    added 6, removed 14, resized 7, vt_swapped 2834, moved 5, pin_swapped 0
    eco_count PASS: 2861 of 121551 standard cells changed, 2.35% (limit 5%, 6077), 0 flops added

The route of 112 nets (30 changed, 82 released beside changed cells) took
21 minutes on four threads and peaked at 12.6 GB, with 0 router
violations, and the wire check passed.

Why it is not in the flow
-------------------------

The routed figures came within 1.4 ps of the estimate at every endpoint
but one, but the worst path did not move. Most splits lose: the trunk to a
group buffer stays 40 to 60 um long on M2 and M3, and the buffer costs
about what the smaller load saves. Estimated on M4, the same trunks take
about half the delay. Also, signoff-04 showed that the router of
flow/route_changed.sh misses corner spacing against the held wires. So
round 2 stays out of ``ECO_ROUNDS``; ``make eco-round2`` runs it on the
current round 1.

A later session on the current round 1 found a fault in the round's
estimate: with the SPEF read for each corner, as eco/session.tcl reads it,
``est::estimate_parasitic_net`` leaves a net with no wire (every load of
``net12162`` then arrives at the driver's own time), and each re-read of the
SPEF keeps the old parasitics (about 1.1 GB a time). The estimate column
above is therefore in doubt; the routed column comes from a separate
extraction (eco/extract.tcl) and stands. With the SPEF read once for both
corners and the long changed nets estimated as M4, the round estimated
-34.6 ps, TNS -362.5 ps and 30 endpoints, with the 25 long nets given M4
and M5 in global routing (marked as clock nets for the clock layer range).
Its detailed route was stopped for memory while both sign-offs ran, so it
has no routed figures.

Not run: sign-off, DRC, equivalence and scan shift of round 2.
Next: route the split trunks on M4 to M7, and useful skew at the capture
flops, which the tree clocks 46 to 49 ps before the launching
``corr_steps`` flops (332 against 378 to 381 ps).
