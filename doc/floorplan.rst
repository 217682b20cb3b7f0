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

The outline was fixed at RTL freeze at 246.24 x 153.90 um (37,896 um2),
the die that the frozen netlist (runs/synth-02) gave at 52%. From then on
the floorplan script takes the die from ``flow/config.tcl`` and does not
recompute it. A later netlist only moves the starting utilization, which
the floorplan report states.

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
M5          vertical   straps over the core, and denser straps over every
                       bank that cross all of its M4 supply bars
M6          horizontal straps that join M5 to the mesh
M7          vertical   straps that join M5 to the mesh
M8          horizontal power mesh
M9          vertical   power mesh, under the bumps
=========== ========== =====================================================

Signals route on M2 to M7, so M8 and M9 carry only power. The strap sizes
and the bump array follow from the drop budget below.

Power grid and IR budget
------------------------

The banks set the grid. The IR check counts each ``fakeregfile_64x64`` at
its Liberty power on the workload (5.6 mW) plus the 1.5 mW that the limits
add for it, so the 14 banks draw 100 mW of the 172 mW total and a bank
draws about 10 mA from each rail. The 246 mA of each rail is fed from
flip-chip bumps, and a bank's share enters it through its 18 M4 supply bars
per rail and two-cut V4 vias.

The first routed database dropped 46.4 mV (6.63%) on VDD under
``u_sample_buffer.gen_bank[0]`` and 46.8 mV (6.68%) on VSS under
``gen_bank[4]``. Walking the largest current from the bank's supply bars
towards the nearest bump, with the check's layer resistances, gives the
budget below for VDD. VSS under ``gen_bank[4]`` is alike up to M7 (20 mV),
and the other 27 mV is the mesh to a VSS bump 44 um away.

=============================== ======= ====================================
part of the path                drop    cause
=============================== ======= ====================================
M4 supply bars and V4           3.7 mV  bar length to the nearest M5 strap
M5 straps                       8.2 mV  two 0.12 um straps carry the bank
V5 (M5 to M6)                   11.6 mV six two-cut vias, up to 2.1 mA each
M6, V6 and M7                   6.0 mV  one M7 strap over the bank
V7, M8, V8 and M9 to the bump   16.8 mV nearest VDD bump 42 um away
total                           46.4 mV
=============================== ======= ====================================

So we keep the core grid on M5 to M7 as it is and close the gaps where the
current is. Over every bank (and its halo) the bank grid adds its own
straps, two to four times as dense as the core straps:

=========== ========================== ==========================
layer       core, each rail            over a bank, each rail
=========== ========================== ==========================
M5          0.12 um, 3.6 um pitch      0.12 um, 1.8 um pitch
M6          0.288 um, 10.8 um pitch    0.288 um, 2.7 um pitch
M7          0.544 um, 10.8 um pitch    0.544 um, 4.0 um pitch
M8          1.6 um, 5.0 um pitch       same
M9          1.6 um, 5.0 um pitch       same
=========== ========================== ==========================

A bank then reaches M6 through about 40 V5 vias instead of six, and the
bank grid joins M7 to M8 directly. M8 and M9 carry no signals, so both are
drawn at a 5 um pitch for each rail (10 um and 8 um before), which also puts
two or three straps of each rail under every bump pad.

The bumps form a checkerboard of 16 um pads over the whole die, with the
rails alternating along each row and from row to row. The outer rows lie
over the centres of the two bank rows and the outer columns over the
westmost bank pair and its mirror image, and the rows and columns between
them are spread evenly at most 27 um apart. At the example size this is 6
rows 24.3 um apart and 9 columns 25.65 um apart, 27 bumps a rail, so each
rail has a bump about every 36 um as in a fine-pitch flip-chip array. The
centre of every bank is within 10 um of a bump of one rail and 25 um of a
bump of the other. As before, the check is given each bump as the points of
its M9 straps under the pad.

From the budget we expected about 5 mV from M4 to M7 at a bank and 7 to
9 mV in the mesh, so 12 to 15 mV on either rail. The IR check was then run
on the first routed database twice: with the new bumps on the old grid, and
with the grid rebuilt by this script in place of the old one (the signal
wiring left as it was, so these are not sign-off figures):

========================= =================== =================== ===========
grid and bumps            VDD                 VSS                 worst at
========================= =================== =================== ===========
old grid, old bumps       46.4 mV (6.63%)     46.8 mV (6.68%)     corner
                                                                  sample banks
old grid, new bumps       32.6 mV (4.65%)     31.1 mV (4.44%)     north bank
                                                                  row
new grid, new bumps       10.9 mV (1.56%)     9.6 mV (1.37%)      bank rows
========================= =================== =================== ===========

The new bumps alone leave the bank straps as the bottleneck, and only
together with the bank grid does the drop come under 3%.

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
register clock-pin slew         at most 60 ps at TT (sign-off limit)
=============================== ============================================

Each 100 ps of insertion that a launch and a capture clock do not share
costs up to 10 ps of setup slack with the 5% derates, so the root gates
stay next to the root and the tree below them is kept balanced.

The tree builder judges slew only against the Liberty and SDC limits, so it
can leave a register on a leaf whose buffer is far away. After the detailed
route, a register clock pin over 50 ps at TT is therefore moved to the
nearest leaf of its own gated clock whose registers arrive at about the same
time, and only the changed nets are routed again (flow/clock_pins.tcl).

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

Every flop is a scan flop (SDFH, swapped in after the power grid) except the
first stages of the synchronizers and the flops with an asynchronous clear,
which the kit's scan flops lack: both stages of each reset synchronizer and
``apb_pready``. After placement the flow buffers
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
