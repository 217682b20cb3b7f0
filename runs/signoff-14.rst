signoff-14: the release 1.2 base signed off
==========================================

``signoff run signoff/mlsd.toml -j 9 --record`` on the final database
and GDS of route-08's second form (the clock-pin stage with the marker
check), in a clone of commit fc7fc09, from 09:26 to about 10:00 UTC on
2026-12-28. The machine began that day with an empty /var/cache, so the
base was built again by one ``make final`` from an empty build folder
(06:17 to 09:26 UTC; the detailed route took 5,031 s at a 39.3 GB peak).
That rebuild gave route-08's figures: 15.335 ps of setup miss before
the routed repair and 100 Vt swaps, the clock-pin stage's markers 117
before and 118 after in pass 1 and 130 and 130 in pass 2, worst register
clock pin 22.8 ps at TT.

Verdict::

    PASS  clocks       16 of 16 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 2037 s
    SIGNOFF PASS mlsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed, among them slack (setup +5.2 ps at SS, hold +8.8 ps
at FF), electrical, LVS, the DRC deck, IR drop, routing with no router
marker, and the RTL comparison. Power 172.09 mW, wire 727,618 um
(runs/signoff.csv, written by ``--record``).

The own checks on the same database (``make -o build/mlsd/synth.v -k
fourstate scan-shift slvt-share region-utilization clock-tree-report
idle-power``) passed but one: the local skew on clk is 35.2 ps against
under 30 ps (insertion 365.5 ps), the miss that the pending row
clock_tree_skew records. Scan shift passed on 16 chains with 12,870 scan
flops, SLVT share 9.5%, region utilization at most 59.1%, idle power
12.6% of sustained.
