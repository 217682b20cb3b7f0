# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Routed layout, M2 to M7 and the power grid](runs/route-02.png)

The design is not signed off. The base revision (`mlsd`, 980 ps) has been
rebuilt from synthesis to GDS with the fixes of the first closure pass
(register naming, the fixed outline, the power grid and bump array,
high-fanout placement, fixed root gates, the shift reset rule and a routed
repair stage): runs/place-05, cts-03, grt-02 and route-02. `signoff run` on route-02 (runs/signoff-02) passes the RTL comparison,
static IR drop (1.62% and 1.37%), DRC, LVS, power and the shift mode,
which the first pass missed. Setup at SS (-7.7 ps on one endpoint), slew
and the own local-skew target are still missed.
Each miss stands in signoff/pending with its figure and cause. The ECO
revision (`mlsd_eco`, 941 ps) has its constraints, sign-off configuration,
first round and change count, tried on the route-01 database only
(runs/eco-01). The RTL is frozen (see below).

## Targets and measured results

Base revision at 980 ps. Figures are from route-02 and its sign-off run
signoff-02 (every stage at commit 6d39828) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk period, base | 980 ps, no negative slack at SS and FF | setup -7.7 ps at SS on 1 endpoint; hold +5.4 ps at FF | signoff-02 |
| clk period, ECO | 941 ps | -49.8 ps on route-01; -37.5 ps after round 1 on it | probe-941, eco-01 |
| pclk | 5 ns | met | signoff-02 |
| scan shift | 100 MHz, hold met | met, no removal miss | signoff-02 |
| sustained throughput | 8 symbols a cycle | 8.0 | bench workload, signoff-02 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | bench workload, signoff-01 |
| size | about 50,000 cells | 113,944 cells at four events | synthesis of place-05 |
| die | 37,300 to 38,500 um2 | 37,896 um2, fixed | floorplan of place-05 |
| SLVT share | at most 35% | 8.5% of cells | scripts/slvt_share.py, route-02 |
| starting utilization | 52% by region | 52.0% over the fixed die; routed 53.8, 57.5, 53.9% | place-05; route-02 |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7 routed, 0 router violations | route-02 |
| clock insertion | at most 400 ps at SS | 383.4 ps | scripts/clock_tree_report.py, route-02 |
| local skew | under 30 ps | 73.6 ps (missed); 40.0 ps estimated with balanced gates | route-02; cts-04 |
| slew | 0.32 ns | 18 pins over at SS, 41 at FF, up to 0.349 ns (missed) | signoff-02 |
| idle power | at most 15% of full load | 12.6% (9.02 of 71.33 mW, TT), agreeing with sign-off's cell power | scripts/idle_power.py, route-02; power-01 |
| static IR drop | 3% per rail | 1.62% VDD (11.3 mV), 1.37% VSS (9.6 mV) | signoff-02 |
| RTL against the netlist | rtl check passes | passes (995 of 41,257 points on random cycles) | signoff-02 |

The measured size is 2.3 times the plan's estimate. The specification
("Sizes, floorplan and clocking") gives the count by unit and the reason,
and NUM_EVENTS is set to 4, the smallest value the plan allows.

ECO revision at 941 ps: a first Vt-swap round on the route-01 database took
SS setup from -49.8 to -37.5 ps with 1,978 swaps (1.64% of the cells, no
flop added). The rest needs sizing and buffering, and so routing of the
changed nets (runs/eco-01).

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
clock-path slew. `make signoff` then builds the ECO revision and runs
`signoff run signoff/mlsd_eco.toml` and the own checks on it, with the
count of changed cells (scripts/eco_count.py) in place of the four-state
run, which reads only the frozen RTL. A full rebuild of the base takes
about four hours on this machine, half of it in detailed routing.

The routed repair stage (flow/repair.tcl) repairs setup by Vt swaps only,
which keep every wire, and makes them on a copy of the routed database
(flow/apply_swaps.tcl). Buffering after routing is off unless
MLSD_REPAIR_BUFFERS=1, because the detailed route of the whole routed
block that it needs grew past the machine's 47 GB (runs/repair-01).

## RTL freeze

The RTL is frozen. The first pass to GDS called for no RTL change, and the
941 ps probe (runs/probe-941) did not either. One change has been made
since, listed with its reason in the specification under "RTL freeze": the
RAM wrapper takes the synchronized reset, so that its collision assertion
starts at the first reset. It changes no netlist.

## Open items

The rows of signoff/pending, and what else is open, in short:

- Setup at SS misses by 7.7 ps on one endpoint of route-02. The routed
  repair reached +5.0 ps, but three of its changes were upsizes that the
  swap list left out. The repair stage now keeps to same-footprint swaps
  (-skip_last_gasp, -match_cell_footprint); it has not been rerun.
- Slew: 18 pins at SS and 41 at FF on two nets, one in engine 3 and one in
  the event stage. Buffering after routing is off, since the detailed route
  it needs grew past the machine's memory (repair-01).
- Local skew is 73.6 ps routed. Fixing the root gates at the die centre
  made it worse (cts-03); delay buffers ahead of the gates, now in
  flow/cts.tcl, give 40.0 ps at the tree (cts-04), still over 30 ps, and
  have not been routed.
- `make signoff` has not been run as one command from a clean checkout,
  and the flow as committed (balanced gates, the stricter repair) has not
  been run past the tree.
- Size is 113,944 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.
- The ECO needs sizing and buffering rounds after its Vt swaps, and those
  need a way to route the changed nets within memory. It has been tried on
  route-01 only. Hand-off views and the release have not been made.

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

