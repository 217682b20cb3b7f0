route-01: detailed routing and the final database
=================================================

Detailed routing of grt-01 on M2 to M7 (flow/drt.tcl, eight threads), then
filler, the final database, DEF, netlist, RCX extraction and the GDS
(flow/final.tcl, flow/stream_gds.py). Routing took 7,971 s with a peak of
37.2 GB. The router's violations by iteration were 35,543, 4,741, then 111,
4 and 0, so the first two iterations held most of the run.

From the router log::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 696680 um.
    elapsed time = 02:04:29, memory = 33248.12 (MB), peak = 37221.61 (MB)

From build/mlsd/final_report.txt (OpenROAD with its own RCX extraction)::

    slow  setup worst    -10.8 ps
    slow  hold  worst     12.8 ps
    fast  setup worst    350.1 ps
    fast  hold  worst      2.5 ps
    TNS setup -134.0 ps

Setup at SS came out 13.6 ps better than the global-route estimate of
grt-01, which matches the kit's known pessimism at global routing, but it is
still 10.8 ps short over 31 endpoints (engine ACS survivors and event-stage
correlation sums). No repair has run on the routed database yet. The
signoff run on this database is signoff-01.

The layout picture is route-01.png (routing layers M2 to M7 with the power
grid, from the GDS), and the routing use by 4 um tile is route-01-use.png
(blue empty, green half, red full; the fuller layer of each tile as routed
length over track length). The fullest tile uses 65% of one layer's tracks,
so the block has routing room to spare, as grt-01 showed.

The project's own checks on this database:

=========================== ============================== ==========
check                       figure                         limit
=========================== ============================== ==========
SLVT share                  10.2% (12,312 of 120,656)      35%
region utilization          54.1 / 58.0 / 53.3%            70% each
clk insertion, SS           333.6 ps                       400 ps
clk local skew, SS          46.6 ps (missed)               under 30 ps
pclk insertion and skew     87.9 ps, 5.3 ps
scan shift                  16 chains, 12,961 flops pass
four-state simulation       pass
=========================== ============================== ==========
