MLSD integration notes
======================

The MLSD is one flat hard block. It takes the equalized sample stream of a
lane on its west edge, one 64-bit beat a clk cycle, and gives the
soft-decision FEC one 80-bit beat a cycle on its east edge. It is controlled
over APB on its north edge, in its own clock domain. This note gives what
the chip integrator needs beyond the port and register tables of the
interface specification.

Clocks
------

=========== ================================= =============================
clock       functional                        scan shift
=========== ================================= =============================
clk         1.020 GHz (980 ps), 1.063 GHz     100 MHz (10 ns)
            (941 ps) in the ECO revision
pclk        200 MHz (5 ns)                    100 MHz (10 ns)
=========== ================================= =============================

clk follows the lane's baud rate and pclk is asynchronous to it. Every
crossing between them is inside the block, through synchronizers and
handshakes, so the chip needs no timing relation between the two clocks and
should declare them asynchronous. The configuration handshakes and the
counter snapshot need both clocks, so both must run whenever the block is
out of reset.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low and asynchronous at the pins, and each is released through a
two-flop synchronizer in its own domain.

=========== ===============================================================
reset       minimum low time
=========== ===============================================================
rst_n       16 clk cycles, and at least 3 pclk cycles (15 ns), with both
            clocks running
presetn     3 pclk cycles, with pclk running
=========== ===============================================================

The two resets can be asserted and released in any order, together or
apart. Each domain starts with the default configuration, and the pclk
domain re-sends its values whenever either domain leaves reset, so the two
agree without software help. A reset of one domain alone leaves the other
running. A clk reset drops every beat in flight, and the next valid beat
starts a new stream. The first beat taken is the one sampled at the third
clk edge after ``rst_n`` rises, or at the fourth where ``rst_n`` rises within
the synchronizer's recovery time of the first edge, so a stream that must not
lose a beat starts at the fourth edge or later. An APB access may start in
the first pclk cycle after ``presetn`` rises. It waits with ``apb_pready``
low for two cycles, or three in the same case, and so loses nothing.

Configuration
-------------

The tap, clip scale and event list are written to shadow registers and
applied together by a commit. The procedure is:

#. After reset, wait until ``STATUS`` reads 0x4 (clk domain out of reset,
   nothing pending).
#. Write ``TAP``, ``CLIP`` and the ``EVENTn`` registers.
#. Write 1 to ``COMMIT``.
#. Poll ``STATUS`` until bit 0 is 0.

With traffic the new set applies from the next sub-block dispatched, and
the commit stays pending until that sub-block's first beat has left the
block, about 200 clk cycles plus the handshake. With no traffic it applies
at once. Each event is rated with the set of the sub-block in which it
starts, so the change shows from the first beat of that sub-block on, and no
beat is lost. A second commit while one is pending is refused with
``apb_pslverr``, so the poll is needed before each commit. Shadow writes
while a commit is pending are accepted and wait for the next commit.

``IDLE`` and ``CLEAR`` use a second handshake, which applies within a few
pclk cycles with or without traffic. Poll ``STATUS`` bit 1 before the next
write to either of them.

Idle and the stream-end timeout
-------------------------------

``IDLE.TIMEOUT`` (T, default 64, values below 32 act as 32) is the number
of clk cycles without a valid beat after which a stream ends. The detector
then flushes the stream's tail to the output, and the next valid beat starts
a new stream with a fresh lead-in. T must therefore be longer than the
longest gap that the equalizer makes inside a stream. The last beat of a
stream reaches the output T cycles plus the tail latency plus the slot wait
after it arrives, as given in the interface specification.

With ``IDLE.ENABLE`` set, the root clock gates of the engines and the event
stage close once the stream has ended and the block has drained. They open
again by themselves when traffic resumes, without loss and without software
action. The target for standard-cell power with the lane idle (clock
running, valid low) is at most 15% of that of the sustained workload. With ``IDLE.ENABLE`` clear
every gate stays open.

Port timing
-----------

The block is signed off with the following budgets at its ports. They count
from the mean clock arrival at the block's registers, not from its clk pin.
Every output is driven by a flop.

============ ======= ========================= ============ ============= ============
ports        edge    budget                    at 980 ps    at 941 ps     driver, load
============ ======= ========================= ============ ============= ============
in_*         west    input delay 40% of clk    392 ps       376.4 ps      BUFx4, 4 fF
out_*        east    output delay 50% of clk   490 ps       470.5 ps      BUFx4, 4 fF
apb_*        north   45% of pclk each way      2.25 ns      2.25 ns       BUFx4, 10 fF
all ports    any     25% of 10 ns in shift     2.5 ns       2.5 ns        BUFx4, 10 fF
============ ======= ========================= ============ ============= ============

The driver is ``BUFx4_ASAP7_75t_L``. In the functional mode, ``scan_en``
and ``test_mode`` are held at 0 by case analysis. ``rst_n`` and ``presetn``
have no input delay. Only their delay from the pin to the reset
synchronizers is bounded (980 ps), and their removal is not checked, because
the synchronizers resolve the release.

The budgets hold when the equalizer's and the FEC's port registers are
clocked at about that mean arrival. The chip's clock tree must therefore
reach the block's clk pin earlier than those registers by the block's own
insertion delay, which the Liberty views give at each corner (see Views).

Pins
----

Every signal pin lies on the die edge, 0.192 um (four M4 tracks) from the
next, in the order below. Pins on the west and east edges are M4 rectangles
0.192 um deep and 0.024 um wide, and those on the north and south edges are
M5 rectangles 0.024 um wide and 0.192 um deep. Positions are pin centres
from the south-west corner of the 246.24 x 153.90 um die, read from the
route-02 database.

====== ===== ================================================ ========== ==========
edge   layer order from the first pin                         first      last
====== ===== ================================================ ========== ==========
west   M4    ``in_data[0]`` to ``[63]``, ``rst_n``, ``clk``,  y 70.524   y 83.388
             ``in_valid``, ``in_start``, south to north
east   M4    ``out_valid``, ``out_start``, ``out_hard[0]``    y 69.180   y 84.732
             to ``[15]``, ``out_rel[0]`` to ``[63]``, south
             to north
north  M5    ``pclk``, ``presetn``, ``apb_psel``,             x 107.772  x 123.516
             ``apb_penable``, ``apb_pwrite``,
             ``apb_paddr[0]`` to ``[11]``,
             ``apb_pwdata[0]`` to ``[31]``,
             ``apb_prdata[0]`` to ``[31]``, ``apb_pready``,
             ``apb_pslverr``, west to east
south  M5    ``scan_en``, ``test_mode``, ``scan_in[0]`` to    x 112.476  x 118.812
             ``[15]``, ``scan_out[0]`` to ``[15]``, west to
             east
====== ===== ================================================ ========== ==========

The west and east groups are centred on the edge and the north and south
groups on the middle region. The block routes its signals on M2 to M7 and
its power grid fills M8 and M9, so the abstract obstructs every layer over
the whole outline. The chip routes nothing across the block and reaches each
pin from outside the edge on the pin's own layer.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at 0.7 V nominal (0.63 V at
SS and 0.77 V at FF). Its supply pins are the M9 straps of its grid, 48 for
each rail, 1.6 um wide and running north to south over the core from
y = 2.151 um to 151.749 um. There is a strap of each rail about every 5 um,
with VSS centres at x = 4.196, 9.156 and so on to 239.156 um, and each VDD
strap 2 um east of a VSS strap. The grid below (M8 straps west to east,
M5 to M7, and the M1 and M2 rails) is described under Power grid in the
floorplan document. It stops short of the die edge, so the chip feeds the
block only from above, through bumps on the M9 straps.

The static IR drop was signed off with the following bump array over the
block, each bump modelled as the points of its rail's M9 straps under its
pad:

==================== ======================================================
item                 value
==================== ======================================================
pads                 16 um, one rail each
array                6 rows of 9 columns, 27 bumps for each rail
rows                 y = 16.160 um, then every 24.316 um to 137.740 um;
                     the outer rows lie over the two bank rows
columns              x = 20.510 um, then every 25.653 um to 225.730 um
rails                checkerboard: VDD at (20.510, 16.160), alternating
                     along every row and from row to row
==================== ======================================================

On the sustained workload the block draws 171.8 mW, of which the 14 banks
draw 100.0 mW, and with this array the static drop is 10.7 mV (1.52%) on
VDD and 9.6 mV (1.37%) on VSS (signoff-10, base), against the block's limit of 3%
for each rail. The bumps are taken as ideal supplies there, so the drop in
the package, the bumps and any chip-level grid above the block adds to the
block's own. The 3% is the block's share of the chip's budget, and the
package, the bumps and the chip's grid must fit in the rest. A sparser array, or bump rows away from the bank rows on the north
and south edges, raises the block's share, because the banks draw most of
its current.

Scan
----

============ ===== =========================================================
port         dir   use
============ ===== =========================================================
scan_en      in    shift enable, and the test enable of every clock gate
test_mode    in    bypasses the reset synchronizers, so that the tester
                   drives the resets from the pins
scan_in      in    16 chain inputs
scan_out     out   16 chain outputs
============ ===== =========================================================

Chains 0 to 14 are clocked by clk and chain 15 by pclk. The chains are
stitched by location after placement, and their order and length are in the
inserted netlist. The kit's scan flops have only an inverted output, so the
chains invert between flops, and the pattern tool must take the polarity
from the netlist. The first stages of the synchronizers, both stages of the
reset synchronizers, ``apb_pready`` and the macros are not on the chains.
In ``test_mode``, ``apb_pready`` is cleared straight from ``presetn``.

============ ========= =========== ===========================================
mode         scan_en   test_mode   clocks
============ ========= =========== ===========================================
functional   0         0           clk 980 ps (941 ps), pclk 5 ns
scan shift   1         1           clk and pclk 10 ns
============ ========= =========== ===========================================

Only these two modes are signed off.

The tester must hold ``rst_n`` and ``presetn`` high for the whole shift. In
shift, ``test_mode`` takes the synchronizers out of the reset path, so a reset
pulse would clear the functional registers and the synchronizer stages while
the chains load. The shift constraints therefore hold both resets at 1 by case
analysis. Neither mode times their recovery or removal at the pins, as given
under Port timing. A reset may be pulsed between loads, with ``scan_en`` low
(capture), for at least the minimum low time above.

Revisions
---------

Two revisions of the block are handed off. The base revision ``mlsd`` runs
clk at 980 ps (1.020 GHz). The ECO revision ``mlsd_eco`` runs it at 941 ps
(1.063 GHz) for the OTN client rate, and is made from the routed base
database by timing-ECO rounds that only swap Vt, resize, buffer and move
the cells that they change. The RTL, the outline, the pins, the macro
placement and the eleven root clock gates (one for each engine and one for
the event stage with the reliability unit) are frozen, and no flop is
added. The two revisions therefore have the same function, ports, pin
positions and outline, and either one fits the same chip floorplan.

======================== ============================ ==================================
item                     ``mlsd``                     ``mlsd_eco``
======================== ============================ ==================================
clk period               980 ps                       941 ps
port budgets             40% and 50% of 980 ps        40% and 50% of 941 ps
clk setup uncertainty    29.4 ps                      29.4 ps, kept from the base
SLVT share (at most 35%) 9.5% of the cells            11.2% after round 3 (signoff-15)
cells changed            none                         at most 5% of the base's standard
                                                      cells over all rounds (6,232);
                                                      2,263 after round 3 (signoff-15)
clock tree               as built                     root gates and their drive as the
                                                      base's; 68 clock buffers on 30
                                                      leaf nets, which clock 94 capture
                                                      flops later, and one launch flop
                                                      on its leaf buffer's input net
                                                      (round 3, eco-16)
======================== ============================ ==================================

The ECO's rounds: round 1 swaps Vt; round 3 clocks the capture flops
that still fail later by a few tens of picoseconds (useful skew), clocks
one launch flop a tree level earlier, and buffers the scan inputs that
lose hold by it. Its changed nets were routed in boxes of the die with
every other wire held; 302 short neighbouring nets that blocked pins of
the new cells were routed again with them (eco-16). The ECO's local skew
on clk is therefore 60.1 ps, against 35.2 ps in the base.

Every view of both revisions names the block ``mlsd``: the Liberty cell,
the LEF macro, the GDS top cell and the netlist module. The chip reads the
views of one revision only, and the file and library names tell them apart.

Both revisions are signed off in release 1.2 (doc/release-1.2.rst):
``signoff run`` reads SIGNOFF PASS for the base (signoff-14) and the
ECO revision (signoff-15). The base meets timing at 980 ps (setup +5.2
ps at SS, hold +8.8 ps at FF), the ECO revision at 941 ps (+2.1 and +8.2
ps); neither has a router violation or a DRC error in the sign-off. Both
miss the project's local-skew target (35.2 and 60.1 ps against under 30
ps). The README lists the open items.

Views
-----

``make views`` builds the views of both revisions from their final
databases, the base's into ``build/mlsd/views`` and the ECO's into
``build/mlsd_eco/views``, and ``make eco-views`` builds the ECO's alone.
The views are built, not kept in the repository, and the target fails if
any of them can't be written. NAME below is ``mlsd`` or ``mlsd_eco``.

=========== ======================== ==============================================
view        files                    content
=========== ======================== ==============================================
GDS         NAME.gds                 the routed layout. The 14 banks are empty
                                     cells, because the kit has no layout for
                                     ``fakeregfile_64x64``
LEF         NAME.lef                 the abstract: signal pins on M4 and M5, VDD
                                     and VSS on M9, every layer obstructed over
                                     the outline
Liberty     NAME_SS.lib, NAME_TT.lib the timing model of the functional mode at
            NAME_FF.lib              each corner
netlist     NAME.v                   the routed netlist with scan chains, clock
                                     tree and port buffers, without taps and fill
SPEF        NAME_all_corners.spef    the parasitics of the routed block, one
                                     extraction for every corner
SDC         NAME_func.sdc,           the signed-off constraints of both modes
            NAME_shift.sdc
=========== ======================== ==============================================

Each Liberty file is written in an OpenROAD session with only its own
corner's cells loaded. With several corners loaded, the fast model takes the
slow corner's clock-to-output delays, which would hide hold misses at the
chip. The models are written from the functional constraints without
``set_driving_cell`` (the copy is kept as NAME_model.sdc), because the tool
adds the driving cell's delay at the clk pin to every arc. On route-02 that
made every clock-to-output delay at SS 34 to 43 ps longer. Port delays,
loads, derates and clock uncertainty are left out of the arcs by the tool
itself, so the chip applies its own. ``scan_en`` and ``test_mode`` are held
low and have no arcs, and ``rst_n`` and ``presetn`` have a setup arc but no
hold arc, as asynchronous inputs. Scan shift is timed at the chip from the
netlist, the SPEF and the shift constraints. The models carry timing and pin
capacitance only, with no area or power.

The arcs count from the block's pins, so they contain its clock tree. A
clock-to-output delay includes the insertion delay, and an input's hold
requirement is positive. The clk pin carries the insertion delay as its
minimum and maximum clock-tree-path arcs, against which the chip balances
its tree. ``make views`` prints these figures for each revision from its
Liberty views (scripts/view_figures.py, which also fails if an input
lacks its setup or hold arc or a clock-to-output delay does not fall from
SS to TT to FF). The views of release 1.2 (runs/views-04) give (ps, over
all ports of each group; base ``mlsd`` from route-08, ECO ``mlsd_eco``
after round 3 of eco-16):

================================ ============== ============== ==============
figure, ``mlsd``                 SS             TT             FF
================================ ============== ============== ==============
clk insertion, min to max        199 to 362     155 to 280     130 to 238
clk to ``out_*``, 4 fF load      414 to 504     311 to 370     254 to 294
``in_*`` setup                   -145 to -108   -129 to -111   -121 to -109
``in_*`` hold                    142 to 171     131 to 148     124 to 142
pclk to APB outputs, 10 fF load  195 to 250     142 to 179     112 to 137
================================ ============== ============== ==============

================================ ============== ============== ==============
figure, ``mlsd_eco``             SS             TT             FF
================================ ============== ============== ==============
clk insertion, min to max        199 to 375     155 to 282     130 to 238
clk to ``out_*``, 4 fF load      414 to 505     312 to 370     254 to 294
``in_*`` setup                   -145 to -108   -129 to -111   -121 to -109
``in_*`` hold                    142 to 171     131 to 148     124 to 142
pclk to APB outputs, 10 fF load  195 to 250     142 to 179     112 to 137
================================ ============== ============== ==============

The two revisions' views lie within 2 ps of each other but the latest
register clock, which round 3's delayed flops make 13 ps later in the ECO.
Against release 1.1's views (views-03), the latest clock-to-output at SS
is 12 ps later and the APB outputs up to 24 ps later, so a chip timed to
release 1.1's views is timed again. The chip balances its tree against
the revision that it uses.

``make view-ports`` times every in_* and out_* bit of both revisions
twice, as the Liberty view and as the netlist with the SPEF, under the
same port constraints, and prints the differences (runs/views-04). The
inputs' setup and hold arcs reproduce the netlist exactly and the
outputs' setup within 0.5 ps, but the outputs' hold is optimistic: each
out_* pin has one clock-to-output arc with no separate minimum, so the
view gives a clock-to-output for hold 15 to 17 ps later than the netlist
at SS and 7 to 9 ps later at FF. A chip that times hold at the out_*
pins from the views keeps 10 ps of margin there at FF (18 ps at SS), or
times those paths from the netlist and SPEF.

The kit's extraction rules have a single RC corner, so the block has one
extraction for all three corners. Sign-off, which extracts for itself, does
the same (120.9 pF of wire capacitance at SS, TT and FF in signoff-02). The SPEF is named for all corners so
that nobody takes it for the extraction of one. The ECO revision's SPEF is
the one that its last round wrote. A round that changes wires extracts its
routed database again with the same rules, and a round of Vt swaps alone
keeps every wire and passes on the parasitics of the round before.

The SDC files are the signed-off ones, the ECO's with clk at 941 ps. They
place the port budgets at the mean clock arrival with ``at_mean_arrival``
from the sign-off command's ``/opt/signoff/sdc.tcl``, which they source, so
that file must be present wherever they are read.

Estimates
---------

The register file ``fakeregfile_64x64`` has only a typical Liberty view.
The flow's slow and fast corners and the sign-off read that one view at SS
and at FF, and the constraints derate the banks by 10% early and late,
twice the 5% of the cells. The figures that rest on it are estimates, in
both revisions:

- setup and hold slack on every path into and out of the banks, at SS and
  FF, and with it the hold margin at the bank pins at FF that the early
  bank clock gives;
- the banks' 100.0 mW of the block's 171.4 mW (their power on the workload
  plus the 1.5 mW each that the targets add), and with it the static IR
  drop.

Every path from or to a port starts or ends at a flop (route-02 database),
so no arc of the Liberty views passes through a bank.

What the block does not do
--------------------------

- There is no backpressure. The input cannot be stalled and the FEC cannot
  hold the output.
- APB has no byte enables. Every access is a 32-bit word, and the low two
  address bits are ignored.
- ``in_start`` is carried to ``out_start`` and checked for framing, but the
  detector does not use it and does not find block boundaries itself.
- The SRAMs are not on the scan chains and have no built-in self-test.
