# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Routed layout, M2 to M7 and the power grid](runs/route-01.png)

The design is not signed off. It has been carried through scan, clock tree,
routing and GDS once (runs/route-01), and `signoff run` has reached its
verdict on it in both modes at every corner (runs/signoff-01): 24 checks
pass, and setup, shift-mode removal, slew, the RTL comparison and IR drop
are missed. Each miss stands in signoff/pending with its figure and cause.
The RTL is frozen (see below).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| clk period, base | 980 ps, no negative slack at SS and FF | setup -10.8 ps at SS (31 endpoints), hold +2.5 ps at FF in func | signoff-01 |
| clk period, ECO | 941 ps | not started | |
| pclk | 5 ns | met | signoff-01 |
| scan shift | 100 MHz, hold met | shift hold met except rst_n removal, -21.8 ps | signoff-01 |
| sustained throughput | 8 symbols a cycle | 8.0 | bench workload, signoff-01 |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | bench workload, signoff-01 |
| size | about 50,000 cells | 113,731 cells at four events | synth-02 |
| SLVT share | at most 35% | 10.2% of cells | scripts/slvt_share.py, route-01 |
| starting utilization | 52% by region | 52.0% west, middle and east; routed 54.1, 58.0, 53.3% | floorplan report; route-01 |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7 routed, 0 router violations | route-01 |
| clock insertion | at most 400 ps at SS | 333.6 ps | scripts/clock_tree_report.py, route-01 |
| local skew | under 30 ps | 46.6 ps (missed) | scripts/clock_tree_report.py, route-01 |
| idle power | at most 15% of full load | 12.5% (8.97 of 71.58 mW, TT) | scripts/idle_power.py, route-01 |
| static IR drop | 3% per rail | 6.63% VDD, 6.68% VSS (missed) | signoff-01 |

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
    make final        # scan, clock tree, routing, final database and GDS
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
clock-path slew. The first full rebuild takes about four hours on this
machine, half of it in detailed routing.

## RTL freeze

The RTL is frozen from this revision. The first pass to GDS called for no
RTL change: placed and routed timing are within 11 ps, and the misses above
are in the implementation. A later RTL change needs a reason from a report,
a review or a failing test, and is listed in the specification under "RTL
freeze".

## Open items

The rows of signoff/pending, in short:

- Setup at SS is 10.8 ps short over 31 endpoints, and 18 pins on two
  event-stage nets are over the slew limit: no repair has run on the routed
  database yet; a scripted repair stage on route-01 comes next.
- Shift-mode removal from rst_n to the clk reset synchronizer misses by
  21.8 ps; the shift constraints give the reset pin no hold exception.
- The RTL comparison (`rtl`) reports 23 registers different and 2,809
  unmatched while equiv and gatesim pass; the cause has not been found.
- Static IR drop is 6.6% on each rail against 3%, worst under the corner
  sample banks.
- Local clock skew is 46.6 ps against under 30 ps between engines' gated
  branches. The tree builder also moved the eleven root gates from the die
  centre to their branches; the plan keeps them beside the root.
- Size is 113,731 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.
- The ECO revision at 941 ps has not been started.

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

The RAM wrapper's assertion can fire before reset from a random start,
which matters to RTL runs from random state only.
