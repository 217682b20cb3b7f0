grt-03: the balanced tree and global routing, with a slew margin
================================================================

The rebuild from the tree at commit 2eba2cf. flow/cts.tcl now balances the
root gates (flow/balance_gates.tcl, tried alone in cts-04), and
repair_design after the tree and at global route keeps a 15% margin on
slew and capacitance. The margin answers the two nets of route-02 whose
routed slew came out 9% over the limit (349 ps against 320) although the
estimate had passed them.

The tree is that of cts-04 (same gate buffers, same clock figures).
repair_design with the margin buffered 11 nets after the tree and 4 at
global route::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 259 buffers in 11 nets.

From build/mlsd/cts_report.txt, build/mlsd/grt_report.txt and
scripts/clock_tree_report.py on cts.odb (estimated parasitics)::

    cells 126181, hold buffers 3593
    clk: 12687 register clock pins, insertion 271.8 to 419.1 ps, mean 398.4 ps
    clk: ... worst local skew 40.0 ps
    cells 126524, added by repair 343
    slow  setup worst    -15.1 ps
    fast  hold worst      7.6 ps
    TNS setup -227.7 ps

======================= =========== ===========
figure                  grt-02      grt-03
======================= =========== ===========
slow setup worst        -15.1 ps    -15.1 ps
TNS setup               -357.4 ps   -227.7 ps
fast hold worst         8.9 ps      7.6 ps
overflow                0           0
local skew, estimated   67.7 ps     40.0 ps
cells                   126,814     126,524
======================= =========== ===========

No layer overflows (M2 is fullest at 44.9%), so detailed routing was
started from this database (route-03).
