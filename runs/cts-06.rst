cts-06: why local skew rose to 56 ps, and the tree without the builder's delay chains
=====================================================================================

Release 1.1's tree (cts-05, routed as route-05) reads 56.2 ps of local
skew at SS on the routed parasitics (signoff-10, signoff-11), against
40.0 ps for release 1.0's tree (route-03). This record reads the cause
from the release 1.1 build's databases and tries one fix at the tree
stage, in a scratch copy.

The cause
---------

The tree stage's report (build/mlsd/cts_report.txt of the release 1.1
build) gives each root gate's registers against the ungated registers'
median arrival (380.5 ps at SS, estimated). flow/balance_gates.tcl can
only delay a branch, and three branches came late::

    gate                                 lag_ps  buffers   after_ps
    gen_engine\[1\].u_gate.u_icg          -43.7        0      -43.7
    gen_engine\[7\].u_gate.u_icg          -42.8        0      -43.5
    gen_engine\[8\].u_gate.u_icg          -38.1        0      -38.8
    gen_engine\[9\].u_gate.u_icg          -10.1        0      -10.8
    (the other seven within -10.2 and +7.5 ps after balancing)

Tracing each gate's clock input back to the root in build/mlsd/cts.odb
(an OpenROAD Python script in a scratch folder) shows why. The tree
builder's own latency balancing ("Balancing latency for clock clk ...
inserted 13 delay buffers" in the stage's log) put chains of BUFx12
delay buffers (``delaybuf_*``) ahead of six gates, by its own estimate::

    gen_engine[7]  delaybuf_0 <- delaybuf_2 <- delaybuf_1 <- delaybuf_3 <- clkbuf_leaf_1   (4)
    gen_engine[1]  delaybuf_6 <- delaybuf_5 <- delaybuf_4 <- clkbuf_leaf_2                 (3)
    gen_engine[8]  delaybuf_2 <- delaybuf_1 <- delaybuf_3 <- clkbuf_leaf_1                 (3)
    gen_engine[9]  delaybuf_3 <- clkbuf_leaf_1                                             (1)
    gen_engine[4], gen_engine[5]   delaybuf_7 <- clkbuf_leaf_0                             (1)

plus four ahead of the ungated register tree and two sample-bank taps.
The timer reads the gates behind three and four of them 38 to 44 ps
late, which no delay buffer can mend. The worst pairs then run between
the engines: routed, engine 0's record registers to engine 1's (56.2 ps);
estimated at the tree stage, engine 5 to engine 1 (55.5 ps). In release
1.0's tree, every gate that balancing had to move was early (cts-04).
Release 1.0's tree database was not kept, so its chains were not read,
and why the builder's estimate parted from the timer's on release 1.1's
placement was not read either.

The trial
---------

flow/balance_gates.tcl was changed in a scratch copy so that each gate
is first taken off any chain of ``delaybuf_*`` buffers ahead of its
clock input (its clock pin is connected to the net at the chain's head,
and buffers left driving nothing are removed), and is then balanced by
delay buffers as before. flow/cts.tcl ran on the release 1.1 build's
scan database at six threads. The builder made the same tree (same
chains); after the change::

    gate                           builder   lag_ps  buffers   after_ps
    gen_engine\[0\].u_gate.u_icg         0      5.6        0        6.8
    gen_engine\[1\].u_gate.u_icg         3     55.3        3        2.8
    gen_engine\[2\].u_gate.u_icg         0     12.1        1       -5.1
    gen_engine\[3\].u_gate.u_icg         0      9.2        1      -10.2
    gen_engine\[4\].u_gate.u_icg         1     25.7        1        5.8
    gen_engine\[5\].u_gate.u_icg         1     22.3        1        1.7
    gen_engine\[6\].u_gate.u_icg         0      9.6        1       -7.4
    gen_engine\[7\].u_gate.u_icg         4     74.1        4        5.7
    gen_engine\[8\].u_gate.u_icg         3     58.9        3        4.1
    gen_engine\[9\].u_gate.u_icg         1     35.1        2       -3.1
    u_event_gate.u_icg                   0     -3.1        0       -5.6

scripts/clock_tree_report.py on both tree databases, estimated
parasitics, SS (the same measure as cts-03 and cts-04)::

    release 1.1 tree:  insertion 268.6 to 409.3 ps, 594 of 22,623 paths at 30 ps or more, worst local skew 55.5 ps
    trial:             insertion 269.1 to 381.9 ps,   6 of 22,613 paths at 30 ps or more, worst local skew 31.4 ps
                       (gen_engine[9].u_engine.rec_slot[2] to gen_engine[7].u_engine.record_active)

====================== ============== ==============
figure, tree stage     release 1.1    trial
====================== ============== ==============
slow setup worst       -1.0 ps        -1.0 ps
slow / fast hold worst 17.9 / 12.2 ps 20.5 / 13.0 ps
hold buffers           5,506          5,463
local skew, estimated  55.5 ps        31.4 ps
paths with 30 ps skew  594            6
insertion, estimated   409.3 ps       381.9 ps
====================== ============== ==============

The estimate tracked the routed figure within 0.7 ps for release 1.1's
tree (55.5 against 56.2 ps) and exactly for release 1.0's (40.0 ps).
The trial is still 1.4 ps over the target; the six paths left run
between engines 7 and 9, whose gates now stand 8.8 ps apart after
balancing in steps of about 19 ps, on top of the spread inside each
branch.

The change went into flow/balance_gates.tcl and flow/cts.tcl (the
report's builder column) at commit 436d146, after release 1.1, whose
databases keep the tree of cts-05. Routed (route-06), this tree read
47.1 ps and -12.3 ps of setup, and it was taken out again at commit
9469751. ``make grt`` with the same flow files, in a
clone whose build folder held the release 1.1 build's stages up to scan,
made the same tree as the trial (the figures above) in 985 s. Not done here: the tree was not routed in
this run; the routed figure is a later record's.
