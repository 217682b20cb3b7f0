eco-02: ECO round 1 on route-03 at 941 ps, and its sign-off
===========================================================

The first round of the ECO revision on the final base database of
route-03, made and signed off by the same ``make signoff`` run as
signoff-03 (commit b1a1766). eco/round1.tcl times the func constraints at
941 ps (29.4 ps setup uncertainty kept) on the base's SPEF, swaps Vt only,
keeps every flop that drives an SRAM input as it is, and stops at 35%
SLVT. flow/apply_swaps.tcl then makes the swaps on a copy of the base
database, so every wire stays. The round took 545 s on four threads.

From build/mlsd_eco/round1_report.txt::

                                     before      after
    setup worst, SS                   -34.3      -34.6 ps
    TNS setup, SS                  -12578.3     -609.4 ps
    failing endpoints, SS              1140         50
    hold worst, FF                      2.1        2.1 ps
    SRAM input hold worst, FF          11.0       11.0 ps
    Vt swaps 2840, of which flops driving SRAM inputs 0, undone 0
    SLVT 13164 of 121551 standard cells, 10.8%

The base starts 15.5 ps closer to 941 ps than route-01 did (probe-941),
because placement now centres the ``corr_steps`` flops on their loads.
Swaps clear 1,090 of the 1,140 failing endpoints but not the worst one,
which lost 0.3 ps. Every endpoint left is a ``sum_correlation`` flop fed
from a ``corr_steps`` flop through its buffer tree. We have not read why
the worst path got slower; a faster cell on the tree also loads its
driver more, which is the likely reason, but it was not checked.

Sign-off of the round (``signoff run signoff/mlsd_eco.toml -j 6 --record``)::

    PASS  frozen       5 of 5 items passed, 596 s
    FAIL  slack        38 of 39 items passed, 1349 s
            setup/func/SS fail -0.034563 ns (at least 0), u_event.corr_steps[11]$_DFF_P_/QN to u_event.sum_correlation[1][19]$_DFF_P_/D; 50 of 26849 endpoints miss, by 0.6094 ns in all
    FAIL  electrical   7 of 13 items passed, 1338 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL mlsd_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the base netlist, the rtl check, the bench on the
netlist, LVS, DRC, routing, IR (1.68% on VDD, 1.41% on VSS) and power
(177.5 mW at 941 ps) pass. The slew misses are the base's, on a net that
the round does not touch. The run had no pending rows for the ECO
revision, so both misses show as FAIL; they are now in signoff/pending.

=============================== ============ ============
figure                          eco-01       eco-02
=============================== ============ ============
base database                   route-01     route-03
setup WNS at 941 ps before      -49.8 ps     -34.3 ps
setup WNS after round 1         -37.5 ps     -34.6 ps
TNS after round 1               -544 ps      -609 ps
failing endpoints after         79           50
Vt swaps                        1,978        2,840
changed cells (eco_count.py)    1.64%        2.34% of 121,551
flops added                     0            0
SLVT share                      11.8%        10.8%
=============================== ============ ============

The own checks on the round's database, in the same run:

=========================== ================================ ==========
check                       figure                           limit
=========================== ================================ ==========
changed cells               2,840 (2.34%), 0 flops          5%, 6,077
scan shift                  16 chains, 12,870 flops pass
SLVT share                  10.8% (13,164)                   35%
region utilization          53.7 / 57.5 / 54.0%              70% each
clk local skew, SS          40.0 ps (missed, base tree)      under 30 ps
idle power, TT              12.7% (9.07 of 71.45 mW)         15%
=========================== ================================ ==========

The ECO part of the run ended with ``make eco-signoff: failed: signoff
clock-tree-report``.

Design review R13 is covered by this run: no flop that drives an SRAM
input was swapped, and the worst SRAM input hold at FF stays at 11.0 ps on
every bank (per-bank table in round1_report.txt). The rest needs the
second round, which sizes and buffers on the corr_steps trees and routes
only the changed nets.
