route-04: detailed route of grt-04; the routed repair stops on hold
===================================================================

Detailed routing of grt-04's database by flow/drt.tcl (eight threads),
run by hand in the scratch clone that made grt-04, then the routed
repair stage of this commit's flow by hand there (flow/extract.tcl,
flow/repair.tcl).

Detailed route: 10,450 s (2 h 54 min), peak 39.4 GB, no violation left.
Violations by pass: 36,621, 5,140, 3,370, 80, 12, 12 and 0. The first
two passes took 47 and 51 minutes.

The repair stage extracted the parasitics (96 s) and then failed, as it
is built to, on 7 hold misses on the routed parasitics, with no slew or
capacitance miss (build/mlsd/repair_misses.txt)::

    hold net net16870: u_counters.framing[12]$_SDFFE_PP0P_/SI                           -2.2 ps
    hold net u_idle._089_: u_idle.scheduled[9]$_SDFF_PP0_/D                                 -1.5 ps
    hold net u_decision_buffer._02185_: u_decision_buffer.hold_levels[0][14]$_DFFE_PP_/D                 -0.9 ps
    hold net net16770: u_sample_buffer.gen_bank[3].u_ram.wdata[24]$_DFFE_PP_/SI         -0.5 ps
    hold net net18592: u_decision_buffer.hold_levels[8][6]$_DFFE_PP_/SI                 -0.4 ps
    hold net net18627: u_decision_buffer.hold_levels[7][15]$_DFFE_PP_/SI                -0.3 ps
    hold net net18611: u_decision_buffer.gen_decision_bank[0].u_ram.waddr[3]$_DFFE_PP_/SI     -0.1 ps

So no Vt swap was made and no final database written. The fanout limit
did its part: no switching signal net has more than 31 loads (the six
tie-cell nets and the clock nets aside), and the slowest routed
edge of a switching net is 233.6 ps against the 320 ps limit (route-03:
338 ps on a 99-load net). Hold did not: flow/estimate_error.tcl and .py,
run on grt-04's database and on this route with its extracted
parasitics, give::

    hold slack lost from estimate to route over 21351 endpoints near the limit: median 0.8, p99 14.6, p99.9 18.5, max 25.8 ps (u_decision_buffer.gen_sample_bank[3].u_ram.wdata[37]$_DFFE_PP_/SI: 32.6 -> 6.7)
      routed hold slack: worst -2.2 ps; under 0: 7
      endpoints under 15 ps on the estimate: 60, loss p99.9 7.6, max 7.6 ps (u_input.beat_data[48]$_DFF_P_/D: 14.7 -> 7.1)
      endpoints under 25 ps on the estimate: 10202, loss p99.9 18.7, max 20.0 ps (u_decision_buffer.hold_levels[9][2]$_DFFE_PP_/D: 23.9 -> 3.9)


The endpoints that the 15 ps margin left within 25 ps of the limit lost
up to 20.0 ps once routed, against 12.8 ps on grt-03, and legalisation
and the incremental route after grt-04's hold repair had already taken
the worst from 15.0 to 12.0 ps. The misses are on short paths (scan
inputs and a few data inputs) between registers of the decision buffer,
counters, idle control and sample banks. Two changes follow for the next
rebuild, neither of them run yet:

- the hold margin is 25 ps (flow/corners.tcl), which leaves 5 ps over
  the largest loss near the limit seen so far;
- flow/grt.tcl repairs hold a second time when the estimate after its
  own legalisation and incremental route reads under the margin.

Setup on the routed parasitics was -14.9 ps before any swap (32
endpoints under zero), within reach of the stage's Vt swaps as on
route-03 (-22.8 to +4.7 ps).
