"""Clock insertion delay and local skew by clock at the slow corner.

Run as: openroad -python -threads 2 -no_init -exit scripts/clock_tree_report.py DATABASE.odb [PARASITICS.spef]
"""

import os
import statistics
import sys

from openroad import Design, Tech

CLOCKS = ('clk', 'pclk')
INSERTION_LIMIT_PS = 400.0
SKEW_LIMIT_PS = 30.0
MACRO = 'fakeregfile_64x64'

# Pins are handled as objects throughout, because the netlist's names hold
# brackets that get_pins would read as patterns.
TCL_PROCS = r'''
proc clock_pin_of {cell} {
  foreach name {CLK rclk} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell] ([get_property $cell ref_name])"
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc insertion_delays {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [clock_arrival $pin]
  }
  return [join $arrivals " "]
}

# One line for each setup path between two clock pins of the clock: launch
# pin, cell and arrival, then the same for capture. The paths are read out
# before any arrival is asked for, because that can free them.
proc clock_pairs {clock} {
  set pairs {}
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port] || [get_property [get_property $path endpoint] is_port]} {
      continue
    }
    if {[get_full_name [get_property $path startpoint_clock]] ne $clock} {
      continue
    }
    lappend pairs [list $start [get_property $path endpoint_clock_pin]]
  }
  set lines {}
  foreach pair $pairs {
    lassign $pair start capture
    set launch_cell [get_cells -of_objects $start]
    set launch [clock_pin_of $launch_cell]
    set capture_cell [get_cells -of_objects $capture]
    lappend lines [join [list [get_full_name $launch] [get_property $launch_cell ref_name] [clock_arrival $launch] \
      [get_full_name $capture] [get_property $capture_cell ref_name] [clock_arrival $capture]] " "]
  }
  return [join $lines \n]
}
'''


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, command):
        # A Tcl error inside evalTclString ends the session with status 0, so every command is caught here.
        code = self.design.evalTclString(f'catch {{{command}}} ::clock_report_result')
        result = self.design.evalTclString('set ::clock_report_result')
        if code != '0':
            fail(f'{command.splitlines()[0][:80]}: {result}')
        return result


def fail(message):
    print(f'clock_tree_report FAIL: {message}')
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit('usage: clock_tree_report.py DATABASE.odb [PARASITICS.spef]')
    database = sys.argv[1]
    spef = sys.argv[2] if len(sys.argv) == 3 else None
    for path in [database, 'flow/config.tcl', 'flow/corners.tcl', 'constraints/mlsd_func.sdc'] + ([spef] if spef else []):
        if not os.path.isfile(path):
            fail(f'no file {path}')

    session = Session()
    tcl = session.tcl
    tcl('source flow/config.tcl')
    tcl('source flow/corners.tcl')
    tcl(f'read_db {database}')
    tcl('read_libs')
    if spef:
        tcl(f'read_spef {spef}')
    else:
        tcl('set_wire_models')
    tcl('set ::clock_tree_built 1')
    tcl('read_constraints constraints/mlsd_func.sdc')
    if not spef:
        tcl('estimate_parasitics -placement')

    # Insertion and skew are figures of the tree itself, so they are taken
    # without the OCV derates, which sign-off's setup and hold already count.
    tcl('unset_timing_derate')
    tcl(TCL_PROCS)
    if abs(float(tcl('sta::unit_scale time')) / 1e-12 - 1) > 1e-3:
        fail('the timer does not report in ps')

    verdicts = []
    for clock in CLOCKS:
        # Insertion at every register clock pin of the clock
        insertion = [float(value) for value in tcl(f'insertion_delays {clock}').split()]
        if not insertion:
            fail(f'clock {clock} reaches no register')

        # Local skew over the setup paths captured by the clock
        skews = []
        leads = []
        gating = 0
        for line in tcl(f'clock_pairs {clock}').splitlines():
            fields = line.split()
            if len(fields) != 6:
                fail(f'cannot read path line "{line}"')
            launch, launch_master, launch_arrival, capture, capture_master, capture_arrival = fields
            difference = float(capture_arrival) - float(launch_arrival)
            if capture_master.startswith('ICG'):
                gating += 1
            # The banks are clocked ahead of their registers on purpose, so their paths give the lead instead.
            elif launch_master == MACRO:
                leads.append(difference)
            elif capture_master == MACRO:
                leads.append(-difference)
            else:
                skews.append((abs(difference), launch, capture))
        if not skews:
            fail(f'clock {clock} has no setup path between two flops')
        worst = max(skews)

        print(f'{clock}: {len(insertion)} register clock pins, insertion {min(insertion):.1f} to '
              f'{max(insertion):.1f} ps, mean {statistics.mean(insertion):.1f} ps')
        over = sum(1 for skew in skews if skew[0] >= SKEW_LIMIT_PS)
        print(f'{clock}: {len(skews)} setup paths between flops, {over} with {SKEW_LIMIT_PS:.0f} ps of skew or more, '
              f'worst local skew {worst[0]:.1f} ps from {worst[1]} to {worst[2]}; '
              f'{gating} clock gate enable paths left out')
        if leads:
            print(f'{clock}: bank clock lead {min(leads):.1f} to {max(leads):.1f} ps, mean {statistics.mean(leads):.1f} ps, '
                  f'over {len(leads)} bank paths (not in skew)')
        verdict = 'PASS' if max(insertion) <= INSERTION_LIMIT_PS and worst[0] < SKEW_LIMIT_PS else 'FAIL'
        verdicts.append(verdict)
        parasitics = f'SPEF {spef}' if spef else 'estimated parasitics'
        print(f'clock_tree {clock} {verdict}: insertion {max(insertion):.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), '
              f'local skew {worst[0]:.1f} ps (limit under {SKEW_LIMIT_PS:.0f}), slow corner, {parasitics}, {database}')

    sys.exit(0 if all(verdict == 'PASS' for verdict in verdicts) else 1)


if __name__ == '__main__':
    main()
