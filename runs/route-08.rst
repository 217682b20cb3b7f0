route-08: the release 1.2 base's clock pins at TT, mended after the detailed route
==================================================================================

The clock-pin stage (flow/clock_pins.tcl and the Makefile's ``clock``
target) on route-07's routed database, in the same build folder, run by
``make final`` with nothing else large beside it: first at commit 604e86d
(strip route, no marker check; judged by signoff-13), then at commit
7ca51b2 (with the marker check below), whose database replaced the
first. The stages up to the detailed route were not redone: their
content stamps were unchanged. The stage exists because signoff-12 failed one register
clock pin against the sign-off's 60 ps slew limit at TT, which no stage
of the flow had judged.

The mend
--------

From build/mlsd/clock_placed_report.txt (route-07's database with its
extracted parasitics, at SS, TT and FF)::

    register clock pins 12893, worst TT slew 71.0 ps at gen_engine\[0\].u_engine.acs.path_metric\[15\]$_DFF_P_/CLK;
    target 50.0 ps, limit 60.0 ps
    old leaf   clknet_leaf_57_gen_engine\[0\].engine_clk
    new leaf   clknet_leaf_37_gen_engine\[0\].engine_clk
    tt_slew 71.0 ps, 3.2 um to the new leaf's driver, old neighbours' mean SS arrival 359.6 ps,
    new leaf's registers 360.0 ps, the pin's own SS arrival before 379.7 ps
    moved pins 1, nets to route again 2

So one pin was over the target. The old leaf's driver stood 107 um west
of the register, with seven prefetch registers beside it; the new leaf's
driver is 3.2 um away and its 13 registers arrive within 0.4 ps of the
old neighbours. Every other register clock pin was at 22.8 ps or less.

The register's own timing was read by a probe session (STA with the
flow's constraints and the extracted parasitics) on route-07's routed
database and on this run's final database:

=============================== ============ ============
register path_metric[15]         before       after
=============================== ============ ============
clock arrival, SS                379.7 ps     359.6 ps
setup into it, SS                +47.5 ps     +31.8 ps
setup from it, SS                +18.8 ps     +58.6 ps
hold into it, FF                 +30.6 ps     +57.3 ps
hold from it, FF                 +32.4 ps     +8.8 ps
=============================== ============ ============

Setup from it gains more than the 20 ps of arrival, since the sharper
clock edge also shortens its clock-to-output delay. Hold from it is its
scan link to ``u_decision_buffer.gen_sample_bank[3].u_ram.waddr[5]``'s
SI, which is now the worst hold path at FF of the block (+8.8 ps).

The route
---------

The first form of the stage (commit e86eae4) routed the two nets with
flow/eco_route.tcl, OpenROAD's detailed router on the whole database. It
stopped twice on DRT-1231, each time at a pin far from the two nets:

- Attempt 1 stopped at about 75% of iteration 0, on
  ``gen_engine[6]...path_metric[52]/SE`` (net ``net15787``).
- Attempt 2 had routed that net again as well. It stopped in iteration
  2, on ``gen_engine[4]...metric[3]/SI``.

Each attempt starts the route afresh, and the two took about two hours
together at up to 40.5 GB. The third attempt was stopped by hand in its
pin access.

The stage now routes the changed nets in a strip of the die
(flow/strip_route.py, flow/strip_route.tcl, scripts/splice_routes.py;
the method of runs/repair-06) and compares every other net's wires with
the routed database (scripts/eco_wires.py, without letting neighbours
move)::

    strip 30.940 to 49.520 um, 2 nets to route, 17515 nets held, 108161 nets left out, 16223 cells
    detailed route: 17 violations after iteration 0, 0 after iteration 1; 501 s on 8 threads
    splice_routes: 2 of 2 nets copied
    unchanged nets with identical wires 125594, 728725.9 um
    nets routed again 2, 48.5 um of wire
    eco_wires PASS

The old leaf alone had 141.8 um of wire before. In this first form the
whole stage took about 19 minutes: extraction 77 s, mend 265 s, strip
29 s, route 501 s, splice 5 s, wire check 44 s, extraction 60 s, check
166 s. A probe of the same strip route by hand, beside the make run,
gave the same result in 9.5 minutes. With the marker check and its
second pass (below) the stage took about 33 minutes.

Router-rule markers
-------------------

The strip router holds every other wire as FIXED and does not judge its
rules against them. signoff-13 found one marker on this first strip
route: corner spacing on M3 between the new ``clknet_leaf_37`` wire and
``gen_engine[0].u_engine._02636_``, a held neighbour. The stage
therefore now runs the router's own rule check (``drt::check_drc``) in
a box around the routed nets' pins, on the routed database and on the
database before the stage (flow/clock_markers.tcl), and compares the two
reports (scripts/new_markers.py). A new marker's other net is routed
again with the changed nets in the next pass, for up to three passes.

The make run of that form (commit 7ca51b2, strip router on 12 threads)::

    pass 1, 2 nets: new marker: Corner Spacing on M3 at 167.5260 35.0210 to 167.5440 35.0320 um:
      net:clknet_leaf_37_gen_engine\[0\].engine_clk net:gen_engine\[0\].u_engine._02636_
      117 markers before, 118 after, 1 new; 663 s
    pass 2, 3 nets, with gen_engine\[0\].u_engine._02636_: same strip (30.940 to 49.520 um);
      router violations 41, 1, 0 by iteration; 130 markers before, 130 after, 0 new; 742 s
    eco_wires: unchanged nets with identical wires 125593, 728663.7 um; nets routed again 3,
      113.4 um of wire; PASS

The check and the routed repair below are this run's. They read the
same figures as the first form's, to the tenth of a picosecond.

The check
---------

From build/mlsd/clock_check.txt, on the extracted parasitics of the
routed nets::

    register clock pins 12893, worst slew 22.8 ps at u_input.beat_data\[17\]$_DFF_P_/CLK, limit 60.0 ps

The routed repair
-----------------

From build/mlsd/repair_report.txt::

    cells 129620, Vt swaps 100 (2 flops for setup, 0 cells for hold); no hold, slew or capacitance miss on the routed parasitics
                               before      after
    slow setup worst            -15.3        5.2 ps
    slow hold worst              18.7       18.7 ps
    fast setup worst            311.8      311.8 ps
    fast hold worst               8.8        8.8 ps
    TNS setup                  -409.3        0.0 ps

Setup is as in route-07, and hold at FF is 1.8 ps lower (8.8 against
10.6 ps), on the moved register's scan link above. The final database took 233 s and the GDS 156 s.

runs/route-08-units.png is the final database of the second form, drawn
by flow/unit_picture.py. At its scale it matches route-07's picture,
since only two clock nets changed.
