grt-04: placement to global route with the fanout limit and the measured margins
================================================================================

The base flow with the changes that runs/estimate-01 gave: nets split
above 31 loads (``set_max_fanout 31`` at placement, after the tree and at
global route), slew and capacitance repaired with a 20% margin after the
tree and at global route (15% before), and a hold margin of 15 ps (10
before). Synthesis, floorplan and power grid are those of 6cc9624 (the
same bytes). Run by ``make grt`` in a scratch clone of 6cc9624 with these
changes, and for the global-route stage by hand in a second clone
(below).

The first global route stopped in its setup repair:
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(344, 241) usage=65535 limit=3300``. The usage of 65535 is a count that
fell below zero in the incremental global router, which
``repair_timing`` drives as it tries and takes back its moves. Ending
the incremental route after ``repair_design`` and starting it again
before ``repair_timing`` stopped at the same edge. With
``-skip_buffering -skip_gate_cloning`` (sizing, Vt swaps, pin swaps and
buffer removal only) the repair ran through, so flow/grt.tcl now repairs
setup that way; setup left at global route is taken up by the Vt swaps
after routing, as before. That run used four threads (the stage pins
six), since it ran beside others; its database is the one routed next
(route-04).

=========================== ============ ============
figure                      grt-03       grt-04
=========================== ============ ============
cells after placement       120,616      121,378
placed WNS                  +1.1 ps      +2.1 ps
cells after the tree        126,181      129,970
hold buffers of the tree    3,593        5,506
tree: setup SS / hold FF    -1.8 / 4.9   -1.0 / 12.2 ps
hold at the bank inputs     8.2 ps       14.0 ps
cells after global route    126,524      130,503
before repair: setup, hold  -50.7, 2.0   -49.9, -15.3 ps
setup SS after repair       -15.1 ps     -18.2 ps
TNS                         -227.7 ps    -130.6 ps
hold, worst of SS and FF    7.6 ps       12.0 ps (53 endpoints under 15)
slew, cap, fanout misses    --           0
overflow                    0            0
=========================== ============ ============

The judgement that flow/grt.tcl now makes before routing: no overflow,
no slew, capacitance or fanout miss on the estimate, and no hold miss.
grt-04 passes it, with 53 endpoints between 12.0 and 15 ps of hold,
which runs/estimate-01 says lose at most 10.2 ps once routed. Cells rose
by 3,979 over grt-03, most of them hold buffers (the margin of 15 ps) and
the trees of the nets over 31 loads.
