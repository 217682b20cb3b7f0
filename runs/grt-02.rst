grt-02: global routing of cts-03
================================

Global routing and repair on the estimate, as in grt-01 (adjustment 0.25
on M2 to M7). There is no overflow on any layer, and the fullest layer is
M2 at 44.8%. Setup at SS is 9.3 ps better than in grt-01 and TNS less than
half, although the tree of cts-03 has more skew.

From build/mlsd/grt_report.txt::

    cells 126814, added by repair 353
    before repair: worst setup -43.7 ps, worst hold 0.7 ps
    slow  setup worst    -15.1 ps
    slow  hold  worst     15.5 ps
    fast  hold  worst      8.9 ps
    TNS setup -357.4 ps

======================= =========== ===========
figure                  grt-01      grt-02
======================= =========== ===========
slow setup worst        -24.4 ps    -15.1 ps
TNS setup               -620.8 ps   -357.4 ps
fast hold worst         7.7 ps      8.9 ps
overflow                0           0
wire length (global)    --          892,178 um
======================= =========== ===========

Detailed routing was started from this database, since route-01 came out
13.6 ps better than its global route.
