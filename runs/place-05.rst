place-05: placement of the rebuilt netlist on the new grid
==========================================================

The first stage of the rebuild after route-01, with every upstream fix in
one run: synthesis with arrays mapped word by word (rtl-01), the outline
fixed at 246.24 x 153.90 um, the bank grids and the 5 um M8/M9 mesh, and
the high-fanout registers centred on their loads after global placement
(probe-941). The netlist has 113,944 cells and 12,881 flops (synth-02 had
113,731 and 12,968), and the starting utilization over the fixed die is
52.0%. Placement took 1,764 s on six threads.

From build/mlsd/place_report.txt::

    cells 120616, scan flops swapped 12877
    high-fanout registers centred on their loads 114 (1183 cells)
    worst setup slack before repair_timing -211.5 ps
    clk worst setup slack 1.1 ps
    WNS 1.1 ps, TNS 0.0 ps

The 114 registers with 64 or more loads, and the 1,069 buffers of their
trees, were moved to the median of their loads before repair_design. The
slack before repair_timing is worse than in place-04 (-211.5 against
-76.7 ps), but repair closes it, and the twenty worst endpoints are again
the event stage's correlation sums, now all above zero.

======================= =========== ===========
figure                  place-04    place-05
======================= =========== ===========
clk WNS                 -0.0 ps     +1.1 ps
clk TNS                 -0.0 ps     0.0 ps
slack before repair     -76.7 ps    -211.5 ps
cells after placement   120,554     120,616
regions (W / M / E)     --          51.3 / 54.6 / 52.7%
run time                1,677 s     1,764 s
======================= =========== ===========
