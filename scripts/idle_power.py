"""Standard-cell power of the idle lane against the sustained workload, on the final netlist.

Run as: python3 scripts/idle_power.py --database DB.odb --netlist NETLIST.v (--spef FILE | --estimate) --work DIR
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

LIMIT_PCT = 15.0

# A pin that the VCD misses takes a guessed activity, and a clock pin the
# clock's full rate, which would hide the gating. Fewer annotated pins than
# this means the trace has lost cells.
MIN_ANNOTATED_PCT = 95.0

LIB_DIR = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM')
LIB_GROUPS = (('AO', '211120'), ('INVBUF', '220122'), ('OA', '211120'), ('SIMPLE', '211120'))
VT_NAMES = ('LVT', 'RVT', 'SLVT')
MACRO = 'fakeregfile_64x64'
MACRO_MODEL = 'tb/fakeregfile_64x64.sv'
PACKAGE = 'rtl/mlsd_pkg.sv'
BENCH = 'tb/mlsd_tb.sv'
BENCH_INCLUDES = ['tb/mlsd_tb_runs.svh']
POWER_TOP = 'tests/power/mlsd_power_top.sv'
POWER_SCRIPT = 'tests/power/window_power.tcl'
LIMITS = 'signoff/mlsd.limits.toml'
GROUPS = ('clock', 'sequential', 'combinational', 'macro')
SCOPE = 'mlsd_power_top/bench/dut'
WINDOWS = (('sustained', 'sustained_start_ns', 'sustained_end_ns'),
           ('idle', 'idle_start_ns', 'idle_end_ns'))

BUILD_SECONDS = 1500
RUN_SECONDS = 600
POWER_SECONDS = 900


def fail(message):
    print(f'idle_power FAIL: {message}')
    sys.exit(1)


def run(command, log, seconds, **options):
    start = time.time()
    try:
        with open(log, 'w') as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds, **options)
    except subprocess.TimeoutExpired:
        fail(f'{command[0]} ran past {seconds} s, see {log}')
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-15:]
        print(''.join(tail), end='')
        fail(f'{command[0]} exited with {result.returncode}, see {log}')
    print(f'{os.path.basename(log)}: {time.time() - start:.0f} s')


def tt_libraries():
    libs = []
    for vt in VT_NAMES:
        for group, release in LIB_GROUPS:
            libs.append(f'{LIB_DIR}/asap7sc7p5t_{group}_{vt}_TT_nldm_{release}.lib.gz')
        libs.append(f'{LIB_DIR}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib')
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f'no Liberty file {lib}')
    return libs


def state_cells(libs):
    """Clock gates, which Liberty describes by a statetable that Yosys does not model, and latches."""
    gates = {}
    latches = set()
    for lib in libs:
        opener = gzip.open if lib.endswith('.gz') else open
        cell = None
        with opener(lib, 'rt') as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;', line)
                if found:
                    gates[cell] = found.group(1)
                if re.match(r'\s*latch\s*\(', line):
                    latches.add(cell)
    return gates, latches


def write_cell_models(netlist_text, libs, work):
    # Cell functions from Liberty, with no delay
    models = os.path.join(work, 'cells.v')
    run(['yosys', '-q', '-p', f'read_liberty -ignore_miss_func {" ".join(libs)}; write_verilog -noattr {models}'],
        os.path.join(work, 'cell_models.log'), 300)
    with open(models) as text:
        modelled = set(re.findall(r'^module (\w+)\(', text.read(), re.M))

    used = set(re.findall(r'^ +([A-Za-z_]\w*) +(?:\\\S+|[A-Za-z_]\w*) *\(', netlist_text, re.M))
    gates, latches = state_cells(libs)
    # Verilator updates a latch that opens on a flop's edge before the flop samples it.
    if used & latches:
        fail(f'latch cells {", ".join(sorted(used & latches))} in the netlist, which this simulation would time wrongly')
    extra = []
    for master in sorted(used - modelled - {MACRO}):
        if master in gates:
            if gates[master] != 'latch_posedge_precontrol':
                fail(f'clock gate {master} is a {gates[master]}, which has no model here')
            # The enable latch is open while CLK is low, so it holds through the rising edge.
            extra.append(f'module {master} (input CLK, input ENA, input SE, output GCLK);\n'
                         f'  reg enable_latch;\n'
                         f'  always_latch if (!CLK) enable_latch = ENA | SE;\n'
                         f'  assign GCLK = CLK & enable_latch;\n'
                         f'endmodule\n')
            continue
        # Taps and other physical cells have no Liberty view and no connection.
        instances = len(re.findall(rf'^ +{master} +\S+ *\(', netlist_text, re.M))
        unconnected = len(re.findall(rf'^ +{master} +\S+ *\(\);', netlist_text, re.M))
        if instances != unconnected:
            fail(f'{master} has no Liberty function and no model')
        extra.append(f'module {master} ();\nendmodule\n')
    with open(models) as text:
        generated = text.read()

    # The power tool reads activity by cell pin, so the cells' ports are
    # traced and their insides are not.
    with open(models, 'w') as out:
        out.write(ports_traced_only(generated + '\n'.join(extra)))
    return models


def ports_traced_only(verilog):
    lines = []
    ports = set()
    tracing = True
    for line in verilog.splitlines():
        header = re.match(r'module (\w+) ?\((.*)\)', line)
        declaration = re.match(r'\s*(?:input|output|inout|reg|wire)\s+(?:\[[^]]*\]\s*)?(\w+);', line)
        if header:
            ports = {port.split()[-1] for port in header.group(2).split(',') if port.strip()}
        elif declaration and declaration.group(1) not in ports and tracing:
            lines.append('/* verilator tracing_off */')
            tracing = False
        elif line.startswith('endmodule') and not tracing:
            lines.append('/* verilator tracing_on */')
            tracing = True
        lines.append(line)
    return '\n'.join(lines) + '\n'


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, 'rb') as data:
            hasher.update(hashlib.sha256(data.read()).digest())
    return hasher.hexdigest()


def build_simulation(netlist, models, work, jobs):
    sources = [PACKAGE, MACRO_MODEL, models, netlist, BENCH, POWER_TOP]
    obj = os.path.join(work, 'obj')
    binary = os.path.join(obj, 'power_sim')

    # Synthesis names many cells _N_, and Verilator leaves such names out of
    # the trace unless told otherwise. The model is compiled without
    # optimization, because at this size -O1 takes minutes for each of its 200
    # or so files and the run is only a few microseconds long.
    command = ['verilator', '--binary', '--timing', '--trace', '--trace-underscore',
               '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'mlsd_power_top', '-Itb', '--Mdir', obj,
               '-o', 'power_sim', '-j', str(jobs), '--output-split', '20000',
               '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1'] + sources

    # A build of the same netlist and bench is used again.
    stamp = os.path.join(obj, 'inputs.sha256')
    key = digest(sources + BENCH_INCLUDES, ' '.join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        print('simulation: inputs unchanged, build reused')
        return binary
    shutil.rmtree(obj, ignore_errors=True)
    run(command, os.path.join(work, 'build.log'), BUILD_SECONDS)
    if not os.path.isfile(binary):
        fail(f'Verilator built no {binary}')
    with open(stamp, 'w') as out:
        out.write(key)
    return binary


def bench_figures(log):
    with open(log) as text:
        lines = text.read().splitlines()
    if 'BENCH PASS' not in lines or any(line.startswith('BENCH FAIL') for line in lines):
        fail(f'the workload run does not pass on the netlist, see {log}')
    figures = {}
    for line in lines:
        if line.startswith('FIGURE'):
            found = re.fullmatch(r'FIGURE (\w+) (-?[0-9.]+)', line)
            if not found:
                fail(f'cannot read "{line}" in {log}')
            figures[found.group(1)] = float(found.group(2))
    for _, start, end in WINDOWS:
        for name in (start, end):
            if name not in figures:
                fail(f'the workload run printed no FIGURE {name}, see {log}')
        if figures[end] <= figures[start]:
            fail(f'window {start} to {end} is empty')
    return figures


def drop_reals(raw, vcd):
    """Copies a VCD without its real variables.

    The power tool's VCD reader skips a real value but then takes its
    identifier for a time stamp when that starts with #, and fails. The bench
    and its wrapper hold reals, and Verilator traces them with the block.
    """
    reals = set()
    header = True
    with open(raw) as source, open(vcd, 'w') as out:
        for line in source:
            if header:
                fields = line.split()
                if fields[:2] == ['$var', 'real']:
                    reals.add(fields[3])
                    continue
                header = not line.startswith('$enddefinitions')
            elif line.startswith('r'):
                if line.split()[1] not in reals:
                    fail(f'real value for an unknown variable in {raw}: {line.strip()}')
                continue
            out.write(line)
    os.remove(raw)


def simulate(binary, work, period_ns):
    common = [binary, '+test=workload', f'+period_ns={period_ns}']
    log = os.path.join(work, 'workload.log')
    run(common, log, RUN_SECONDS)
    figures = bench_figures(log)

    # Both windows in parallel, one thread each
    processes = []
    for name, start, end in WINDOWS:
        vcd = os.path.join(work, f'{name}.vcd')
        log = os.path.join(work, f'{name}.log')
        command = common + [f'+vcd={vcd}.raw', f'+vcd_from_ns={figures[start]}', f'+vcd_to_ns={figures[end]}']
        out = open(log, 'w')
        processes.append((name, vcd, log, out, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)))
    vcds = {}
    for name, vcd, log, out, process in processes:
        try:
            code = process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f'the {name} window ran past {RUN_SECONDS} s')
        out.close()
        with open(log) as text:
            if code != 0 or 'VCD WINDOW' not in text.read():
                fail(f'the {name} window did not dump its VCD, see {log}')
        drop_reals(f'{vcd}.raw', vcd)
        vcds[name] = vcd
    return figures, vcds


def measure_power(args, vcds, work):
    log = os.path.join(work, 'power.log')
    env = dict(os.environ,
               MLSD_POWER_DATABASE=args.database,
               MLSD_POWER_SPEF=args.spef or '',
               MLSD_POWER_SCOPE=SCOPE,
               MLSD_POWER_VCDS=' '.join(f'{name} {vcd}' for name, vcd in vcds.items()))
    run(['openroad', '-no_init', '-threads', str(min(args.jobs, 2)), '-exit', POWER_SCRIPT], log, POWER_SECONDS, env=env)

    results = {}
    groups = {}
    with open(log) as text:
        for line in text:
            if line.startswith('GROUP '):
                fields = line.split()
                groups.setdefault(fields[1], {})[fields[2]] = [float(value) * 1e3 for value in fields[3:]]
                continue
            if not line.startswith('WINDOW '):
                continue
            found = re.fullmatch(r'WINDOW (\w+) total_w (\S+) macro_w (\S+) annotated_pct (\S+)\n', line)
            if not found:
                fail(f'cannot read "{line.strip()}" in {log}')
            results[found.group(1)] = tuple(float(value) for value in found.group(2, 3, 4))
    for name in vcds:
        if name not in results:
            fail(f'no power for the {name} window in {log}')
        if results[name][2] < MIN_ANNOTATED_PCT:
            fail(f'the {name} VCD annotates {results[name][2]:.1f}% of the pins, under {MIN_ANNOTATED_PCT:.0f}%')
        if any(group not in groups.get(name, {}) for group in GROUPS):
            fail(f'no power by group for the {name} window in {log}')
    return results, groups


def stated_macro_mw():
    """SRAM power stated for each macro, which the power check adds to Liberty's own."""
    with open(LIMITS, 'rb') as text:
        stated = tomllib.load(text).get('power', {}).get('macro_mw', {})
    if MACRO not in stated:
        fail(f'{LIMITS} states no power.macro_mw for {MACRO}')
    return float(stated[MACRO])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--database', required=True)
    parser.add_argument('--netlist', required=True)
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument('--spef', help='extracted parasitics of the routed database')
    parasitics.add_argument('--estimate', action='store_true', help='placement estimates, before routing')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()

    for tool in ('yosys', 'verilator', 'openroad'):
        if shutil.which(tool) is None:
            fail(f'{tool} is not installed')
    inputs = [args.database, args.netlist, args.design, MACRO_MODEL, PACKAGE, BENCH, POWER_TOP,
              POWER_SCRIPT, LIMITS] + BENCH_INCLUDES + ([args.spef] if args.spef else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f'no file {path}')
    with open(args.design) as text:
        period_ns = json.load(text)['clocks'][0]['period_ns']
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    with open(args.netlist) as text:
        netlist_text = text.read()
    models = write_cell_models(netlist_text, tt_libraries(), args.work)
    binary = build_simulation(args.netlist, models, args.work, args.jobs)
    figures, vcds = simulate(binary, args.work, period_ns)
    power, groups = measure_power(args, vcds, args.work)
    macro_count = len(re.findall(rf'^ +{MACRO} +\S+ *\(', netlist_text, re.M))
    if macro_count == 0:
        fail(f'no {MACRO} in {args.netlist}')
    stated_mw = stated_macro_mw() * macro_count

    cells = {name: (total - macro) * 1e3 for name, (total, macro, _) in power.items()}
    if cells['sustained'] <= 0:
        fail(f'sustained standard-cell power is {cells["sustained"]:.3f} mW')
    share = 100.0 * cells['idle'] / cells['sustained']
    for name, start_figure, end_figure in WINDOWS:
        print(f'{name:<9} {figures[start_figure]:9.3f} to {figures[end_figure]:9.3f} ns: '
              f'standard cells {cells[name]:8.3f} mW, macros {power[name][1] * 1e3:7.3f} mW, '
              f'{power[name][2]:.1f}% of pins annotated')

    # Split by group in mW, and the sustained total as the power check counts it
    print(f'{"window":<9} {"group":<13} {"internal":>9} {"switching":>9} {"leakage":>9} {"total":>9}')
    for name, _, _ in WINDOWS:
        for group in GROUPS:
            print(f'{name:<9} {group:<13} ' + ' '.join(f'{value:9.3f}' for value in groups[name][group]))
    print(f'sustained total {power["sustained"][0] * 1e3:.3f} mW with {macro_count} x {stated_mw / macro_count:.1f} mW '
          f'stated SRAM power: {power["sustained"][0] * 1e3 + stated_mw:.3f} mW')

    parasitics = f'SPEF {args.spef}' if args.spef else 'estimated parasitics'
    verdict = 'PASS' if share <= LIMIT_PCT else 'FAIL'
    print(f'idle_power {verdict}: idle {cells["idle"]:.3f} mW is {share:.1f}% of sustained '
          f'{cells["sustained"]:.3f} mW, standard cells at TT (limit {LIMIT_PCT:.0f}%), '
          f'{args.netlist} with {parasitics}, {time.time() - start:.0f} s')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
