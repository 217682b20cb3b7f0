eco-16: ECO round 3 on round 1 of the release 1.2 base, routed in boxes
=======================================================================

``make -o build/mlsd/final.odb eco-round3`` in a clone of commit 98fdea5
(the form below is that commit's), on round 1 of eco-15 and signoff-14's
final database, on 2026-12-28. Round 2 is not run (eco.mk): on this
base its estimate read worse than round 1, and its whole-die route did
not pass (eco-15).

The round
---------

eco/round3.tcl on build/mlsd_eco/round1.odb, four threads, 564 s. From
build/mlsd_eco/round3_report.txt (estimated parasitics on the changed
nets)::

                                     before      after
    setup worst, SS                   -26.6       +3.4 ps
    TNS setup, SS                   -1008.7        0.0 ps
    failing endpoints, SS                94          0
    hold worst, FF                      5.1        0.8 ps
    delayed flops hold, FF / SS              0.8 / 15.9 ps
    clk insertion latest, SS                     381.2 ps
    capture flops delayed 94 on 30 leaf nets, clock buffers 68, scan-input buffers 81
    launch flops clocked one level up 1 of 1 tried, registers clocked later 100
    cells changed 149, and 1 flop on a new clock net
    nets to route again 255

The launch flop is engine 6's ``acs.start``, moved from its leaf to the
leaf buffer's input net: its clock comes 24.3 ps earlier at SS. The 94
delayed capture flops are the event unit's correlation sums and engine
6's path metric and survivor registers. The latest insertion, 381.2 ps,
is under the 400 ps budget.

Two of the four runs of this round with the timer on four threads
stopped on a segmentation fault in the timer's threaded arrival search
(``sta::Search::findTagGroup``). The round now sets the timer to one
thread; it then gave the same report and net list as the two runs that
had finished, in 561 and 564 s against 339 s.

The route
---------

flow/eco_box_route.sh, 1,515 s in all, two boxes side by side at six
router threads each. From logs/eco_round3_route.log:

- 302 short signal nets whose wires block pin access of a new cell joined
  the 255 changed nets. A first trial without them left 14 M2 shorts
  between new cells' nets and held wires in the larger box.
- Pass 1 (501 s): two boxes, 460 nets in 124.9 x 33.2 um and 97 nets in
  54.3 x 59.7 um; both routed to no violation in the router's own check
  (the larger one in four iterations: 682, 40, 24, 0). The rule check
  around the boxes found 27 and 6 new markers against the database
  before the round: corner spacing between a routed net and a held
  neighbour, and end-of-line and spacing marks of one net each.
- Pass 2 (728 s): the 26 nets that those markers name, in three boxes;
  4 new markers between two nets were left in the first box, and the two
  leaf clock nets ``clknet_leaf_130_event_clk`` and
  ``clknet_leaf_142_event_clk`` kept marks of their own.
- Pass 3 (265 s): 8 nets; no new marker between two nets. Seven new
  markers of one net each remain, all on those two leaf nets (five on
  M3 at 195.48, 71.61 um, two on M1 at 219.43, 78.20 um). They are listed
  in round3_boxes/same_net_markers.txt and left to the sign-off's
  routing check: the same check finds 120 and 154 markers of one net in
  the two boxes on the database before the round (end-of-line keep-out
  and metal spacing on M1 to M3), and that database reads SIGNOFF PASS
  (signoff-14).

The largest router session peaked at 5.2 GB. scripts/eco_wires.py
passed: 125,178 unchanged nets kept identical wires (724,909 um), the
567 routed nets got 4,038 um, and no net with two or more pins is left
without wire.

Timing of the routed round
--------------------------

RCX and STA on the routed round (round3_routed_report.txt, 212 s)::

    setup worst, SS                    +2.1 ps
    TNS setup, SS                       0.0 ps
    failing endpoints, SS                 0
    setup worst, FF                  +284.4 ps
    hold worst, SS / FF          +18.7 / +8.2 ps
    SRAM input hold worst, FF          14.4 ps
    SLVT 14005 of 124796 standard cells, 11.2%

A trial of the same route by hand, before the last form of the script,
gave the same figures.

What it decided
---------------

Rounds 1 and 3 close the ECO revision at 941 ps on OpenROAD's timing of
its extracted parasitics, and the box route replaces the whole-die
router: about 25 minutes at 5 GB against one and a half hours at 40 to
46 GB. Whether the sign-off's routing check and DRC deck accept the
seven markers of one net each is judged by the ECO's sign-off.
