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

The picture is the base database of the release 1.1 build (route-05,
routed and repaired; not yet signed off), drawn by flow/unit_picture.py: samples enter on the west edge, go through the
sample banks to the ten engines, the event search and reliability
stages, and leave through the decision banks on the east edge.

Neither revision is signed off. Release 1.0 is commit 5f2120f
(doc/release-1.0.rst): `make signoff`, run as one command in a clean
clone of it with the built databases (runs/signoff-09), gave SIGNOFF OPEN
for both revisions. The base (`mlsd`, 980 ps) passes everything but the
10 router-rule markers on M2 that stand in signoff/pending (the DRC deck
passes), and the own local-skew target is missed at 40.0 ps. The ECO
revision (`mlsd_eco`, 941 ps), made by `make` in three rounds on the
base's database, meets timing (setup +2.7 ps at SS, hold +9.2 ps at FF)
with 2,933 cells changed (2.41%), and is open on 87 router-rule markers
and on 10 M4 spacing errors of the DRC deck (M4.S.2), all beside nets
that the rounds routed again; its local skew is 52.7 ps. `signoff run
--release` fails on both, on these open items (runs/release-1.0). The
base's database is repair-04's; the RTL is frozen (see below).

Release 1.0's figures came from databases that its commit does not
rebuild on every machine: a rebuild of the same inputs on another machine
parted from the clock tree on (runs/rebuild-01), because the tool's
floating-point results follow the processor. On this machine every stage
from synthesis to global route repeats byte for byte. The flow has since been changed so that the routed result does not rest
on one lucky route: nets are split above 31 loads; slew and capacitance
are repaired before routing with a 20% margin and hold with 15 ps,
measured against the routed parasitics (runs/estimate-01, cts-05); global
routing repairs setup with buffering on a first route's estimate and then
routes the repaired placement afresh (runs/repair-07); the stage before
routing fails unless hold, slew and capacitance are met on its estimate;
no wire is added after the full route (the routed repair makes Vt swaps
only: faster cells and flops for setup, slower ones on hold misses, and
fails on any miss they leave); and the ECO rounds route their changed
nets with OpenROAD's own detailed router against the real neighbours
(flow/eco_route.tcl). On route-04's database the routed repair alone took
setup from -14.9 to +5.6 ps and hold from -2.2 to +2.0 ps (repair-07).
In the build of the current flow from an empty build folder (cts-05,
grt-05, route-05) the base routed with no violation, no routed slew,
capacitance or hold miss, and met setup (+5.4 ps at SS) and hold (+2.9
ps at FF) on OpenROAD's timing of its extracted parasitics after 199 Vt
swaps; its sign-off, the ECO rounds on it and their sign-off have not
run yet (see "Open items").

## Targets and measured results

All figures are from runs/signoff-09 (`make signoff` in a clean clone of
commit 5f2120f, release 1.0), which equal those of signoff-08: the
base's database is repair-04's (routed repair at commit a478cb9 on
route-03), the ECO's is round 3's (eco-09, made by `make` at commit
39775b4). Another run is named where it applies.

| target | limit | base `mlsd` (980 ps) | ECO `mlsd_eco` (941 ps) |
|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS | OPEN (routing markers, pending) | OPEN (routing markers and 10 M4 spacing errors of the DRC deck, pending) |
| verdict of `signoff run --release` | SIGNOFF PASS | FAIL (open items, release-1.0) | FAIL (open items, release-1.0) |
| clk setup at SS | no negative slack | +4.7 ps | +2.7 ps |
| hold at FF | no negative slack | +10.0 ps | +9.2 ps |
| pclk, 5 ns | met | met | met |
| scan shift, 100 MHz | met | met; 16 chains, 12,870 flops shift right | met; 16 chains, 12,870 flops |
| sustained throughput | 8 symbols a cycle | 8.0 | 8.0 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | 219 cycles |
| size | about 50,000 cells | 113,944 cells at four events (synthesis) | same netlist |
| die | 37,300 to 38,500 um2 | 37,896 um2, fixed | same outline |
| cells changed by the ECO | at most 5% (6,083), no flop added | -- | 2,933 (2.41%), 0 flops (scripts/eco_count.py) |
| root clock gates | frozen | -- | unchanged (scripts/root_gates.py) |
| SLVT share | at most 35% | 8.5% | 10.7% |
| region utilization | at most 70% each | 53.7, 57.5, 54.0% | 53.7, 57.5, 54.1% |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7; DRC deck passes, 10 router-rule markers on M2 (missed) | M2 to M7; 10 M4 spacing errors in the DRC deck and 87 router-rule markers (missed) |
| clock insertion at SS | at most 400 ps | 382.5 ps | 395.7 ps |
| local skew at SS | under 30 ps | 40.0 ps (missed) | 52.7 ps (missed; round 3's useful skew) |
| slew | 0.32 ns | met, worst 0.309 ns at SS | met, worst 0.309 ns at SS |
| idle power | at most 15% of full load | 12.7% (9.02 of 71.28 mW, cells at TT) | 12.7% (9.06 of 71.51 mW) |
| static IR drop | 3% per rail | 1.62% VDD, 1.37% VSS | 1.68% VDD, 1.41% VSS |
| power on the workload, TT | stated | 171.4 mW (banks 100.0 mW) | 177.6 mW (banks 103.1 mW) |
| RTL against the netlist | rtl check passes | passes | passes |
| views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built (views-02) | built (views-02) |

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
    make final        # scan, clock tree, routing, routed repair, final database and GDS
    make bumps        # the IR check's bump feed points, from the power grid
    make eco          # the ECO revision's three rounds, final database and GDS
    make views        # hand-off views of both revisions: GDS, LEF, Liberty by corner, netlist, SPEF, SDC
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
input. No clock-pin slew script is needed, because the SDC does not limit
clock-path slew. Beside the base's sign-off, `make signoff` builds the
ECO revision and runs `signoff run signoff/mlsd_eco.toml` and the own
checks on it, with the count of changed cells (scripts/eco_count.py) and
the comparison of the eleven root clock gates with the base's
(scripts/root_gates.py) in place of the four-state run, which reads only
the frozen RTL. `make views` also prints each revision's port timing
from its Liberty views and checks their arcs (scripts/view_figures.py). On this
machine, synthesis to global route takes about 75 minutes (rebuild-01,
grt-04) and the detailed route one and a half to two and a half hours at
39 to 40 GB (route-03: 144 minutes); each ECO round's detailed route
needs as much memory and about half an hour for its first iteration
alone (eco-10), and the two sign-offs with their own checks take one and
a half to two hours side by side (signoff-08, signoff-09). A full `make
signoff` from an empty build folder is therefore longer than one working
session.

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
941 ps probe (runs/probe-941) did not either. One change has been made
since, listed with its reason in the specification under "RTL freeze": the
RAM wrapper takes the synchronized reset, so that its collision assertion
starts at the first reset. It changes no netlist.

## Open items

The rows of signoff/pending, and what else is open, in short:

- Base routing rule check (release 1.0): 7 corner-spacing and 3
  end-of-line keep-out markers on M2, each beside a net that the routed
  repair buffered and routed again with every other net held (repair-04,
  signoff-09); the DRC deck passes. After five attempts at a better
  held-net router (repair-02 to repair-06) the cause is now taken out
  before routing: nets are split above 31 loads, slew and capacitance are
  repaired with a 20% margin and hold with 15 ps (runs/estimate-01,
  cts-05), global routing repairs setup with buffering and routes afresh
  (grt-05), and after the full route only Vt swaps are made (repair-07).
  The release 1.1 build's base (route-05) routed with no router
  violation and needed no wire after its route; its sign-off is still to
  run, so the rows stay.
- ECO layout (release 1.0): rounds 2 and 3 routed their changed nets with
  the same held-net router, which left 77 more router-rule markers, most
  on M4 and M5, and 10 M4 spacing errors of the DRC deck (M4.S.2). The
  rounds now route them with OpenROAD's own detailed router on the
  round's whole database (flow/eco_route.tcl). As a probe on release
  1.0's round 2 it fitted in 40.1 GB but stopped on DRT-1231 at 45% of
  its first iteration (runs/eco-10); the script now routes the named net
  again and retries. It has not run as a make stage yet. Round 1 now
  also swaps launch and capture flops one Vt faster, which on release
  1.0's base left 9 endpoints at 941 ps where it left 53 (eco-11, a
  probe); on the release 1.1 base, whose repair had already swapped the
  worst paths' flops, it leaves 12 at -31.4 ps (eco-12).
- Local skew is 40.0 ps routed against under 30 ps, after three attempts:
  the stock tree (46.6 ps), root gates fixed at the die centre (73.6 ps) and
  delay buffers that balance the gated branches (40.0 ps). The worst pairs
  run between the decision buffer and the engines' record registers. The
  ECO reads 52.7 ps, from the useful skew of its round 3.
- `make signoff` from an empty build folder (release 1.1) is under way
  and spans sessions, its content-stamped stages carrying it over: the
  folder was empty at 2026-12-26 19:55 UTC; synthesis to scan ran at
  commit 55e4200, the tree, global route and detailed route at 689d396
  and 44618cf (after cts-05 stopped the first tree), and the repair,
  final database and ECO round 1 at 2d8290e (route-05, eco-12). The base
  is built; ECO rounds 2 and 3 and both sign-offs are still to run.
- Views (views-02, `make views` in the signoff-08 clone, of the same
  databases as release 1.0) were not read back into a chip-level flow,
  and the ECO's are of a layout with open DRC errors.
- Release 1.0 (doc/release-1.0.rst) is made with its misses listed:
  `signoff run --release` gives SIGNOFF FAIL on both revisions, on the
  open items above (runs/release-1.0).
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

