cts-07: the root gates trimmed to within a few picoseconds
==========================================================

cts-06 took the root gates off the tree builder's own delay buffers, and
the tree then read 31.4 ps of local skew on the estimate, with the gates
left -10.2 to +6.8 ps from the ungated registers' median, since the
delay buffers ahead of them (BUFx2) come in steps of about 19 ps. This
trial adds a trim to flow/balance_gates.tcl after the two balancing
passes: a gate still early by more than 3 ps gets one buffer more, and
then, while a gate is late by more than 3 ps, one buffer of its chain at
a time is swapped to the faster buffer (BUFx3 to BUFx12) that brings its
registers' median closest to the ungated median; the placement is then
legalized and the parasitics estimated again. The report of flow/cts.tcl
gains the columns trim (buffers added) and swaps.

flow/cts.tcl ran in a scratch clone on the release 1.1 build's scan
database, six threads, 1,160 s, beside the detailed route of route-06
(the guard that would have stopped it below 4 GB free did not act)::

    gate                           builder  lag_ps  buffers  trim  swaps  after_ps
    gen_engine\[0\].u_gate.u_icg         0     5.6        0     1      1      -7.0
    gen_engine\[1\].u_gate.u_icg         3    55.3        3     1      2      -4.3
    gen_engine\[2\].u_gate.u_icg         0    12.1        1     0      1      -2.5
    gen_engine\[3\].u_gate.u_icg         0     9.2        1     0      1      -3.7
    gen_engine\[4\].u_gate.u_icg         1    25.7        1     1      2      -1.3
    gen_engine\[5\].u_gate.u_icg         1    22.3        1     0      0       0.7
    gen_engine\[6\].u_gate.u_icg         0     9.6        1     0      1      -1.5
    gen_engine\[7\].u_gate.u_icg         4    74.1        4     1      1      -5.7
    gen_engine\[8\].u_gate.u_icg         3    58.9        3     1      2      -4.6
    gen_engine\[9\].u_gate.u_icg         1    35.1        2     0      1      -1.6
    u_event_gate.u_icg                   0    -3.1        0     0      0      -5.6

The gates now lie within 7.7 ps of each other (17.0 ps in cts-06). The
event gate has no chain and stays 5.6 ps late. The trim judges each gate
before the last legalization and estimate, and the figures above are
taken after them, so they can lie outside 3 ps (engine 0 at -7.0 ps).
The trim approaches from the late side (one buffer more, then faster
buffers), and every gate but one ends late.

scripts/clock_tree_report.py on the tree database, estimated parasitics,
SS::

    clock_tree clk PASS: insertion 381.5 ps (limit 400), local skew 29.3 ps (limit under 30)
    clk: 22,618 setup paths between flops, 0 with 30 ps of skew or more, worst local skew 29.3 ps
         from u_input.offset[2] to u_sample_buffer.gen_bank[4].u_ram.wdata[1]

======================= ============ ============ ============
figure, tree stage      release 1.1  cts-06       cts-07
======================= ============ ============ ============
slow setup worst        -1.0 ps      -1.0 ps      -1.0 ps
slow / fast hold worst  17.9 / 12.2  20.5 / 13.0  13.7 / 13.3 ps
hold buffers            5,506        5,463        5,382
local skew, estimated   55.5 ps      31.4 ps      29.3 ps
paths with 30 ps skew   594          6            0
insertion, estimated    409.3 ps     381.9 ps     381.5 ps
======================= ============ ============ ============

The worst pair is no longer between gated branches but inside the
ungated tree (input stage to a sample bank's write data). 29.3 ps is
0.7 ps under the target on the estimate, and the estimate has read the
routed figure within 0.7 ps (cts-06); the margin is too thin to call the
target met before routing. The trim went into flow/balance_gates.tcl and
flow/cts.tcl after release 1.1 (commit 49f96f8); it was not routed, and
it was taken out again with cts-06's change at commit 9469751, once
route-06 showed that the tree stage's estimate does not hold for the
gated branches.
