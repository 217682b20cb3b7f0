# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Standard cells by unit, SRAM banks S0-S7 (sample buffer, west) and D0-D5 (decision buffer, east), engines E0-E9, pale signal wires and the M7 power straps](runs/route-05-units.png)

The picture is the base database of release 1.1 (route-05, routed and
repaired, signed off in release-1.1), drawn by flow/unit_picture.py:
samples enter on the west edge, go through the sample banks to the ten
engines, the event search and reliability stages, and leave through the
decision banks on the east edge.

Release 1.1 is commit cb721eb (doc/release-1.1.rst). `make signoff`
built both revisions from an empty build folder, over several make
commands in one clone whose content-stamped stages carried over
(runs/signoff-10). Every check of the design passed in both: the base
(`mlsd`, 980 ps) with setup +5.4 ps at SS and hold +2.9 ps at FF, the
ECO revision (`mlsd_eco`, 941 ps, three rounds on the base's database)
with +1.9 ps and +4.8 ps and 1,543 cells changed by the goal's formula;
neither has a router-rule marker or a DRC error. That run read SIGNOFF
FAIL only because the layout rows of signoff/pending had nothing under
them; they were removed, and `signoff run --release` on the same
databases read SIGNOFF PASS for both (runs/release-1.1), as did `make
signoff` run again in the same build folder at commit 1895ccf, which
rebuilt nothing (runs/signoff-11). The views of both revisions were
built from those databases (runs/views-03). The own local-skew target
is missed (56.2 ps against under 30 ps), and stands in signoff/pending;
its cause has been found (runs/cts-06).

Release 1.2 is in preparation and not signed off (doc/release-1.2.rst).
The RTL at the head mends two pclk-reset faults (runs/rtl-02, and the
specification under "RTL freeze"). Both mends change the netlist, so both
revisions are being laid out again from that RTL, with no functional ECO
on the release 1.1 databases. So far only the base has been laid out.
It was built from an empty build folder (route-07), and signoff-12 read
SIGNOFF FAIL on one clock pin's slew at TT (71.0 ps against 60), with
every other check passing. A new clock-pin stage after the detailed
route moved that pin to a leaf 3.2 um away and routed the two nets again
in a strip (route-08). On that database signoff-13 found the slew met but
one router-rule marker beside the new wire. The stage now checks for
such markers and routes the neighbour again. Rebuilt that way, the
stage needed a second pass with that neighbour, after which no new
marker was found, and the routed repair met setup at +5.2 ps with hold
at +8.8 ps at FF (route-08). Rebuilt from an empty build folder with the
same figures, that database reads SIGNOFF PASS (signoff-14); the own
checks pass but the local skew on clk (35.2 ps, pending row). The ECO
revision is not built: on this base its round 2 makes the estimate worse
and its route stopped twice on DRT-1231 and left 447 violations (eco-15). The table below
gives release 1.1's figures, whose RTL lacks the two mends.

The flow at the head of the repository differs from release 1.1 in the
clock-pin stage after the detailed route (below), and otherwise only in
ECO rounds 2 and 3, which now write their list of nets to route after
the incremental global route (the list and the round's report, not the
database), in `make view-ports`, and in the floorplan and scan shift
checks, which allow `apb_pready` off the scan chains. Two changes to the tree stage were
tried after the release and taken out again (runs/cts-06, cts-07,
route-06).

Release 1.0 (commit 5f2120f, doc/release-1.0.rst) left both revisions
SIGNOFF OPEN on router-rule markers, and in the ECO on M4 spacing errors
of the DRC deck, beside nets routed again after the full route with
every other net held. Its figures came from databases that its commit
does not rebuild on every machine: a rebuild of the same inputs on
another machine parted from the clock tree on (runs/rebuild-01), because
the tool's floating-point results follow the processor; on this machine
every stage from synthesis to global route repeats byte for byte. The
flow of release 1.1 takes the causes out instead: nets are split above
31 loads; slew and capacitance are repaired before routing with a 20%
margin and hold with 15 ps, measured against the routed parasitics
(runs/estimate-01, cts-05); global routing repairs setup with buffering
on a first route's estimate and then routes the repaired placement
afresh (grt-05); the stage before routing fails unless hold, slew and
capacitance are met on its estimate; no wire is added after the full
route (the routed repair makes Vt swaps only: faster cells and flops for
setup, slower ones on hold misses, and fails on any miss they leave;
repair-07, route-05); and the ECO rounds route their changed nets with
OpenROAD's detailed router on the round's whole database, against the
real neighbours (flow/eco_route.tcl, eco-13, eco-14).

## Targets and measured results

All figures are from runs/signoff-10 (`make signoff` from an empty build
folder, release 1.1), which signoff-11 repeated on the same databases:
the base's database is route-05's, the ECO's is round 3's (eco-14). The
`--release` verdicts are from runs/release-1.1.
Release 1.0's figures are in doc/release-1.0.rst; they came from
databases that its commit does not rebuild on every machine
(runs/rebuild-01).

| target | limit | base `mlsd` (980 ps) | ECO `mlsd_eco` (941 ps) |
|---|---|---|---|
| verdict of `signoff run` in `make signoff` (signoff-11) | SIGNOFF PASS | PASS | PASS |
| verdict of `signoff run --release` (release-1.1) | SIGNOFF PASS | PASS | PASS |
| clk setup at SS | no negative slack | +5.4 ps | +1.9 ps |
| hold at FF | no negative slack | +2.9 ps | +4.8 ps |
| pclk, 5 ns | met | met | met |
| scan shift, 100 MHz | met | met; 16 chains, 12,870 flops shift right | met; 16 chains, 12,870 flops |
| sustained throughput | 8 symbols a cycle | 8.0 | 8.0 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | 219 cycles |
| size | about 50,000 cells | 113,944 cells at four events (synthesis) | same netlist |
| die | 37,300 to 38,500 um2 | 37,896 um2, fixed | same outline |
| cells changed by the ECO | at most 5% of standard cells, no flop added | -- | 1,621 (1.29%, scripts/eco_count.py, limit 6,286), 0 flops added; 1,543 by the goal's formula (limit 6,077) |
| root clock gates | frozen | -- | unchanged (scripts/root_gates.py) |
| SLVT share | at most 35% | 8.7% | 9.9% |
| region utilization | at most 70% each | 55.1, 58.6, 54.6% | 55.1, 58.6, 54.7% |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7; no router-rule marker, DRC deck passes | M2 to M7; no router-rule marker, DRC deck passes |
| clock insertion at SS | at most 400 ps | 374.7 ps | 374.7 ps |
| local skew at SS | under 30 ps | 56.2 ps (missed) | 56.1 ps (missed) |
| slew | 0.32 ns | met, worst 0.289 ns at SS | met, worst 0.289 ns at SS |
| idle power | at most 15% of full load | 12.5% (8.95 of 71.69 mW, cells at TT) | 12.5% (8.98 of 71.81 mW) |
| static IR drop | 3% per rail | 1.52% VDD, 1.37% VSS | 1.58% VDD, 1.41% VSS |
| power on the workload, TT | stated | 171.8 mW (banks 100.0 mW) | 177.9 mW (banks 103.1 mW) |
| RTL against the netlist | rtl check passes | passes | passes |
| views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built (views-03), Liberty arcs checked | built (views-03), Liberty arcs checked |

The measured size is 2.3 times the plan's estimate. The specification
("Sizes, floorplan and clocking") gives the count by unit and the reason,
and NUM_EVENTS is set to 4, the smallest value the plan allows.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mlsd` is the top |
| model/ | bit-exact Python reference model |
| tb/ | top-level testbench and the macro's behavioural model |
| tests/ | model tests, the case generator and its cases, four-state check |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check, bump feed points, and the project's own sign-off scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, floorplan, design review, integration notes |
| runs/ | run records and the layout picture |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. It also uses
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, Python 3 with
pytest, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building and testing

    make synth        # synthesis, build/mlsd/synth.v and the report by unit
    make place        # floorplan, power grid and placement
    make final        # scan, clock tree, routing, clock pins, routed repair, final database and GDS
    make bumps        # the IR check's bump feed points, from the power grid
    make eco          # the ECO revision's three rounds, final database and GDS
    make views        # hand-off views of both revisions: GDS, LEF, Liberty by corner, netlist, SPEF, SDC
    make view-ports   # each revision's Liberty view against its netlist and SPEF, port by port, SS and FF
    make signoff      # rebuilds to GDS, then signoff and the own checks
    make ci           # the test command

`make ci` is the test command that CI runs. It checks that the committed
cases equal the generator's output, runs the model tests, runs
`signoff run signoff/mlsd.toml --only lock,design,bench,coverage,mutants`,
and beside it runs the flow through global placement with the floorplan and
scan check and `signoff run --early` on the placed database. A stage of the
flow is redone only when the content of its inputs changes.

`make signoff` runs `signoff run signoff/mlsd.toml` and then the project's
own checks for what the command does not measure: the scan shift
simulation through every chain (scripts/scan_shift.py), the four-state
simulation (tests/fourstate/run.sh), the SLVT share, utilization by region,
clock insertion and local skew by clock, and idle standard-cell power
against the sustained workload from the workload run's two windows. Each
own check has a `-negative` make target that shows it failing on a bad
input. Beside the base's sign-off, `make signoff` builds the
ECO revision and runs `signoff run signoff/mlsd_eco.toml` and the own
checks on it, with the count of changed cells (scripts/eco_count.py) and
the comparison of the eleven root clock gates with the base's
(scripts/root_gates.py) in place of the four-state run, which reads only
the frozen RTL. `make views` also prints each revision's port timing
from its Liberty views and checks their arcs (scripts/view_figures.py). On this
machine, synthesis to global route takes 75 to 85 minutes (rebuild-01,
grt-04, route-07) and the detailed route one and a half to two and a half
hours at 39 to 40 GB (route-05: 168 minutes, route-07: 159); each routed ECO round's detailed
route takes about an hour and a half at up to 45.6 GB (eco-13, eco-14),
and the two sign-offs take about an hour side by side, with their own
checks after them (signoff-10). A full `make signoff` from an empty build
folder is therefore longer than one working session.

After the detailed route, the clock-pin stage (flow/clock_pins.tcl)
reads the extracted parasitics at SS, TT and FF. The sign-off holds
register clock pins to 60 ps of slew at TT, while the tree builder and
the repairs before routing see only the Liberty and SDC limits (320 ps).
A register clock pin over 50 ps at TT is moved to the leaf net of the
same gated clock whose driver lies within 20 um and whose registers'
mean SS arrival is nearest that of the pin's old neighbours, with
0.2 ps counted per um of distance. Only the changed nets are routed
again, in a strip of the die across its full width with every other wire
held (flow/strip_route.py, flow/strip_route.tcl, scripts/splice_routes.py,
the method of runs/repair-06). The strip router does not judge its rules
against held wires. So the router's own rule check then runs in a box
around the routed nets, before and after (flow/clock_markers.tcl,
scripts/new_markers.py), and a new marker's other net is routed again
with them, for up to three passes. Every other net must keep its wires
(scripts/eco_wires.py). The stage then fails if any register clock pin
is over 60 ps at TT. With no pin over 50 ps the routed database goes
on unchanged. `make clock-pins-negative` shows the stage's check failing
on a routed database whose busiest leaf buffer is swapped for the
weakest, and `make new-markers-negative` shows the marker comparison
finding a marker added to a report. The detailed router on the whole
database (flow/eco_route.tcl) was tried first for these nets and stopped
twice on DRT-1231 at pins far from them (runs/route-08).

The routed repair stage (flow/repair.tcl) makes Vt swaps only: a cell of
another Vt has the same footprint and pins, so every wire stays, and the
swaps are made on the routed database itself (flow/apply_swaps.tcl).
Setup is repaired up to 5 ps by repair_timing's swaps to faster Vt and by
swapping the launch and capture flops of the endpoints left one Vt faster
(repair_timing leaves the scan flops alone); hold is then repaired up to 2
ps by swapping cells on the missed paths one Vt slower. Each own swap is
kept only where its endpoint gains and the setup or hold paths through
the cell keep their margin. A slew or capacitance miss, or a hold miss
that the swaps leave, fails the stage with its net named
(repair_misses.txt), since buffering after the route needed a second
router whose wires broke spacing rules beside the held ones (runs/repair-02
to repair-06); `make repair-misses-negative` shows the stage failing on a
routed database with a weakened clock buffer. The margins that keep
routed misses small are set before routing (flow/config.tcl,
flow/corners.tcl) from runs/estimate-01 and cts-05. Global routing
(flow/grt.tcl) runs in two sessions: the repairs (slew, capacitance,
setup with buffering, hold) on a first route's estimate with the router
out of incremental mode, since new buffers drove the incremental
router's edge usage below zero (GRT-0228), then a fresh route of the
repaired placement, a touch-up of hold, slew and capacitance in
incremental mode where needed, and the judgement: the stage fails unless
hold, slew, capacitance and fanout are met on the estimate. ECO rounds 2 and 3 write their database with the
changed nets unrouted and their global routes stored, and
flow/eco_route.tcl runs OpenROAD's detailed router on it in a session of
its own, which routes them among the existing wires; on DRT-1231 (a pin
without access point) it routes the named net again as well, and
scripts/eco_wires.py counts the neighbours that the router moved.

## RTL freeze

The RTL is frozen. The first pass to GDS called for no RTL change, and the
941 ps probe (runs/probe-941) did not either. Three changes have been made
since, each listed with its reason in the specification under "RTL
freeze". The RAM wrapper takes the synchronized reset, so that its
collision assertion starts at the first reset, which changes no netlist.
After release 1.1, two pclk-reset faults were mended (runs/rtl-02):
`apb_pready` is cleared asynchronously by the synchronized reset, so that
no APB access completes at an edge in reset, and the counter snapshot's
pclk side copies nothing until one round has completed after a pclk
reset, so that no count from the start of a long presetn is read. These
two change the netlist, so both revisions are laid out again.

## Open items

The rows of signoff/pending, and what else is open, in short:

- Release 1.2 is laid out for the base only (route-07, route-08). Its
  base reads SIGNOFF PASS on route-08's final database (signoff-14);
  the ECO revision is not built on the release 1.2 RTL (eco-15).
  The views of both revisions, `make signoff` over both and `signoff
  run --release` have not run on the release 1.2 RTL. From an empty
  build folder the chain takes longer than one working session here and
  carries over only where the build folder does. On the release 1.2 base
  the detailed router on the whole database stopped twice on DRT-1231,
  at the same two pins in the clock-pin stage's first form (route-08)
  and in ECO round 2 (eco-15); round 2's route then left 447 violations,
  most against VDD and VSS, which have not been read further.
- Local skew on the release 1.2 base is 35.2 ps routed against under 30
  ps (route-07), worst from an engine 7 survivor register to a decision
  buffer sample-bank write register. In release 1.1 it was 56.2 ps
  (base) and 56.1 ps (ECO) (signoff-10, signoff-11), worst between the
  record registers of engines 0 and 1. Release 1.0's tree read 40.0 ps after three attempts:
  the stock tree (46.6 ps), root gates fixed at the die centre (73.6 ps)
  and delay buffers that balance the gated branches (40.0 ps). The cause
  of the rise (runs/cts-06): the tree builder's own latency balancing put
  chains of three and four delay buffers ahead of the root gates of
  engines 1, 7 and 8, whose branches then came 38 to 44 ps late, and the
  flow's balancing can only delay a branch. Taking the gates off those
  chains before balancing gave 31.4 ps on the estimate at the tree stage
  but 47.1 ps routed, with setup at -12.3 ps (route-06): routed, every
  gated branch comes 3 to 30 ps early, since the tree stage's estimate
  misjudges their wires. That change was taken out again; the next
  attempt balances the branches on the routed parasitics by Vt swaps of
  their clock cells.
- The Liberty views' output hold is optimistic by up to 17.9 ps at SS
  and 9.9 ps at FF against the netlist with its parasitics, since each
  out_* pin has a single clock-to-output arc; inputs agree exactly and
  output setup within 0.6 ps (`make view-ports`, runs/views-03). The
  integration notes give the margin a chip keeps.
- In release 1.1, ECO round 2 wrote its list of changed nets before its
  incremental global route ended, and that route took up the wires of
  three more nets; the detailed router routed them, but the list and the
  round's report miss them (runs/eco-13). The rounds now write the list
  after that route (commit 4e045a6), which is not yet built through.
- The ECO route peaks at 45.6 GB (round 3) on a 48 GB machine, and each
  routed round takes about an hour and a half; nothing may run beside
  it.
- Size is 113,944 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.

Four mutants survive the last draw (29 of 30 and 17 of 20 caught, against
bars of 26 and 14). None can be seen at the ports, as far as the runs and
probes in scratch copies of the RTL show:

- Sample bank 5's write enable inverted at the macro pin. Each beat reaches
  its word one cycle late and is then rewritten with the same value. The
  read schedule puts the first read of a beat at least three cycles after
  its write, and the twelve runs never read a sample word sooner than 23
  cycles after its write (65 for bank 5). Only SRAM power changes.
- The event stage's clock gate ignoring idle enable. With idle enable low
  the gate then closes as it would with idle enable high, three cycles
  after the decision buffer and event stage empty, and reopens 192 cycles
  before the next beat. Nothing in the gated domain reaches a port while it
  is closed. Only power changes.
- Bank 1's read-row register loading the second beat's row in cycles
  without a read. At every read the row was loaded from the same request as
  in the design, and an idle bank's row never reaches an output.
- The CLEAR flag loaded during presetn. The clk domain reads it only after a
  request, and the only request after the reset is the re-send of the
  defaults, whose start clears the flag. The pclk_reset run meets this cycle
  and checks the counters; the mutant passes that check and an RTL that
  keeps the clear through presetn fails it.

