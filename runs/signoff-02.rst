signoff-02: sign-off of route-02
================================

``signoff run signoff/mlsd.toml -j 12 --record`` on the route-02 database
(commit 6d39828 for every stage, flow/repair.tcl as committed there), with
the own checks beside it. The lines that decided something::

    PASS  rtl          7 of 7 items passed, 1287 s
            note: not a full proof: 995 of 41257 compare points rest on 20000 random cycles
    FAIL  slack        38 of 40 items passed, 1162 s
            fail pending/removal/shift/*: nothing fails under the pending row mlsd:slack:removal/shift/*: remove the row
            fail setup/func/SS: -0.007671 ns (at least 0), u_event.corr_steps[27]$_DFF_P_/QN to u_event.sum_correlation[3][138]$_DFF_P_/D; 1 of 26849 endpoints miss
    OPEN  electrical   7 of 13 items passed, 1154 s
            fail slew/func/SS: 18 pins over; worst gen_engine[3].u_engine._09743_/A2 0.3308 ns (at most 0.32)
            fail slew/func/FF: 41 pins over; worst gen_engine[3].u_engine._09743_/A2 0.3494 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 1623 s
            fail pending/drop/*: nothing fails under the pending row mlsd:ir:drop/*: remove the row
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  lvs          7 of 7 items passed, 1061 s

The register naming fix holds on the routed database (rtl passes), and the
shift reset rule removes the removal miss. Static IR drop is 11.3 mV
(1.62%) on VDD and 9.6 mV (1.37%) on VSS (the analysis logs), against
6.63% and 6.68% on route-01, close to the 1.56% and 1.37% that the
regridded copy of route-01 gave. The ``rtl``, removal and IR pending rows
were taken out; the run itself failed those items only because the rows
were still listed. Setup misses by 7.7 ps on one endpoint because the three upsizes of
the routed repair were not written (route-02). Slew moved from the event
stage's ``corr_steps`` net to a net in engine 3 and one in the event stage.

Lock, size, design, structure, bench, placement, crossings, coverage,
equiv, mutants, gatesim, grid, macros, lvs, parasitics, corners, power and
drc passed, and so did routing (6 of 6), clocks and goals. The verdict line::

    SIGNOFF FAIL mlsd (not signed off): 25 passed; failed: ir, slack; open: electrical

ir and the removal item failed only on the stale pending rows.

The project's own checks on route-02:

=========================== ================================ ==========
check                       figure                           limit
=========================== ================================ ==========
scan shift                  16 chains, 12,870 flops pass
four-state simulation       pass
SLVT share                  8.5% (10,317 of 121,841)         35%
region utilization          53.8 / 57.5 / 53.9%              70% each
clk insertion, SS           383.4 ps                         400 ps
clk local skew, SS          73.6 ps (missed)                 under 30 ps
pclk insertion and skew     97.0 ps, 6.0 ps
idle power, TT              12.6% (9.020 of 71.327 mW)       15%
=========================== ================================ ==========
