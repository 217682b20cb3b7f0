probe-941: the routed base at 941 ps
====================================

Static timing of the route-01 database (final.odb with its RCX SPEF) in
OpenSTA, with the SS corner alone loaded, as the specification's ECO target
asks before the base closes. The first session used the func constraints as
they stand and reproduced the sign-off figures of signoff-01 exactly (WNS
-10.77 ps, TNS -133.99 ps, 31 endpoints). The second set the clk period to
941 ps. The port budgets follow the period (40% in, 50% out) and the
29.4 ps setup uncertainty of the limits stays as it is. This is a report,
not a deliverable, and hold, FF and the shift mode were not run.

::

    941 ps:  worst slack max -49.77
             tns max -14566.38

=============================== ============================================
figure                          941 ps
=============================== ============================================
WNS                             -49.8 ps (gen_engine[6] ACS survivor)
TNS                             -14,566 ps
failing endpoints               1,227
slack 0 to -10 ps               609
slack -10 to -25 ps             525
slack -25 to -50 ps             93
worse than -50 ps               0
cells on the worst path of each 5,545 (union), 12,091 in the whole
failing endpoint                negative-slack fan-in cone
5% of the standard cells        6,033
=============================== ============================================

By register, the ACS survivors (695 endpoints) and path metrics (305) lead,
then the event stage's correlation sums (121). At 980 ps the worst twenty
paths are all in the ACS loop of engines 4 and 6. Each has about 835 ps of
cells in 20 to 24 stages and 80 to 89 ps of wire. The compare result drives
32 survivor bits and 14 metric bits through one BUFx10 with 45 loads, which
costs 45 to 67 ps of wire to the far pins. Launch and capture share one root
clock gate, and the skew left after pessimism removal is 5 to 8 ps.

The paths that start at high-fanout registers are the second group. The
32 ``corr_steps`` flops of the event stage drive 147 to 292 leaf loads each
through up to 34 buffers, and their buffer trees take 217 ps on average (up
to 329 ps) of an 882 ps path. The cause is placement. All 32 flops sit in
the north band beside their configuration source, 35 to 69 um from the
median of their loads (the global placement of the same netlist shows the
same, and ``sum_clip`` is 77 to 112 um off). A register inside its loads'
bounding box adds no wire length wherever it stands, so the placer keeps it
by its fan-in. The 18 slew misses of signoff-01 are on one net of that kind.
``net12566`` is driven by a BUFx5 beside ``corr_steps[24]`` and spans
87.6 um to 40 loads, with 92 to 126 ps of slew at the driver and 342 ps at
the far loads.

What the ECO can reach was tried in memory on single paths, not as a round.
Eighteen LVT-to-SLVT swaps on the worst ACS path take it from -49.8 to
-10.8 ps. The same on the worst ``corr_steps`` path reaches only -26.3 ps,
since its buffer tree stays long. Both groups are reachable by sizing, Vt
swaps and buffering once the ``corr_steps`` trees are short, so no RTL
change was made. The base takes the placement fix instead
(flow/place.tcl, high-fanout registers moved to the median of their loads
after global placement). The survivor and metric select can be split
between two buffers in the ECO. Whether the whole ECO stays within 6,033
changed cells will only be known from its first round, because the union of
worst paths alone is 92% of that figure.
