place-04: placement after the synthesis and repair changes
==========================================================

Commit 2a20e0b maps in ABC for 700 ps instead of 941 ps (the budget left
once flop delays, uncertainty, derate and wires of the placed design are
taken off the 941 ps of the ECO period), flattens unit by unit and repairs
setup at the floorplan before the die is sized. The RTL is the one of
place-03. Placement took 1,677 s on six threads.

From build/mlsd/place_report.txt::

    cells 120554, scan flops swapped 12968
    worst setup slack before repair_timing -76.7 ps
    clk worst setup slack -0.0 ps
    pclk worst setup slack 2115.3 ps
    WNS -0.0 ps, TNS -0.0 ps

The worst endpoints are the correlation sums of the event stage
(u_event.sum_correlation), all within 6 ps of zero.

======================= =========== ===========
figure                  place-03    place-04
======================= =========== ===========
clk WNS                 -0.4 ps     -0.0 ps
clk TNS                 -1.1 ps     -0.0 ps
slack before repair     -131.0 ps   -76.7 ps
cells after placement   125,792     120,554
run time                1,920 s     1,677 s
======================= =========== ===========

This placement is the start of cts-01 and cts-02.
