# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Routed layout, M2 to M7 and the power grid](runs/route-03.png)

Neither revision is signed off. The base revision (`mlsd`, 980 ps) is
route-03 (runs/grt-03, route-03), and `make signoff`, run as one command in
a clean clone of commit 53b7e81 with the built database, gives SIGNOFF
OPEN (runs/signoff-05): 27 checks pass, setup and hold included, and the
one open check is slew on a single net of engine 2. Buffering that net
after routing fixes the slew, but the route of the changed nets breaks
corner spacing against the held wires (runs/repair-02, signoff-04), and
routing their neighbours again as ordinary nets made it worse
(runs/repair-03), so buffering is still off. The own local-skew
target is missed at 40.0 ps. The ECO revision (`mlsd_eco`, 941 ps) gives
SIGNOFF OPEN in the same run after its first round, Vt swaps only, which
leaves -34.6 ps at SS on 50 endpoints. Two more rounds, run by hand on an
earlier base, reached -30.9 ps (long nets on M4 to M7, runs/eco-04) and
-0.1 ps (useful skew at the capture flops, runs/eco-05, over the insertion
budget); they are in eco/ but not yet in `make signoff`. Each miss stands
in signoff/pending with its figure, cause and attempts. The RTL is frozen
(see below).

## Targets and measured results

Base figures are from route-03 and signoff-05 (stages from the tree on at
commit 2eba2cf, routed repair and sign-off at commit 53b7e81; the final
database is the same file that signoff-03 judged at b1a1766); ECO figures
are from signoff-05 with round 1 (eco-02). Another run is named where it
applies.

| target | limit | base `mlsd` (980 ps) | ECO `mlsd_eco` (941 ps) |
|---|---|---|---|
| clk setup at SS | no negative slack | +4.7 ps | -34.6 ps, 50 endpoints (missed) |
| hold at FF | no negative slack | +2.1 ps | +2.1 ps |
| pclk, 5 ns | met | met | met |
| scan shift, 100 MHz | met | met; 16 chains, 12,870 flops shift right | met; 16 chains shift right |
| sustained throughput | 8 symbols a cycle | 8.0 | 8.0 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | 219 cycles |
| size | about 50,000 cells | 113,944 cells at four events (synthesis) | same netlist |
| die | 37,300 to 38,500 um2 | 37,896 um2, fixed | same outline |
| cells changed by the ECO | at most 5% (6,077), no flop added | -- | 2,840 (2.34%), 0 flops |
| SLVT share | at most 35% | 8.5% | 10.8% (round 1 report) |
| region utilization | at most 70% each | 53.7, 57.5, 54.0% | same placement |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7, 0 router violations | same wires |
| clock insertion at SS | at most 400 ps | 382.5 ps | same tree |
| local skew at SS | under 30 ps | 40.0 ps (missed) | same tree |
| slew | 0.32 ns | 11 pins at SS, 25 at FF, up to 0.338 ns (missed) | the same net |
| idle power | at most 15% of full load | 12.7% (9.02 of 71.27 mW, cells at TT) | 12.7% (9.07 of 71.45 mW) |
| static IR drop | 3% per rail | 1.62% VDD, 1.37% VSS | 1.68% VDD, 1.41% VSS |
| power on the workload, TT | stated | 171.3 mW (banks 100.0 mW) | 177.5 mW |
| RTL against the netlist | rtl check passes | passes | passes |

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
    make eco          # the ECO revision's rounds, final database and GDS
    make eco-round3   # ECO rounds 2 and 3, run by hand, not yet in `make eco`
    make views        # hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC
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
checks on it, with the count of changed cells (scripts/eco_count.py) in
place of the four-state run, which reads only the frozen RTL. A full
rebuild of the base takes about four hours on this machine, more than half
of it in detailed routing, and the two sign-offs with their own checks take
about 75 minutes side by side with ECO round 1 (signoff-05).

The routed repair stage (flow/repair.tcl) repairs setup by Vt swaps only,
which keep every wire, and makes them on a copy of the routed database
(flow/apply_swaps.tcl). With MLSD_REPAIR_BUFFERS=1 it also buffers slew,
capacitance and hold misses and routes only the changed nets, in a session
where every other net is held as fixed wiring (flow/route_changed.sh),
because a detailed route of the whole routed block does not fit in memory
(runs/repair-01). That router does not check corner spacing against the
held wires, which left 32 DRC errors (runs/signoff-04). A check pass that
routed the new wires again beside their neighbours as ordinary nets
(runs/repair-03) moved those neighbours into the same blind spot and
left 303 DRC markers in a fifth of the die, so it was taken out again and
the buffering is off by default. The ECO's rounds 2 and 3 use the same
router and are run only by hand (`make eco-round2`, `make eco-round3`;
runs/eco-04, eco-05).

## RTL freeze

The RTL is frozen. The first pass to GDS called for no RTL change, and the
941 ps probe (runs/probe-941) did not either. One change has been made
since, listed with its reason in the specification under "RTL freeze": the
RAM wrapper takes the synchronized reset, so that its collision assertion
starts at the first reset. It changes no netlist.

## Open items

The rows of signoff/pending, and what else is open, in short:

- Slew: 11 pins at SS and 25 at FF, up to 0.338 ns, all on one net of
  engine 2 that a single BUFx10 from placement drives into 99 gate inputs
  over 147 um of M2 and M3. Centring high-fanout flops on their loads
  removed the route-01 nets, and a 15% slew margin after the tree and at
  global route removed the route-02 nets. Buffering after routing, with
  only the changed nets routed, removed this one (repair-02) but left 32
  corner-spacing errors against the held wires (signoff-04). Handing the
  neighbours of the new wires to the router as routed nets (repair-03)
  kept slew, setup (+4.7 ps) and hold (+9.5 ps at FF) clean but raised
  the corner-spacing markers to 303 in a fifth of the die, because the
  router moved the neighbours next to other held wires. A clean route
  needs every net beside the new wires judged as an ordinary net.
- Local skew is 40.0 ps routed against under 30 ps, after three attempts:
  the stock tree (46.6 ps), root gates fixed at the die centre (73.6 ps) and
  delay buffers that balance the gated branches (40.0 ps). The worst pairs
  run between the decision buffer and the engines' record registers.
- Hold at FF is +2.1 ps in the block. A chip that times the block flat can
  read a few ps less, so that margin is thin. The routed repair's hold
  buffering at a 10 ps margin took it to +10.0 ps (repair-02), but it is
  off with the rest of the buffering.
- ECO at 941 ps: round 1 (Vt swaps) leaves -34.6 ps on the event stage's
  `corr_steps` trees, whose fan-out nets run 40 to 60 um on M2 and M3.
  Round 2 splits those nets and now routes the long ones on M4 to M7
  (eco-04: -30.9 ps, 31 endpoints). Round 3 clocks the failing
  `sum_correlation` flops later by buffers on their leaf clock nets
  (eco-05: -0.1 ps, 1 endpoint), but without a cap it took clk insertion to
  411 ps against the 400 ps budget; the committed round caps it at 397 ps
  and estimates -5.7 ps. Both were run by hand on the repair-02 base,
  without the router's check pass, and are not in `make signoff`. Round 3
  changes the tree below the root gates, so signoff/mlsd_eco.toml must then
  drop `clock_tree` from its frozen keys, with scripts/root_gates.py
  (`make eco-root-gates`) holding the eleven root clock gates to the base.
- `make signoff` was run from a clean clone with the built database, not
  from an empty build folder; a full rebuild and both sign-offs take more
  than a working session on this machine.
- Size is 113,944 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.
- Release 1.0 has not been made, and `signoff run --release` has not been
  run on either configuration.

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

