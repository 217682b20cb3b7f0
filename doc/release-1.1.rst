Release 1.1
===========

Release 1.1 of the MLSD block is commit cb721eb. Its RTL, constraints,
flow scripts and sign-off configurations built both revisions below
from an empty build folder with ``make signoff`` (runs/signoff-10),
whose last command ran at commit 1c9db97; the commits from there to
cb721eb add only the run records of that build, its figures in
runs/signoff.csv and the pending list without the layout rows, under
which that run found nothing. ``signoff run --release`` was run on both
revisions at this commit, on the databases of that build
(runs/release-1.1). The commits after it add records and documents
only, but for ECO net lists written after the incremental global route
and ``make view-ports``; the tree-stage changes tried after the release
(runs/cts-06, cts-07, route-06) were taken out again. ``make signoff`` was run again in the same build folder at
commit 1895ccf, rebuilt nothing, and read SIGNOFF PASS for both
revisions (runs/signoff-11); ``make views`` then built the hand-off
views of both (runs/views-03).

What changed from release 1.0
-----------------------------

Release 1.0 (doc/release-1.0.rst) was open on router-rule markers and,
in the ECO revision, on M4 spacing errors of the DRC deck, all beside
nets that were routed again after the full route with every other net
held as special wiring. Its figures also came from databases that its
commit did not rebuild on another machine (runs/rebuild-01). Release
1.1 takes those causes out instead of mending their markers:

- Nets are split above 31 loads, and slew and capacitance are repaired
  with a 20% margin and hold with 15 ps before routing, from the measured
  difference between global and detailed routing (runs/estimate-01,
  cts-05).
- Global routing repairs setup with buffering on a first route's
  estimate, routes the repaired placement afresh and fails unless hold,
  slew and capacitance are met on its estimate (runs/grt-05).
- After the full route, only Vt swaps are made: faster cells and flops
  for setup, slower cells on hold misses. The repair stage fails on any
  miss they leave, with the net named (runs/repair-07, route-05).
- The ECO rounds route their changed nets with OpenROAD's detailed
  router on the round's whole database, against the real neighbours
  (flow/eco_route.tcl, runs/eco-13, eco-14).

Revisions
---------

============================== ================================= =================================
                               base ``mlsd``                     ECO ``mlsd_eco``
============================== ================================= =================================
clock ``clk``                  980 ps (1.020 GHz)                941 ps (1.063 GHz)
database                       route-05 (routed, 199 Vt swaps)   ECO rounds 1 to 3 on the base
                                                                 (eco-12 to eco-14)
``make signoff`` (signoff-10)  every design check passes; FAIL   every design check passes; FAIL
                               on two pending rows with nothing  on twelve pending rows with
                               under them                        nothing under them
``make signoff`` (signoff-11)  SIGNOFF PASS                      SIGNOFF PASS
``--release`` (release-1.1)    SIGNOFF PASS                      SIGNOFF PASS
setup at SS / hold at FF       +5.4 / +2.9 ps                    +1.9 / +4.8 ps
router rule check, DRC deck    0 violations, none                0 violations, none
IR drop, VDD / VSS             1.52 / 1.37%                      1.58 / 1.41%
power on the workload, TT      171.8 mW                          177.9 mW
cells changed by the ECO       --                                1,621 (1.29%, eco_count.py),
                                                                 1,543 by the goal's formula,
                                                                 no flop added
own checks                     all pass but local skew           all pass but local skew
                               (56.2 ps)                         (56.1 ps)
============================== ================================= =================================

The ECO revision keeps the base's RTL, outline, pins, macro placement and
root clock gates (the frozen check passed); its changes are Vt swaps,
sizing, buffers and delay buffers on leaf clock nets, and its changed
nets were routed by the detailed router, which also moved 66 and 53
neighbouring nets in rounds 2 and 3 (among them engine clock nets).
doc/integration.rst gives the differences that a chip integrator sees.

Hand-off views
--------------

``make views`` builds, for each revision, the GDS, the LEF abstract,
Liberty timing views at SS, TT and FF (each written in an OpenROAD
session of its own, from constraints without set_driving_cell), the final
Verilog netlist, the SPEF and the SDC of the func and shift modes. The
views of release 1.1's databases were built at commit 1895ccf
(runs/views-03), and scripts/view_figures.py passed both: clk insertion
216 to 372 ps at SS, clock-to-output 414 to 492 ps at SS with 4 fF, about
30 ps earlier than release 1.0's views. doc/integration.rst gives the
figures of every corner.

Open items
----------

- Local skew: 56.2 ps (base) and 56.1 ps (ECO) against under 30 ps, in
  signoff/pending with the three attempts on the tree of release 1.0
  (40.0 ps). Its cause (runs/cts-06): the tree builder's own delay
  buffers ahead of the root gates of engines 1, 7 and 8 left those
  branches 38 to 44 ps late. Without them the tree read 31.4 ps on the
  estimate but 47.1 ps routed (route-06), so that change was not taken.
- The Liberty views' output hold is optimistic by up to 17.9 ps at SS and
  9.9 ps at FF against the netlist and SPEF (a single clock-to-output arc
  for each out_* pin); measured after the release by ``make view-ports``
  (runs/views-03), and the integration notes give the margin to keep.
- ECO round 2 writes its list of changed nets before
  ``global_route -end_incremental``, which took up the wires of three more
  nets; the router routed them, but the list and the round's report
  miss them (runs/eco-13). Mended after the release (commit 4e045a6).
- The ECO route peaks at 45.6 GB (round 3) on a 48 GB machine.
- Size: 113,944 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.
