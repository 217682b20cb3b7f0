cts-05: the tree with a hold margin of 25 ps
============================================

The first stages of the empty-folder build of commit 55e4200 (the
hold margin raised from 15 to 25 ps after runs/route-04), run by
``make signoff`` in a fresh clone whose build folder was empty at
2026-12-26 19:55 UTC, six threads. Synthesis to scan repeat grt-04's
inputs; the tree stage took 1,051 s. From build/mlsd/cts_report.txt and
the stage's log::

    cells 137444, hold buffers 12980
    after the tree: worst setup -32.5 ps, worst hold -53.7 ps
    slow  setup worst     -1.9 ps
    slow  hold  worst    -27.8 ps
    fast  hold  worst    -27.9 ps
    [INFO RSZ-0046] Found 12170 endpoints with hold violations.
        final |       0 |   12980 |   0 |    +4.8% | -27.740 | -2464.722 | u_sample_buffer.gen_bank[6].u_ram.waddr[5]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

================================ ============= =============
figure                           grt-04 (15)   cts-05 (25)
================================ ============= =============
hold buffers of the tree         5,506         12,980
cells after the tree             129,970       137,444
hold after the tree, SS / FF     12.2 ps (FF)  -27.8 / -27.9 ps
setup SS after the tree          -1.0 ps       -1.9 ps
================================ ============= =============

With 25 ps the repair more than doubled the hold buffers and ended
27.7 ps short of the limit itself, on scan inputs. A by-hand run of the
global-route stage with the same margin, on an older tree, was still in
its first hold pass (10,490 endpoints) after 70 minutes. Both runs were
stopped. The margin went back to 15 ps, where the tree's repair
converges, and the routed repair stage now mends the remaining hold
misses by swapping cells on their paths to a slower Vt, which moves no
wire (flow/repair.tcl). The build went on from the tree in the same
folder: synthesis to scan carry over by their content stamps, since
flow/corners.tcl is not among their inputs.
