cts-03: root clock gates fixed at the die centre
================================================

The tree of place-05, with the eleven root clock gates placed at the die
centre and set FIRM before clock_tree_synthesis, so that the builder could
not move them towards their branches as it did in cts-02. The flag
-balance_levels was also given, but this OpenROAD reports it as obsolete
(CTS-0132) and ignores it.

From build/mlsd/cts_report.txt and scripts/clock_tree_report.py on the
tree's database (estimated parasitics, SS)::

    cells 126461, hold buffers 3928
    slow  setup worst     -1.7 ps
    fast  hold  worst      5.3 ps
    clk: 12687 register clock pins, insertion 273.8 to 415.4 ps, mean 373.3 ps
    clk: 23715 setup paths between flops, 1394 with 30 ps of skew or more, worst local skew 67.7 ps
         from gen_engine[0].u_engine.prefetch[3][25]$_DFFE_PP_/CLK to u_sample_buffer.gen_bank[6].u_ram.wdata[62]$_DFFE_PP_/CLK
    clk: bank clock lead -8.3 to 114.3 ps, mean 47.7 ps

The same script on the cts-02 database gave insertion 237.8 to 364.6 ps,
192 paths with 30 ps of skew or more and a worst local skew of 54.0 ps. So
fixing the gates made the tree worse. The builder puts the eleven gates on
a small tree of their own (11 sinks, clustered in groups of four), and the
2,596 ungated registers on another (``clk_regs``). The gates now sit beside
the root, and each gated branch runs from the centre out to its engine.
Engine 0's flops in the west are then clocked late against the ungated
sample banks beside them, which the pin feeds early. The bank taps found no
early net near five of the sample banks (leads of 3 to 7 ps against the
80 ps aimed at), and hold repair needed 3,928 buffers against 2,758.

The tree was routed anyway, because a second tree and global route would
have cost the session's only routing slot. What is left to try is a tree
for the ungated registers that starts at the die centre too (a trunk from
the pin to the centre, with the ungated sinks hung below it), or
insert_buffer delays on the ungated branches near the pin.

======================= =========== ===========
figure                  cts-02      cts-03
======================= =========== ===========
slow setup worst        -0.4 ps     -1.7 ps
fast hold worst         7.7 ps      5.3 ps
hold buffers            2,758       3,928
insertion, estimated    up to 364.6 up to 415.4 ps
local skew, estimated   54.0 ps     67.7 ps
bank lead, mean         80.6 ps     47.7 ps
======================= =========== ===========
