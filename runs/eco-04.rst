eco-04: ECO round 2 with the long changed nets on M4 to M7
===========================================================

Round 2 splits the long ``corr_steps`` fan-out nets into load groups, takes
out stacked buffers and sizes the drivers (eco-03). In eco-03 the split
trunks stayed 40 to 60 um long on M2 and M3, so each group buffer cost
about what its smaller load saved, and the worst path did not move. This
run sends the long changed nets to the router on M4 to M7.

It was run by hand, from scratch copies of eco/round2.tcl and of
flow/route_changed.sh and flow/route_changed.tcl, on a copy of round 1
made in the signoff-04 run. That round 1 sits on the repair-02 base
(121,667 standard cells, 2,848 swaps, -34.6 ps), not on route-03, so the
figures below are of that base. The round now lives in eco/round2.tcl,
eco/signal_nets.tcl and ``make eco-round2``.

The round
---------

Two faults of the earlier estimate were fixed first. Read with
``-corner`` for each scene, the SPEF gives every scene its own
parasitics, and ``est::estimate_parasitic_net`` then leaves a changed net
with no wire at all (every load of ``net12162`` arrived at its driver's own
time, 48 ps of wire gone). Each re-read also kept the old parasitics, about
1.1 GB a time. The round now reads the SPEF once, for both scenes, and
restores the nets that got their pins back from a copy of the SPEF that
holds only them (scripts/spef_subset.py).

A changed net whose pins span 25 um or more is estimated with the RC of
M4 instead of M2, and every such net that is routed again goes into
``round2_high_nets.txt``. The round marks those nets CLOCK in the database
that it writes for the router, so the held-net DEF carries ``USE CLOCK``
and the global router gives them the clock layers (M4 to M7). After the
route, eco/signal_nets.tcl sets them back to SIGNAL before extraction.
flow/route_changed.sh and scripts/hold_nets.py are unchanged, because
they are inputs of the base's repair stage.

The round split 9 nets with 16 buffers, took out 12 stacked buffers and
resized 9 drivers. It changed 37 cells (7 moved in legalisation, at most
2.4 um) and left 47 nets to route again, 25 of them on M4 to M7. It took
594 s and peaked at 5.0 GB.

Route
-----

The router took 47 nets and 175 held nets released beside changed cells::

    route_changed: 25 nets marked CLOCK for M4-M7
    route_changed: 1 violations, 1 held nets in them released for a second pass
    route_changed: routed in 1069 s, 0 violations
    splice_routes: 223 of 223 nets copied
    eco_wires PASS

Both passes took 49 minutes on four threads and peaked at 13.6 GB. The 25
listed nets run 84 to 99% of their length on M4 to M7 (1,751 of 1,899 um
in all), and no M1 to M3 segment of theirs is longer than 2.4 um::

    net12180: M2 0.5, M3 4.1, M4 26.8, M5 39.3, M6 18.2, M7 6.1; M4-M7 95%
    net11947: M2 3.1, M3 11.4, M4 20.6, M5 36.0, M6 20.5, M7 0.3; M4-M7 84%

The probe marked the nets CLOCK inside its copy of the routing session,
where the committed round marks them in the database. Run again on the
same round 1 copy, eco/round2.tcl gave the probe's figures and the same
lists of changes, splits, nets to route and nets for M4 to M7, and
scripts/hold_nets.py wrote all 25 of those nets into the router's DEF
unrouted, as ordinary nets with ``USE CLOCK``.

Results
-------

=========================== ============ ============ ============
figure, 941 ps              round 1      round 2,     round 2,
                            (RCX)        estimate     routed (RCX)
=========================== ============ ============ ============
setup worst, SS             -34.6 ps     -34.6 ps     -30.9 ps
TNS, SS                     -609.4 ps    -362.5 ps    -368.6 ps
failing endpoints, SS       50           30           31
hold worst, FF              10.0 ps      6.9 ps       8.9 ps
SRAM input hold worst, FF   11.0 ps      8.0 ps       10.9 ps
SLVT share                  10.8%        10.8%        10.8%
=========================== ============ ============ ============

The estimate session, with its single SPEF read, reads hold at FF lower
than the extraction session does on the same database and SPEF (6.9
against 10.0 ps on round 1, 6.9 against 8.9 ps on routed round 2 in
eco-05), so its hold figures are only a guide. The routed figures come
from eco/extract.tcl, which reads the SPEF for each corner.

scripts/eco_count.py on the routed round 2 against the repair-02 base::

    added 16, removed 12, resized 9, vt_swapped 2842, moved 7, pin_swapped 0
    eco_count PASS: 2879 of 121667 standard cells changed, 2.37% (limit 5%, 6083), 0 flops added

The worst path gained 3.7 ps, where eco-03 gained none. On round 1,
``net12162``, ``net12180``, ``net12255`` and ``net10965`` put 41 to 48 ps
of wire on failing paths. After the route only ``net10965`` still has a
wire of 15 ps or more on one (25.0 ps to its group buffer). What is left
are nets that the round did not split, such as ``net11911``, whose group
was left on its driver (4 loads, -6.8 ps with a buffer)::

    -30.9 u_event.sum_correlation[1][19]$_DFF_P_/D from u_event.corr_steps[9]$_DFF_P_/QN cell 754.1 wire 60.6
          net11911 to place11910/A 21.6

So sizing and splitting are near their end, and round 3 turns to useful
skew at the capture flops (eco-05).

Not run or not checked
----------------------

- ``make eco-round2`` has not run, since its base is being rebuilt. The
  committed round script ran on the probe's inputs only, and the route,
  eco/signal_nets.tcl and the extraction did not run after it. The routed
  figures above come from the probe's copies.
- No sign-off, DRC, LVS, equivalence or scan shift of round 2.
- The check pass of flow/route_changed.sh (passes three and four) was not
  run. The probe's copy of the router predates it, so the routed database
  above had only the two passes. With the nets marked CLOCK, the check
  pass keeps them routed with guides around their own metal and judges
  them against their signal neighbours, but it never releases one of
  them, because it releases SIGNAL nets only. A violation between listed
  nets and clock nets alone that the router's own iterations do not clear
  therefore ends the route with an error.
- Three earlier starts of the round were stopped by SIGTERM while the
  machine had under 2.6 GB of memory free. They left nothing that was used.
