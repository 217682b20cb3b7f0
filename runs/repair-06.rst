repair-06: a marker's net routed again in a strip of the die (probe)
====================================================================

The fifth attempt at the router-rule markers that the routed repair and
the ECO rounds leave beside the nets they route again. It ran in scratch
folders beside signoff-09 and the release-1.0 runs, on copies of the
final databases of both revisions; the make flow is unchanged.

What the router does with ordinary nets present
-----------------------------------------------

repair-05 held the neighbours of the changed nets as ordinary nets with
FIXED wiring, and the router's first iteration ran out of memory. The
router's source (``FlexDR::main`` and ``FlexDR::optimizationFlow`` in
OpenROAD's drt) shows why the count of such nets did not matter: as soon
as one net is FIXED or already has wires, the first iterations run in
the incremental rip-up mode, and each of those iterations walks the
whole die in workers of 7 by 7 global-routing cells, a quarter of them at a time,
each worker keeping part of its data until its batch ends. So the
memory follows the area that the router covers more than the number of
nets it holds. Two scratch runs pointed that way: with the neighbours of
the ECO's 65 marker nets kept as FIXED nets and everything else taken
out of the design, but the die left whole, the first iteration stood at
4.3 GB after a tenth of the die (3 minutes, two threads) and was still
rising when a 7 GB cap stopped it; the strips below, a thirtieth to a
quarter of the die, needed 2.4 to 12 GB for their whole route.

The method
----------

So the die itself is cut down. For a set of nets to route (one marker's
net, or a few at similar heights), a scratch DEF is written whose die is
a strip across the full width of the block, from 2 um below to 2 um
above the nets' wires and pins, widened where an SRAM crosses its edge
(the global router crashed on macros outside the die). In it:

- the nets to route lose their wires;
- every other net with wires in the strip is an ordinary net with FIXED
  wiring, cut to the strip and written as path segments and vias (a first
  try wrote them as rectangle patches, which the router did not see: the
  spliced net then had shorts);
- the power grid's shapes are cut to the strip, and cells outside it and
  all fill cells are left out.

The router then runs global routing and at most 10 detailed iterations,
and scripts/splice_routes.py copies the routed nets into a copy of the
real database; scripts/eco_wires.py confirmed for each copy that no
other net changed. The probe's scripts are committed as
flow/strip_route.py and flow/strip_route.tcl (not yet a make stage); run
again from the repository on the last strip below, they gave the same
result.

Results
-------

Strips for the base's eight marker nets (the net of each marker pair
that the routed repair had routed) and for one ECO net, three or four
threads each (two for the 33.8 um strip), several side by side:

================================ ============ ========== ======== ======= ==========
nets routed                      strip        neighbours time     peak    violations
================================ ============ ========== ======== ======= ==========
``net10368``                     12.4 um      14,495     20 min   4.6 GB  0
3 nets of the base               12.9 um      14,789     13 min   4.7 GB  0
``net10796``, ``net17651``       16.8 um      18,600     20 min   6.3 GB  0
``net17652``                     17.2 um      19,507     31 min   6.6 GB  0
``gen_engine[9]...._00394_``     33.8 um      21,613     37 min   8.0 GB  0
``u_reliability._0333[57]_``     5.1 um       7,331      3 min    2.4 GB  0
``u_event._27146_`` (ECO)        36.1 um      35,858     26 min   11.9 GB 0
================================ ============ ========== ======== ======= ==========

(The 33.8 um strip was widened from 7 um to hold the seven SRAMs that
crossed it. Times are those of the detailed route, under the load of the
sign-off runs.)

Each spliced copy was then checked with ``drt::check_drc`` in a box
around each routed net (its wires' extent and 1 um), against the same
boxes in the original database:

- Base, 8 marker pairs (10 markers in signoff-09): 7 pairs cleared.
  The pair ``u_reliability._03335_`` and ``_03337_`` was left as it was
  when only ``_03337_`` was routed, and cleared when both nets of the
  pair were routed in one strip. Two new places appeared beside the
  routed nets: ``net10796`` against its own wire (end-of-line keep-out
  and spacing, 4 markers at 69.61, 67.85 um) and ``net17652`` against
  ``net9827`` (corner spacing at 32.66, 82.21 um).
- ECO, ``u_event._27146_``: its 5 markers against
  ``clknet_4_7__leaf_event_clk`` cleared (the place of one of the ten
  M4.S.2 errors), with no new marker on the net.

So the router in a strip judges these rules between the nets it routes,
and, where a marker stayed or appeared against a FIXED neighbour, not
against that neighbour: FIXED wiring fares as special wiring did. Routing
both nets of a pair, where the partner lies wholly in the strip, cleared
the one pair tried. The check in boxes is the router's own check and
counts more markers in the same boxes than the sign-off's routing check
lists (for example 209 in the ECO's box, against 54 that signoff-09 lists
there), so only the change before and after is read from it.

Not done
--------

- No sign-off run reads these wires: the probe is judged by the router's
  own rule check (``drt::check_drc``) in boxes around the routed nets,
  before and after, not by ``signoff``.
- Timing was not checked again; the routed nets' wire lengths changed.
- The ECO's other markers were tried once more, all at once, and the
  run was stopped: its 40 nets (the routed net of each of the 27 pairs
  that are not the base's, and the partner too where it is shorter
  than 15 um) made one strip of 80 um (71.2 to 151.7 um, widened for the
  SRAMs), half the die, with 71,128 held nets. The first iteration took
  20 minutes on eight threads, peaked at 25.5 GB and left 535
  violations (most of them shorts and end-of-line keep-out on M2 to M4
  among the 40 nets and their neighbours); the second stood at 410
  halfway, and the run was stopped there for time.
  The ECO's nets need strips of their own, as the base's had; their
  tall round-2 nets give 16 overlapping strips of 5 to 35 um.
- It is not a make stage yet. The next step is a stage that runs after
  the routed repair and after each ECO round that routes: find the
  markers beside the routed nets, route both nets of each pair where the
  partner lies in the strip (one net where it does not), group the nets
  into strips and route the strips side by side, splice, check again
  until no marker is left; then the ECO rounds on the new base and
  ``make signoff``.
