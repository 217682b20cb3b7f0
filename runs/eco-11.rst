eco-11: ECO round 1 with faster flops, on release 1.0's base
============================================================

eco/round1.tcl of commit e5ad643, which after repair_timing's Vt swaps
tries the launch and capture flops of each endpoint still under 5 ps one
Vt faster (flow/vt_swaps.tcl; a swap is kept only where its endpoint
gains, every hold path from and into the flop keeps 2 ps, and the worst
setup slack, setup TNS and worst hold slack get no worse). Run by hand
on release 1.0's base (the final database and parasitics of repair-04,
the same input as eco-07), four threads, beside the detailed route of
the empty-folder build; 1,083 s. A probe: its swaps were not made on a
database, routed or signed off.

From its round1_report.txt (STA at 941 ps on the base's parasitics)::

                                     before      after
    setup worst, SS                   -34.3      -12.7 ps
    TNS setup, SS                  -12570.0      -51.4 ps
    failing endpoints, SS              1137          9
    hold worst, SS                     16.2       16.2 ps
    hold worst, FF                     10.0        6.7 ps
    SRAM input hold worst, FF          11.0       11.0 ps

    Vt swaps 2681, of which flops for setup by flow/vt_swaps.tcl 52, flops driving SRAM inputs 0, undone 0
    SLVT 13002 of 121667 standard cells, 10.7%

================================ =========== ===========
figure                           eco-07      eco-11
================================ =========== ===========
setup worst, SS                  -34.5 ps    -12.7 ps
TNS setup, SS                    -625.4 ps   -51.4 ps
failing endpoints                53          9
Vt swaps                         2,629       2,681
================================ =========== ===========

The 52 flop swaps are 16 corr_steps launch flops, 35 sum_correlation
capture flops and one engine flop, all LVT to SLVT; a launch swap
gained 0.1 to 15.5 ps at the endpoint it was tried for, and the worst
hold around a swapped flop was 6.7 ps (the design's worst hold at FF
after the round). Round 1 thus leaves rounds 2 and 3 a
fifth of the setup TNS that it left in release 1.0.
