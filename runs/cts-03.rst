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
have cost the session's only routing slot.

Arrivals by group on the tree's database (SS, estimated parasitics) show
which side is late. The ungated registers are, not the gated branches:

=========================== ============ ============
registers                   median (ps)  range (ps)
=========================== ============ ============
engines 0 to 9, by gate     366 to 410   341 to 422
event stage and reliability 385          375 to 393
ungated sample buffer       426          391 to 436
ungated decision buffer     407          390 to 425
ungated input stage         411          392 to 424
=========================== ============ ============

Before the bank taps and repair, the same gated branches were 7 to 28 ps
later than the ungated median, so the taps that are hung on the ungated
tree and the repair after them are what make it late. A second attempt
was therefore tried on this database after the fact
(flow/balance_gates.tcl, now run in flow/cts.tcl after the bank taps).
Each gate gets a chain of BUFx2 delay buffers ahead of its clock input
until its registers' median arrival meets the ungated median, at about
19 ps a buffer. On a copy of the cts-03 database, with 20 buffers for the
eleven gates::

    clk: 12687 register clock pins, insertion 276.3 to 417.7 ps, mean 399.0 ps
    clk: 23844 setup paths between flops, 131 with 30 ps of skew or more, worst local skew 41.0 ps
         from gen_engine[2].u_engine.rec_levels[1]$_DFF_P_/CLK to u_decision_buffer.hold_levels[2][5]$_DFFE_PP_/CLK
    clk: bank clock lead 23.7 to 116.4 ps, mean 66.2 ps

So local skew falls from 67.7 to 41.0 ps and the paths with 30 ps or more
from 1,394 to 131, with no repair run after the buffers. It is still over
30 ps, and it has not been through repair, routing or extraction.
route-02 was routed on the tree without it.

======================= =========== =========== ===============
figure                  cts-02      cts-03      cts-03 balanced
======================= =========== =========== ===============
slow setup worst        -0.4 ps     -1.7 ps     --
fast hold worst         7.7 ps      5.3 ps      --
hold buffers            2,758       3,928       --
insertion, estimated    364.6 ps    415.4 ps    417.7 ps
local skew, estimated   54.0 ps     67.7 ps     41.0 ps
bank lead, mean         80.6 ps     47.7 ps     66.2 ps
======================= =========== =========== ===============
