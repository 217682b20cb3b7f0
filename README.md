# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Standard cells by unit, SRAM banks S0-S7 (sample buffer, west) and D0-D5 (decision buffer, east), engines E0-E9, pale signal wires and the M7 power straps](runs/route-08-units.png)

The picture is the base database of release 1.2 (route-08, routed and
repaired, signed off in signoff-14 and release-1.2), drawn by
flow/unit_picture.py: samples enter on the west edge, go through the
sample banks to the ten engines, the event search and reliability
stages, and leave through the decision banks on the east edge.

Release 1.2 is commit 1234e2b (doc/release-1.2.rst). It mends two pclk-reset faults of release
1.1 in the RTL (runs/rtl-02, and the specification under "RTL freeze")
and lays out both revisions again from that RTL, with no functional ECO
on the release 1.1 databases. The base (`mlsd`, 980 ps) was built by one
`make final` from an empty build folder (route-08, with the clock-pin
stage below) and reads SIGNOFF PASS with setup +5.2 ps at SS and hold
+8.8 ps at FF (signoff-14). The ECO revision (`mlsd_eco`, 941 ps) is
rounds 1 and 3 on that database (eco-15, eco-16), made by `make
eco-signoff`, and reads SIGNOFF PASS with setup +2.1 ps and hold +8.2 ps
and 2,252 cells changed by the goal's formula (signoff-15). Neither has
a DRC error or a router-rule marker in the sign-off. `signoff run
--release` reads SIGNOFF PASS for both (runs/release-1.2), and the views
of both were built from the same databases (runs/views-04). The own checks pass in both but the local skew on
clk, 35.2 ps against under 30 ps, which stands in signoff/pending. The
base's sign-off is signoff-14, made on the same database before the ECO
flow changed; `make signoff` over both revisions in one command was not
run for release 1.2. Release 1.1 is commit cb721eb (doc/release-1.1.rst);
its databases carry the two faults.

The flow at the head of the repository differs from release 1.1 in the
clock-pin stage after the detailed route (below), in the ECO (round 2 is
not run, round 3 reads round 1, and the rounds' changed nets are routed
in boxes of the die with a rule check around each), in `make
view-ports`, and in the floorplan and scan shift checks, which allow
`apb_pready` off the scan chains. Two changes to the tree stage were
tried after release 1.1 and taken out again (runs/cts-06, cts-07,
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

Release 1.2's figures. The base's are from runs/signoff-14 (route-08's
database, own checks on the same database); the ECO's from
runs/signoff-15 (`make eco-signoff` on round 3 of eco-16). The
`--release` verdicts are from runs/release-1.2. Release 1.1's figures
are in doc/release-1.1.rst and release 1.0's in doc/release-1.0.rst.

| target | limit | base `mlsd` (980 ps) | ECO `mlsd_eco` (941 ps) |
|---|---|---|---|
| verdict of `signoff run` (signoff-14, signoff-15) | SIGNOFF PASS | PASS | PASS |
| verdict of `signoff run --release` (release-1.2) | SIGNOFF PASS | PASS | PASS |
| clk setup at SS | no negative slack | +5.2 ps | +2.1 ps |
| hold at FF | no negative slack | +8.8 ps | +8.2 ps |
| pclk, 5 ns | met | met | met |
| scan shift, 100 MHz | met | met; 16 chains, 12,870 flops shift right | met; 16 chains, 12,870 flops |
| sustained throughput | 8 symbols a cycle | 8.0 | 8.0 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | 219 cycles |
| size | about 50,000 cells | 113,903 cells at four events (synthesis) | same netlist |
| die | 37,300 to 38,500 um2 | 37,896 um2, fixed | same outline |
| cells changed by the ECO | at most 5% of standard cells, no flop added | -- | 2,263 (1.82%, scripts/eco_count.py, limit 6,232), 0 flops added; 2,252 by the goal's formula (limit 6,077) |
| root clock gates | frozen | -- | unchanged (scripts/root_gates.py) |
| SLVT share | at most 35% | 9.5% | 11.2% |
| region utilization | at most 70% each | 55.5, 59.1, 53.6% | 55.5, 59.1, 53.7% |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7; no router violation, DRC deck passes | M2 to M7; no router violation, DRC deck passes |
| clock insertion at SS | at most 400 ps | 365.5 ps | 380.4 ps |
| local skew at SS | under 30 ps | 35.2 ps (missed) | 60.1 ps (missed; round 3's useful skew) |
| slew | 0.32 ns | met, worst 0.262 ns at FF | met, worst 0.263 ns at FF |
| idle power | at most 15% of full load | 12.6% (9.09 of 72.02 mW, cells at TT) | 12.6% (9.13 of 72.35 mW) |
| static IR drop | 3% per rail | 1.49% VDD, 1.37% VSS | 1.54% VDD, 1.41% VSS |
| power on the workload, TT | stated | 172.1 mW (banks 100.0 mW) | 178.4 mW (banks 103.1 mW) |
| RTL against the netlist | rtl check passes | passes | passes |
| views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built (views-04), Liberty arcs checked | built (views-04), Liberty arcs checked |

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
    make eco          # the ECO revision's rounds 1 and 3, final database and GDS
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
hours at 39 to 40 GB (route-05: 168 minutes, route-07: 159); the ECO's
round 3 takes about 9 minutes and its box route about 25 minutes at
about 5 GB (eco-16), and a sign-off about 35 to 50 minutes, with its
own checks after it (signoff-14, signoff-15). A full `make signoff` from an empty build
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
hold, slew, capacitance and fanout are met on the estimate.

The ECO revision is made in two rounds on a copy of the base's final
database (eco.mk). Round 1 (eco/round1.tcl) swaps Vt only. Round 3
(eco/round3.tcl) clocks the capture flops that still fail later by
buffers on their leaf clock nets, clocks their launch flops one tree
level earlier where that helps, and pads the scan inputs that lose hold
by it. It writes its database with the changed nets unrouted.
flow/eco_box_route.sh then routes them in boxes of the die, every other
wire held (flow/box_route.py, with the clock-pin stage's strip router):
the short signal nets whose wires block pin access of a new cell are
routed again with them; nets are grouped into boxes that do not overlap;
each box is routed, its wires copied back, and the router's rule check
run around it before and after. The nets that a new marker names are
routed again in the next pass, for up to three passes. After the third,
markers that each name one net only, between shapes of that net, are
listed and left to the sign-off's routing check, since the database
before the round holds markers of the same kinds in the same boxes; a
marker between two nets fails the route. scripts/eco_wires.py then fails
on any other net whose wires changed. Round 2 (eco/round2.tcl: long
nets split, routed by the detailed router on the whole database,
flow/eco_route.tcl, with eco/signal_nets.tcl and scripts/spef_subset.py)
is not run on the release 1.2 base: its estimate read worse than round
1, and the whole-die router stopped on DRT-1231 and left 447 violations
(runs/eco-15). Those scripts stay in the tree, outside the build and CI;
they run at commit f2256f9.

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

- Release 1.2's two revisions were not judged by one `make signoff`
  command: the base's sign-off is signoff-14, run on the same database
  before the ECO flow changed, and the ECO's is `make eco-signoff`
  (signoff-15). From an empty build folder the whole chain takes longer
  than one working session here. The detailed router on the whole
  database stopped twice on DRT-1231 on the release 1.2 base, at the same
  two pins in the clock-pin stage's first form (route-08) and in ECO
  round 2 (eco-15), whose route then left 447 violations, most against
  VDD and VSS; those were not read further, since both stages now route
  in strips or boxes.
- ECO round 3's box route left seven router-rule markers of one net
  each, on the leaf clock nets ``clknet_leaf_130_event_clk`` and
  ``clknet_leaf_142_event_clk``, which three passes did not clear
  (eco-16). The sign-off's routing check and DRC deck pass with them
  (signoff-15); the flow's own marker check lets such markers through
  only after its last pass, and fails on any marker between two nets.
- flow/box_route.py's splice step repeats the loop of
  scripts/splice_routes.py for several boxes in one session, since a
  change to that script would change the inputs of the base's clock-pin
  stage and so remake the signed-off base.
- ECO round 3 runs the timer on one thread, because two of four runs on
  four threads stopped on a segmentation fault in the timer's threaded
  arrival search (eco-16); the round takes about 9 minutes instead of 6.
- Local skew on the release 1.2 base is 35.2 ps routed against under 30
  ps (route-07), worst from an engine 7 survivor register to a decision
  buffer sample-bank write register. The release 1.2 ECO revision reads
  60.1 ps (signoff-15), worst from engine 6's ``acs.start`` to one of its
  survivor registers, because its round 3 clocks that flop one level
  earlier and the failing capture flops later on purpose. In release 1.1 it was 56.2 ps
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
- The Liberty views' output hold is optimistic by up to 17.3 ps at SS
  and 8.7 ps at FF against the netlist with its parasitics, since each
  out_* pin has a single clock-to-output arc; inputs agree exactly and
  output setup within 0.5 ps (`make view-ports`, runs/views-04). The
  integration notes give the margin a chip keeps.
- Size is 113,903 cells against the requirement's about 50,000 (R12); the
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

