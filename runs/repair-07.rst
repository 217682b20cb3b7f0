repair-07: routed timing closed by Vt swaps alone on route-04
=============================================================

flow/repair.tcl with the hold step added after this run's findings in
runs/cts-05 (cells on the data path of a hold miss tried one Vt slower,
kept only where the endpoint gains, every setup path through the cell
keeps 5 ps and neither the worst setup slack, the setup TNS nor the
worst hold slack gets worse), run by hand on route-04's database and
extracted parasitics (build/mlsd/route.odb and route.spef of grt-04's
scratch build), eight threads, 352 s. This version stopped at 0 ps; the
committed one mends up to 2 ps, which this run did not exercise.

The seven misses that stopped route-04's repair stage were all mended,
each by one swap of the launching flop from LVT to RVT::

    repair: hold swap gen_engine[9].u_engine.acs.survivor[120]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R at u_counters.framing[12]$_SDFFE_PP0P_/SI: -2.2 -> 6.8 ps, setup through 730.6 ps
    repair: hold swap gen_engine[9].u_engine.busy_hold$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R at u_idle.scheduled[9]$_SDFF_PP0_/D: -1.5 -> 6.2 ps, setup through 559.0 ps
    repair: hold swap gen_engine[0].u_engine.rec_levels[14]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R at u_decision_buffer.hold_levels[0][14]$_DFFE_PP_/D: -0.9 -> 6.5 ps, setup through 705.4 ps
    (and four more at -0.5 to -0.1 ps, to 7.4 to 9.3 ps)

From the stage's report::

    cells 130503, Vt swaps 139 (7 of them for hold); no hold, slew or capacitance miss on the routed parasitics
                               before      after
    slow setup worst            -14.9       -9.1 ps
    slow hold worst              25.2       25.2 ps
    fast hold worst              -2.2        0.1 ps
    TNS setup                  -184.1      -35.6 ps

So hold misses of a few ps after routing no longer need a new route.
Setup did: the swaps to faster Vt left -9.1 ps at 6 endpoints
(u_event.sum_correlation), since grt-04's setup repair could only size
and swap (without buffers, because of GRT-0228) and stopped at
-18.2 ps on the estimate. flow/grt.tcl therefore now repairs in two
sessions: setup with buffering (5 ps margin) and hold on the first
route's estimate with the router out of incremental mode, then a fresh
route of the repaired placement, a touch-up of hold, slew and
capacitance in incremental mode where needed, and the judgement.

Second run: faster flops for setup
----------------------------------

The swaps to faster Vt come from repair_timing, which leaves the scan
flops alone (SDF* is kept out of mapping and repair), and the six
endpoints left were all of the form corr_steps to sum_correlation in
u_event, 25 cells deep and mostly SLVT already, launched and captured by
LVT flops. flow/repair.tcl now also tries the launch and capture flop of
each endpoint under the 5 ps setup margin one Vt faster, kept only where
the endpoint gains, every hold path from and into the flop keeps 2 ps
and the design's worst slacks get no worse; the hold step then mends up
to 2 ps. Run by hand again on the same database and parasitics (six
threads asked, the script pins eight; 397 s)::

    repair: setup swap u_event.corr_steps[16]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL at u_event.sum_correlation[2][39]$_DFF_P_/D: -9.1 -> 8.0 ps, hold around 25.2 ps
    repair: setup swap u_event.corr_steps[27]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL at u_event.sum_correlation[3][118]$_DFF_P_/D: -9.1 -> 7.5 ps, hold around 22.2 ps
    repair: setup swap u_event.corr_steps[9]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL at u_event.sum_correlation[1][59]$_DFF_P_/D: -4.9 -> 7.2 ps, hold around 15.1 ps
    repair: setup swap u_event.sum_correlation[1][139]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL at u_event.sum_correlation[1][139]$_DFF_P_/D: -1.4 -> 7.0 ps, hold around 18.1 ps
    repair: 4 flop swaps for setup
    repair: 26 hold swaps

    cells 130503, Vt swaps 162 (4 flops for setup, 26 cells for hold); no hold, slew or capacitance miss on the routed parasitics
                               before      after
    slow setup worst            -14.9        5.6 ps
    slow hold worst              25.2       25.2 ps
    fast setup worst            322.1      322.1 ps
    fast hold worst              -2.2        2.0 ps
    TNS setup                  -184.1        0.0 ps

All 26 hold swaps are launch flops moved from LVT to RVT (+6 to +11 ps
each at their endpoints, setup through them 87 ps or more). route-04's
database thus meets setup and hold on OpenROAD's timing of its extracted
parasitics with Vt swaps alone, moving no wire. It was not carried on to
the final stage or signed off: the empty-folder build of the current
flow is the one to be signed off.
