grt-05: global route in two sessions, in the empty-folder build
================================================================

The global-route stage of commit 44618cf (flow/grt.tcl with
MLSD_GRT_STEP=repair, then =route), run by ``make route`` in the
empty-folder build folder of the release 1.1 sign-off on the tree of
commit 689d396 (hold margin 15 ps: 129,970 cells, 5,506 hold buffers,
the same figures as grt-04's tree), six threads. Stage times from the
build's logs: synthesis 222 s, floorplan 22 s, power grid 102 s,
placement 1,771 s, scan 21 s, tree 816 s, global route 1,153 + 347 s.

First session, the repairs on the first route's estimate with the router
out of incremental mode (build/mlsd/grt_repair_report.txt)::

    cells 130636, added by repair 666
    before repair: worst setup -49.9 ps, worst hold -15.3 ps
    after repair, on the estimate before legalisation and the new route:
    slow  setup worst    -10.0 ps
    fast  hold  worst     15.0 ps
    TNS setup -23.9 ps

Setup repair with buffering (130 buffers, 971 cells resized, one clone)
ran through without GRT-0228 and went from -49.9 to -10.0 ps, where
grt-04's repair without buffers stopped at -18.2 ps; it stopped on three
u_event.sum_correlation endpoints (RSZ-0062).

Second session, a fresh route of the repaired placement, then an
incremental touch-up of 72 hold buffers and one slew buffer
(build/mlsd/grt_report.txt)::

    cells 130709, added here 73
    fresh route of the repaired placement: worst setup -20.9 ps, worst hold 12.5 ps
    slow  setup worst    -20.9 ps
    fast  hold  worst     14.9 ps
    TNS setup -72.1 ps
    hold: worst 14.9 ps, 1 endpoints under the 15 ps margin
    slew, capacitance and fanout misses on the estimate: 0

No overflow was left (the router needed its extra iterations in the
second route), and the judgement passed. The fresh route read setup
10.9 ps worse than the estimate on which it was repaired: the repair's
gain on these paths does not carry fully from one global route to the
next. What is left goes to the routed repair, whose flop swaps took
route-04 from -14.9 to +5.6 ps (repair-07). The database went on to
detailed routing in the same build.
