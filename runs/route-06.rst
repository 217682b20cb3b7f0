route-06: the tree without the builder's delay chains, routed
=============================================================

The tree of cts-06 (each root gate taken off the tree builder's own delay
buffers before balancing, commit 436d146; not the trim of cts-07) built
through global and detailed routing and the routed repair, to see
whether its estimated local skew holds once routed. It ran as ``make
grt`` and ``make final`` in a clone at commit 7064a91, whose build
folder held the release 1.1 build's stages up to scan (copied), so the
tree, global route, detailed route, routed repair, final database and
GDS were built anew. Nothing else large ran beside the detailed route but
one tree-stage trial (cts-07, 1,160 s) at its start.

========================= ========================= =========================
stage                     route-06                  release 1.1 (route-05)
========================= ========================= =========================
tree                      985 s                     816 s
global route repair,      1,096 s, 448 s            1,153 s, 347 s
fresh route
global route estimate     setup -21.6 ps, TNS       setup -20.9 ps, TNS
                          -130.8 ps, hold 15.0 ps   -72.1 ps, hold 14.9 ps
                          (FF), no overflow         (FF), no overflow
detailed route, 6 threads 9,271 s, peak 39.9 GB     10,099 s, peak 39.2 GB
violations by iteration   26,517, 4,551, 3,198,     37,060, 5,113, 3,658,
                          113, 10, 0                117, 0
routed repair             202 Vt swaps; setup       199 Vt swaps; setup
                          -36.5 -> -12.3 ps, TNS    -21.1 -> +5.4 ps
                          -12.3 ps; hold FF 3.1 ps  hold FF 2.9 ps
========================= ========================= =========================

The routed repair left no hold, slew or capacitance miss, so the stage
passed, but setup at SS is -12.3 ps after it (build/mlsd/final_report.txt
of that build); which endpoints fail was not read.

Local skew
----------

scripts/clock_tree_report.py at SS::

    global route estimate (grt.odb, estimated parasitics):
      insertion 382.9 ps, local skew 30.5 ps, 2 paths at 30 ps or more
    routed (route.odb with route.spef):
      insertion 361.2 ps, local skew 47.1 ps, 104 paths at 30 ps or more,
      worst from u_sample_buffer.gen_bank[6].u_ram.waddr[0] to gen_engine[0].u_engine.prefetch[1][9]

So the estimate did not hold. A scratch script computed each root gate's
registers' median arrival against the ungated registers' median, as
flow/balance_gates.tcl does, on the tree database (estimated) and on the
routed one (extracted), in ps, positive where the gated branch is early::

    gate            estimated   routed
    gen_engine[0]       8.2       29.7
    gen_engine[1]       5.4        8.3
    gen_engine[2]      -3.2        4.3
    gen_engine[3]      -8.8        4.5
    gen_engine[4]       6.6       12.6
    gen_engine[5]       3.2       11.6
    gen_engine[6]      -7.2       14.4
    gen_engine[7]       6.7        7.4
    gen_engine[8]       5.9       14.4
    gen_engine[9]      -2.2       11.5
    u_event_gate       -4.9        3.1
    ungated median    380.4      355.2

Routed, every gated branch comes early, by 3 to 30 ps, because the
extracted wires take 25 ps off the ungated registers' median but 26 to 47
ps off the gated branches' medians (engines 0 and 6 the most). The tree stage's
estimate (clock wires as M5) therefore balances the branches against the
wrong figures; in release 1.1's tree the same error happened to leave the
offsets where they were (55.5 ps estimated, 56.2 ps routed).

Verdict: not taken. The tree stage is put back as in release 1.1
(commit 9469751), and the trim of cts-07, which balances on the same
estimate, goes with it. Since every branch comes early once routed, the
next attempt is to balance them on the routed parasitics without moving
a wire: slower-Vt swaps of the gated branches' own clock cells (the delay
buffers ahead of each gate, the gate, its tree buffers) in the routed
repair, which the sign-off of the ECO would then take over unchanged.
