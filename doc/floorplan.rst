MLSD floorplan and clocking
===========================

The MLSD is placed along its data flow from west to east. Samples enter on
the west edge, are written into the eight sample banks in the west, pass
through the ten engines in the west band and the middle, are written into
the six decision banks in the east and leave on the east edge after the
event stage. APB sits under its pins in the north middle and the scan pins
are on the south edge. Every size below is computed by the floorplan
scripts from the die, macro and unit sizes that they find by query, so this
document gives the formulas and a worked example at the planned size. The
measured figures are kept in ``runs/`` with the run that made them, and the
table at the end says which run that is.

Outline
-------

The die is a rectangle 1.6 times as wide (west to east) as it is tall. The
core lies 2.16 um inside it on every side (a multiple of both the row height
and the M4 pitch) and is sized for 52% starting utilization. The area
counted is the standard cells of the scan netlist plus the macros:

=========== =============================================================
quantity    formula
=========== =============================================================
A_macro     8.36 um x 28.0 um = 234.08 um2 for one ``fakeregfile_64x64``
A_core      (A_cells + 14 x A_macro) / 0.52
m           2.16 um, the core margin
H           die height, from (1.6 H - 2m) (H - 2m) = A_core
W           1.6 H, west to east
=========== =============================================================

Example. At the planned estimate of 8,000 um2 of cells the macros add
3,277 um2, so A_core = 11,277 / 0.52 = 21,687 um2, H = 119.9 um and
W = 191.9 um, with a core of 187.6 x 115.6 um. A larger engine makes the
outline larger. The height also has to hold a macro row on each edge and
the band between them, so H must stay well above 2 x 28 um. At this size
the band is 59.6 um high.

Regions
-------

The core is cut into three regions by two vertical lines. Each region's
width is its share of the measured area at 52% over the core height
H_c = H - 2m:

=========== ===============================================================
region      width
=========== ===============================================================
west        (A_input + A_sample_buffer + 4 A_engine + 8 A_macro) / (0.52 H_c)
middle      (6 A_engine + A_control) / (0.52 H_c)
east        (A_decision_buffer + A_event + A_reliability + 6 A_macro)
            / (0.52 H_c)
=========== ===============================================================

A_control is the APB, configuration, counter and idle logic with the root
clock gates. The three widths add up to the core width W - 2m. The west can
never be narrower than its bank row (63.44 um, see Macros), and when the
formula gives less the difference is taken from the middle.

Example. Take the planned shares of the 8,000 um2: engines 4,000 um2,
event stage and reliability 3,200 um2, input stage and sample buffer
400 um2, decision buffer 200 um2 and control 200 um2. With 0.52 H_c = 60.1 um
the west is (400 + 1,600 + 1,873) / 60.1 = 64 um, the middle
(2,400 + 200) / 60.1 = 43 um and the east (200 + 3,200 + 1,404) / 60.1 =
80 um. The west is then just wider than its bank row. The CI floorplan check
holds each region's density, not only the average.

The west band between the two sample rows holds the input stage behind the
west pins and four engines next to the read buses. The middle holds the
other six engines. The east holds the decision writer beside its banks, and
the event stage and reliability between the decision rows and towards the
output pins.

Macros
------

The macro is 8.36 um wide and 28.0 um tall, with all its signal pins on M4
along one 28 um edge (the west edge in R0). It is placed in R0 (pins west)
or MY (pins east) only, because the other orientations move its M4 pins off
the M4 tracks.

The banks stand in rows flush with the north and south core edges. In a row
the macros are placed back to back in pairs, so that every pin edge faces a
10 um channel:

=============== ====================================== ===================
row             west to east                           width
=============== ====================================== ===================
sample (x2)     channel, R0, MY, channel, R0, MY,      4 x 8.36 + 3 x 10
                channel                                = 63.44 um
decision (x2)   channel, R0, MY, channel, R0           3 x 8.36 + 2 x 10
                                                       = 45.08 um
=============== ====================================== ===================

The sample rows start at the west core edge. The decision rows start at the
west boundary of the east region, so the records from the middle engines
have the shortest way to the writer.

Every macro has a 2 um halo. The mouth of each channel, where it opens into
the band, carries a soft placement blockage, so that global placement keeps
it clear for the pin routes and only buffers go there later. The registers
that drive a bank's inputs are placed in its channel, next to its pins,
which keeps their clock close to the bank's and their paths short.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, each group centred on its edge.

=============================================== ====== ===== ====== =========
ports                                           edge   layer count  place
=============================================== ====== ===== ====== =========
clk, rst_n, in_valid, in_start, in_data         west   M4    68     between
                                                                    the rows
out_valid, out_start, out_hard, out_rel         east   M4    82     between
                                                                    the rows
pclk, presetn, apb_*                            north  M5    83     middle
                                                                    region
scan_en, test_mode, scan_in, scan_out           south  M5    34     middle
                                                                    region
=============================================== ====== ===== ====== =========

At the example size the west and east pins share about 60 um of edge
between the macro rows, and the north pins about 43 um, which leaves several
tracks between pins.

Power grid
----------

=========== ========== =====================================================
layer       direction  use
=========== ========== =====================================================
M1, M2      horizontal rails along the standard-cell rows
M5          vertical   straps, with one VDD and one VSS strap over every
                       macro, placed from its queried position so that they
                       cross all of its M4 supply pins
M6          horizontal straps that join M5 to the mesh
M7          vertical   straps that join M5 to the mesh
M8          horizontal power mesh
M9          vertical   power mesh, under the bumps
=========== ========== =====================================================

Signals route on M2 to M7, so M8 and M9 carry only power.

The static IR check is fed from a bump array over the block, with one bump
per rail every 50 um. Along a bump row the VDD and VSS bumps alternate
25 um apart. The outer two rows lie over the bank rows, at y = 14 um and
y = H - 14 um, and further rows are added between them so that no two rows
are more than 50 um apart (one at H / 2 for the example size). Each bump is
given to the check as the points where the M9 straps of its rail pass under
its 16 um pad. To give every pad at least two points, the M9 straps of one
rail are at most 8 um apart.

The power that the check uses is 1.5 mW for each macro (21 mW for the 14)
and the standard-cell power of the sustained workload. With the estimated
20 to 28 mW of cells this is near 2 W/mm2 at the example size. A bank row on the
core edge is fed from one side only, so it is where the largest drop is
expected.

Clock
-----

The clock root is at the die centre, and clk comes from the middle of the
west edge, about W / 2 (93 um at the example size) away. The eleven root
clock gates, one for each engine and one for the event stage with the
reliability unit, are placed beside the root. The ungated units (input
stage, sample buffer, decision buffer, configuration store, clk side of the
crossings and counters) are fed from the root directly. pclk has its own
small tree in the north middle.

=============================== ============================================
target                          value
=============================== ============================================
clk insertion delay             at most 400 ps at SS
local skew                      under 30 ps
SRAM clock lead                 about 80 ps at SS, about 50 ps at FF
=============================== ============================================

Each 100 ps of insertion that a launch and a capture clock do not share
costs up to 10 ps of setup slack with the 5% derates, so the root gates
stay next to the root and the tree below them is kept balanced.

The SRAM clock pins are taken off the tree ahead of the flops beside them.
The macro hold time is 50 ps and the hold uncertainty 8 ps, so a path from a
bank's input register to the bank meets hold when its delay plus the lead is
at least 58 ps. A clock buffer's delay at FF is about 0.62 times its delay
at SS, so a lead of 80 ps at SS is about 50 ps at FF, and the register's own
clock-to-output delay covers the remaining 8 ps. Write and address paths
lose the lead from their setup slack. They have about 600 ps to spare. Read
paths gain it, since the macro's data (218 ps after its clock) starts
earlier.

Scan chains
-----------

Every flop except the first stages of the synchronizers is a scan flop
(SDFH, swapped in after the power grid). After placement the flow buffers
the ports and stitches 16 chains by location (flow/scan.tcl):

=========== ====== ===================================================
chains      clock  order
=========== ====== ===================================================
0 to 14     clk    the clk flops are sorted west to east and cut into
                   15 stripes of equal count. Each chain runs north up
                   the west half of its stripe and back south down the
                   east half, so both ends are near the south edge.
15          pclk   the same order over the pclk flops
=========== ====== ===================================================

The kit's scan flop has only QN, so every link inverts. Each scan_in pin
feeds its chain through a port buffer, and the last QN drives the port
buffer of scan_out in place of the constant that the RTL gives it. A
synchronizer's first stage takes its own D on SI, so it samples the other
domain in every mode and is on no chain. The root clock gates pass the
clock whenever scan_en is high.

The flow times the shift paths from QN to SI together with the functional
paths by leaving scan_en free in its copy of the func constraints, so that
hold repair covers them. scan_en itself is static in both signed-off modes,
and its paths are not timed in the flow.

Measured figures
----------------

At four events, from the synthesis synth-02 and the floorplan that CI builds
from it (build/mlsd/floorplan_report.txt):

=============================== ====================== =====================
figure                          value                  run
=============================== ====================== =====================
standard cells, synthesized     14,590.9 um2           synth-02
scan flop swap                  945.4 um2              synth-02 floorplan
macros                          3,277.1 um2            synth-02 floorplan
core at 52%                     241.92 x 149.58 um     synth-02 floorplan
die                             246.24 x 153.90 um     synth-02 floorplan
west region                     78.1 um, 52.0%         synth-02 floorplan
middle region                   70.5 um, 52.0%         synth-02 floorplan
east region                     93.3 um, 52.0%         synth-02 floorplan
placed density by region        51.7, 55.3, 50.8%      CI global placement
=============================== ====================== =====================

The placed figures after detailed placement at four events are in
runs/place-03.rst (west 53.0%, middle 56.6%, east 53.2%). Clock insertion, skew, the SRAM clock lead, macro-pin hold and IR
drop have not been measured, because the clock tree, routing and the
sign-off run have not been done yet.
