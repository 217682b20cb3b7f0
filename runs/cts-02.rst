cts-02: SLVT tree and measured bank taps
========================================

Two changes against cts-01 (commit 93f29d1). The tree uses SLVT BUFx12
buffers, and the bank taps are picked twice: the first pick guesses the
tap's delay, the second uses the delay measured from the tap net to the bank
pins. The tree took 658 s on six threads.

From build/mlsd/cts_report.txt::

    cells 125316, hold buffers 2758
    after the tree: worst setup -43.4 ps, worst hold -49.4 ps
    slow  setup worst     -0.4 ps
    slow  hold  worst     18.6 ps
    fast  setup worst    328.4 ps
    fast  hold  worst      7.7 ps
    clk    12762 registers, min  312.7, mean  347.3, max  382.8 ps
    pclk     206 registers, min   94.1, mean   97.1, max   99.9 ps
    worst hold slack at bank input pins (all corners): 10.9 ps

The bank clock leads at SS (neighbour mean less bank clock pin arrival) are
67.9 to 90.1 ps, against the 80 ps planned. The tap delay measured for the
second pick is 108 to 140 ps.

======================= =========== =========== ===========
figure                  cts-01      cts-02      target
======================= =========== =========== ===========
slow setup WNS          -2.7 ps     -0.4 ps     0
hold, slow / fast       14.4 / 6.4  18.6 / 7.7  0
hold buffers            5,531       2,758
clk insertion, max      411.8 ps    382.8 ps    400 ps
bank clock lead         -41 to 2    68 to 90    about 80 ps
cells                   128,100     125,316
======================= =========== =========== ===========

The timing here rests on estimated parasitics and on the bank's typical-only
view, so the figures are estimates. Local skew, the clock slew and the
fast-corner lead are measured on the routed database (route-01).
