# MLSD: soft-output PAM4 sequence detector

The MLSD is the soft-output sequence detector of one lane of an 800G optical
module DSP, implemented flat in ASAP7. It takes eight equalized 8-bit samples
a cycle, decides the symbol sequence of the 1+aD channel with ten 4-state
Viterbi engines, and rates every hard bit with a 4-bit reliability taken from
a programmable list of error events. The output to the soft-decision FEC is
16 hard bits and 16 reliabilities a cycle. Control is on APB with its own
clock. The block holds 14 `fakeregfile_64x64` macros: an 8-bank sample ring
and a 6-bank decision ring.

![Placed layout](runs/place-03.png)

The design is not signed off. It has been carried through placement; clock
tree, routing and the sign-off run have not been done yet.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| clk period, base | 980 ps, placed WNS no worse than -49 ps at this stage | placed WNS -0.4 ps, TNS -1.1 ps | place-03, 478da4f |
| clk period, ECO | 941 ps | not started | |
| pclk | 5 ns | placed WNS +2126 ps | place-03, 478da4f |
| sustained throughput | 8 symbols a cycle | 8.0 | bench workload, b3290eb |
| latency, input to output | stated in doc/interface.rst | 222 cycles (218 plus slot wait) | bench workload, b3290eb |
| size | about 50,000 cells | 113,731 cells at four events | synth-02, b3290eb |
| SLVT share | at most 35% | 7.4% of cells (synthesis) | synth-02 |
| starting utilization | 52% by region | 52.0% west, middle and east | floorplan report, synth-02 netlist |
| layers | M1 to M7 signals, M8 and M9 power | M2 to M7 routing setting | check_floorplan |
| idle power | at most 15% of full load | not measured | |
| static IR drop | 3% per rail | not measured | |
| setup and hold at SS and FF, all modes | no negative slack | not measured after placement | |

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
| scripts/ | floorplan and scan check of the placed design |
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
    make place        # floorplan, power grid and placement, build/mlsd/place.odb
    make ci           # the test command

`make ci` is the test command that CI runs. It checks that the committed
cases equal the generator's output, runs the model tests, runs
`signoff run signoff/mlsd.toml --only lock,design,bench,mutants`, and beside
it runs the flow through global placement with the floorplan and scan check
and `signoff run --early` on the placed database. Coverage joins CI at RTL
freeze. A stage of the flow is redone only when the content of its inputs
changes.

## Open items

- Placed timing is 0.4 ps short of 980 ps with ideal clocks (place-03),
  within the 5% asked before the clock tree;
  the clock tree, hold and routed parasitics are not in yet.
- Clock tree, routing, GDS, the full sign-off run and the project's own
  sign-off scripts (scan shift simulation, idle power, clock slew) are not
  done yet.
- Four mutants survive the last draw at four events (29 of 30 and 17 of
  20 caught, against bars of 26 and 14). None can be seen at the ports: an
  inverted write enable of sample bank 5 only delays each write by one
  cycle, and no beat is read within 24 cycles of its write; the event
  stage's clock gate ignoring idle enable changes power only; a row
  register of sample bank 1 that changes only while its bank is not read;
  and a counter-clear flag loaded during presetn, which is always
  overwritten before its request is taken.
- The RAM wrapper's assertion can fire before reset from a random start,
  which matters to RTL runs from random state only.
