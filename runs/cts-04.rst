cts-04: the tree with the root gates balanced against the ungated registers
===========================================================================

flow/cts.tcl with flow/balance_gates.tcl, run on the scan database of
place-05 in a scratch build (six threads, 673 s). It was not routed: the
one routing run that fits the machine was already taken by route-02 on the
cts-03 tree. After the bank taps, each root gate gets delay buffers ahead
of its clock input until its registers' median arrival meets the ungated
registers' median (417.5 ps at SS, estimated)::

    gate                                 lag_ps  buffers   after_ps
    gen_engine\[0\].u_gate.u_icg           48.1        3       -5.5
    gen_engine\[3\].u_gate.u_icg           43.0        2        5.6
    gen_engine\[7\].u_gate.u_icg           34.2        2      -15.7
    gen_engine\[9\].u_gate.u_icg           49.9        3       -7.6

From scripts/clock_tree_report.py on its database (estimated parasitics)::

    clk: 12687 register clock pins, insertion 271.8 to 419.1 ps, mean 398.4 ps
    clk: 23506 setup paths between flops, 189 with 30 ps of skew or more, worst local skew 40.0 ps
         from u_decision_buffer.hold_levels[4][7]$_DFFE_PP_/CLK to gen_engine[2].u_engine.rec_levels[3]$_DFF_P_/CLK
    clk: bank clock lead 23.5 to 116.5 ps, mean 63.8 ps

======================= =========== ===========
figure                  cts-03      cts-04
======================= =========== ===========
slow setup worst        -1.7 ps     -1.7 ps
fast hold worst         5.3 ps      4.9 ps
hold buffers            3,928       3,593
insertion, estimated    415.4 ps    419.1 ps
local skew, estimated   67.7 ps     40.0 ps
paths with 30 ps skew   1,394       189
bank lead, mean         47.7 ps     63.8 ps
======================= =========== ===========

Balancing takes the local skew from 67.7 to 40.0 ps, still over 30 ps.
The worst pairs left run between the decision buffer and the engines'
record registers, whose medians now agree but whose spreads do not (the
flow's report gives 390 to 440 ps over all clk registers). The estimated insertion
is over 400 ps, where the routed and extracted figure of route-01 was
49 ps under its estimate. The next rebuild takes this tree.
