#!/usr/bin/env python3
"""Flat timing of etdfe_top with its etdfe_chain copies in OpenSTA, one session per mode and corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
LIBRARY = os.path.join(FLOW_HOME, 'platforms', 'asap7', 'lib', 'NLDM')
FLAVOURS = ('LVT', 'RVT', 'SLVT')
FAMILIES = {'AO': '211120', 'INVBUF': '220122', 'OA': '211120', 'SEQ': '220123', 'SIMPLE': '211120'}
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
MACRO_CELL = re.compile(r'^\s*((?:fakeram|fakeregfile)\w*)\s+\S+\s*\(', re.M)
ICG_CONDITION = re.compile(r'(timing_type : combinational\w*;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
SPEF_BEGIN = 'parasitics begin'
SPEF_END = 'parasitics end'


# Each copy of the partition and its leaf cells, and cells without a timing view
STRUCTURE = r"""
puts "copies [llength [get_cells -quiet -hierarchical -filter "ref_name == $::measure_block" *]]"
set leaves {}
set missing {}
foreach instance [sta::network_leaf_instances] {
  dict incr leaves [lindex [split [get_full_name $instance] /] 0]
  if {[$instance liberty_cell] eq "NULL"} { dict incr missing [get_property $instance ref_name] }
}
foreach instance $::measure_instances {
  set cell [get_cells -quiet $instance]
  set count [expr {[dict exists $leaves $instance] ? [dict get $leaves $instance] : 0}]
  puts "copy $instance [expr {[llength $cell] ? [get_property $cell ref_name] : "missing"}] $count"
}
dict for {cell count} $missing { puts "blackbox $cell $count" }

# Drivers without parasitics count only where their net has a load, partly annotated ones always
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc report_unannotated {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set found {}
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
      dict set found $kind {}
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$kind ne "unannotated" || $pin eq "NULL" || [loaded $pin]} { dict lappend found $kind $name }
    }
  }
  foreach {kind label} {unannotated unannotated {partially unannotated} partial} {
    if {![dict exists $found $kind]} {
      puts "$label unknown -"
      continue
    }
    set names [dict get $found $kind]
    puts "$label [llength $names] [expr {[llength $names] ? [lindex $names 0] : "-"}]"
  }
}
"""


class Problem(Exception):
    pass


def arguments(parser):
    parser.add_argument('--top', default='build/signoff/etdfe_top', help="the top's signoff output folder")
    parser.add_argument('--chain', default='build/signoff/etdfe_chain', help="the partition's signoff output folder")
    parser.add_argument('--top-netlist', help='default TOP/layout/final.v')
    parser.add_argument('--chain-netlist', help='default CHAIN/layout/final.v')
    parser.add_argument('--top-spef', help='default TOP/parasitics/CORNER.spef (CORNER is replaced)')
    parser.add_argument('--chain-spef', help='default CHAIN/parasitics/CORNER.spef (CORNER is replaced)')
    parser.add_argument('--no-parasitics', action='store_true', help='time without SPEF (placed databases only)')
    parser.add_argument('--design', default='etdfe_top')
    parser.add_argument('--block', default='etdfe_chain')
    parser.add_argument('--instances', nargs='+', default=['u_chain0', 'u_chain1'])
    parser.add_argument('--sdc', default='flow/constraints/etdfe_top.sdc')
    parser.add_argument('--threads', type=int, default=4, help='threads in all, shared by the sessions')
    parser.add_argument('--work', default='build/measure/flat_timing')


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def existing(name, what):
    if not os.path.isfile(name) or os.path.getsize(name) == 0:
        raise Problem(f'no {what} {name}')
    return name


def netlists(options):
    top = options.top_netlist or os.path.join(options.top, 'layout', 'final.v')
    chain = options.chain_netlist or os.path.join(options.chain, 'layout', 'final.v')
    return existing(path(top), 'top netlist'), existing(path(chain), 'partition netlist')


def spefs(options, corner):
    if options.no_parasitics:
        return None, None
    top = (options.top_spef or os.path.join(options.top, 'parasitics', 'CORNER.spef')).replace('CORNER', corner)
    chain = (options.chain_spef or os.path.join(options.chain, 'parasitics', 'CORNER.spef')).replace('CORNER', corner)
    return existing(path(top), 'top SPEF'), existing(path(chain), 'partition SPEF')


def libraries(corner, work, sources):
    found = []
    for flavour in FLAVOURS:
        for family, date in FAMILIES.items():
            stem = f'asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{date}.lib'
            candidates = [os.path.join(LIBRARY, stem + suffix) for suffix in ('', '.gz')]
            source = next((c for c in candidates if os.path.isfile(c)), None)
            if source is None:
                raise Problem(f'no Liberty {stem} in {LIBRARY}')
            if family == 'SEQ':
                source = ungated_copy(source, work)
            found.append(source)

    # The SRAMs have one typical view, read at every corner
    macros = set()
    for netlist in sources:
        with open(netlist) as text:
            macros.update(MACRO_CELL.findall(text.read()))
    for macro in sorted(macros):
        found.append(existing(os.path.join(LIBRARY, macro + '.lib'), 'SRAM Liberty'))
    return found


def ungated_copy(source, work):
    """The kit's ICG arc is conditional on ENA or SE, so OpenSTA passes no edge through a gate whose
    enable is held at 1 (scan_en in shift) and leaves its registers untimed. The copy drops that
    condition, as sign-off does."""
    target = os.path.join(work, 'lib', os.path.basename(source))
    if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(source):
        with open(source) as text:
            content, count = ICG_CONDITION.subn(r'\1', text.read())
        if count == 0:
            raise Problem(f'no conditional ICG arc found in {source}')
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target + '.tmp', 'w') as text:
            text.write(content)
        os.replace(target + '.tmp', target)
    return target


def tcl_list(items):
    return '{' + ' '.join('{' + item + '}' for item in items) + '}'


def session(options, mode, corner, folder):
    """The Tcl that loads the design flat, with parasitics and constraints, at one mode and corner."""
    top, chain = netlists(options)
    top_spef, chain_spef = spefs(options, corner)
    lines = [
        f'set ::measure_mode {mode}',
        f'set ::measure_corner {corner}',
        f'set ::measure_block {options.block}',
        f'set ::measure_instances {tcl_list(options.instances)}',
        'suppress_msg 1212',
        f'foreach library {tcl_list(libraries(corner, path(options.work), [top, chain]))} {{ read_liberty $library }}',
        f'read_verilog {{{chain}}}',
        f'read_verilog {{{top}}}',
        f'link_design {options.design}',
        STRUCTURE,
    ]

    # Parasitics go in ahead of the SDC, whose port budgets ask for arrivals, and again after it,
    # because the timer keeps each net's reduced model from that first request and a later
    # set_load does not reach it.
    # read_spef maps the file's divider (|) itself. The netlists are flat, and a name such as
    # u_regs/_2481_ holds its slash as a character, so setting the network's divider to the
    # file's would leave every such net without parasitics.
    parasitics = []
    if top_spef:
        parasitics.append(f'puts "{SPEF_BEGIN}"')
        parasitics.append(f'read_spef {{{top_spef}}}')
        parasitics += [f'read_spef -path {instance} {{{chain_spef}}}' for instance in options.instances]
        parasitics.append(f'puts "{SPEF_END}"')
    lines += parasitics

    lines += [
        'set ::clock_tree_built 1',
        f'set ::SIGNOFF_MODE {mode}',
        f'set ::env(SIGNOFF_MODE) {mode}',
        f'set ::SIGNOFF_CORNER {corner}',
        f'set ::env(SIGNOFF_CORNER) {corner}',
        f'cd {{{ROOT}}}',
        f'source {{{path(options.sdc)}}}',
        f'cd {{{folder}}}',
        'foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }',
        'sta::set_analysis_type_cmd on_chip_variation',
        'sta::set_recovery_removal_checks_enabled 1',
        'sta::set_gated_clk_checks_enabled 1',
        '',
        "# The top's SDC sees each partition as one cell, so the partition's SRAM derate is set here",
        'set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]',
        'if {[llength $srams]} {',
        '  set_timing_derate -early 0.90 -cell_delay $srams',
        '  set_timing_derate -late 1.10 -cell_delay $srams',
        '  set_timing_derate -late 1.10 -cell_check $srams',
        '}',
    ]
    lines += parasitics
    if top_spef:
        lines.append('report_unannotated')
    else:
        lines.append('puts "parasitics none"')
    return '\n'.join(lines) + '\n'


def write_session(options, mode, corner, measure, settings):
    work = os.path.join(path(options.work), f'{mode}_{corner}')
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, 'session.tcl')
    with open(script, 'w') as text:
        text.write(session(options, mode, corner, work))
        text.write(''.join(f'set ::measure_{name} {value}\n' for name, value in settings.items()))
        text.write(f'source {{{os.path.join(ROOT, "scripts", measure)}}}\n')
        text.write('puts "session end"\n')
    return script


def run_session(script, threads):
    """Runs one session. The SPEF reader's messages are counted and only the first is kept,
    because a SPEF of another netlist gives millions of them."""
    log = os.path.join(os.path.dirname(script), 'session.log')
    with open(log, 'w') as output:
        status = subprocess.run(['sta', '-no_splash', '-no_init', '-threads', str(threads), '-exit', script],
                                cwd=os.path.dirname(script), stdout=output, stderr=subprocess.STDOUT).returncode
    lines, complaints, first, reading = [], 0, None, False
    with open(log) as text:
        for line in text:
            line = line.rstrip('\n')
            if line in (SPEF_BEGIN, SPEF_END):
                reading = line == SPEF_BEGIN
            if reading and re.match(r'^\s*(Warning|Error)\b', line):
                complaints += 1
                first = first or line.strip()
                continue
            lines.append(line)
    return status, log, lines, (complaints, first)


def run_all(options, plan, measure):
    """Runs the sessions of plan, {(mode, corner): {Tcl variable: value}}, side by side within the
    thread budget."""
    scripts = {key: write_session(options, *key, measure, settings) for key, settings in plan.items()}
    jobs = max(1, min(len(plan), options.threads))
    threads = max(1, options.threads // jobs)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {key: pool.submit(run_session, script, threads) for key, script in scripts.items()}
    return {key: future.result() for key, future in futures.items()}


def check_structure(lines, options, problems, label):
    """Lines from STRUCTURE: each copy linked with its leaf cells, parasitics on every loaded net."""
    copies = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ['copy'] and len(fields) == 4:
            copies[fields[1]] = (fields[2], int(fields[3]))
        elif fields[:1] == ['blackbox'] and len(fields) == 3 and not PHYSICAL_ONLY.match(fields[1]):
            problems.append(f'{label}: {fields[2]} cells of {fields[1]} have no Liberty view')
        elif fields[:1] in (['unannotated'], ['partial']):
            if len(fields) != 3 or not fields[1].isdigit():
                problems.append(f'{label}: unreadable parasitic annotation line {line}')
            elif int(fields[1]) > 0:
                what = 'loaded nets without' if fields[0] == 'unannotated' else 'nets with incomplete'
                problems.append(f'{label}: {fields[1]} {what} parasitics, first driver {fields[2]}')
    for instance in options.instances:
        cell, leaves = copies.get(instance, ('missing', 0))
        if cell != options.block or leaves == 0:
            problems.append(f'{label}: {instance} is {cell} with {leaves} leaf cells, not a linked {options.block}')
    counts = [line.split()[1:] for line in lines if line.startswith('copies ')]
    if counts != [[str(len(options.instances))]]:
        problems.append(f'{label}: the top holds {counts} copies of {options.block}, '
                        f'and {len(options.instances)} are named')
    reports = [line.split()[0] for line in lines if line.startswith(('unannotated ', 'partial ', 'parasitics none'))]
    if sorted(reports) not in (['partial', 'unannotated'], ['parasitics']):
        problems.append(f'{label}: parasitic annotation reported as {reports or "nothing"}')


def session_errors(result, label):
    status, log, lines, (complaints, first) = result
    problems = [f'{label}: {line.strip()}' for line in lines if re.match(r'^\s*Error\b', line)]
    if complaints:
        problems.append(f'{label}: {complaints} messages from the SPEF reader, first: {first}')
    if status != 0:
        problems.append(f'{label}: sta exited with {status} (log {log})')
    if 'session end' not in lines:
        problems.append(f'{label}: session did not finish (log {log})')
    return problems


def number(text):
    value = float(text)
    if abs(value) > 1e6:
        raise ValueError(f'{text} is no finite slack')
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    arguments(parser)
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--paths', type=int, default=5, help='worst paths listed per check')
    options = parser.parse_args()

    # Setup at the slow corner, hold at both
    checks = {'SS': ('setup', 'hold'), 'FF': ('hold',)}
    plan = {(mode, corner): {'checks': tcl_list(checks[corner]), 'paths': options.paths}
            for mode in options.modes for corner in checks}
    problems = []
    try:
        results = run_all(options, plan, 'flat_timing.tcl')
    except Problem as problem:
        print(f'flat_timing: error {problem}')
        print('flat_timing: FAIL')
        return 1

    for mode, corner in plan:
        _, log, lines, _ = results[(mode, corner)]
        label = f'{mode} {corner}'
        problems += session_errors(results[(mode, corner)], label)
        check_structure(lines, options, problems, label)
        for check in checks[corner]:
            figure = [line.split() for line in lines if line.startswith(f'slack {check} ')]
            paths = [line.split() for line in lines if line.startswith(f'path {check} ')]
            try:
                if len(figure) != 1 or len(figure[0]) != 6:
                    raise ValueError(f'{len(figure)} {check} summary lines')
                _, _, wns, tns, violating, endpoints = figure[0]
                wns, tns, violating, endpoints = number(wns), number(tns), int(violating), int(endpoints)
                if endpoints == 0 or not paths:
                    raise ValueError(f'no {check} path')
            except ValueError as error:
                problems.append(f'{label} {check}: unreadable ({error}; log {log})')
                continue
            print(f'flat_timing: {mode} {corner} {check} wns_ns {wns:.4f} tns_ns {tns:.4f} '
                  f'violating {violating} endpoints {endpoints}')
            for rank, fields in enumerate(paths[:options.paths], 1):
                if len(fields) != 6:
                    problems.append(f'{label} {check}: unparsed path line {" ".join(fields)}')
                    continue
                print(f'flat_timing: {mode} {corner} {check} path {rank} slack_ns {float(fields[2]):.4f} '
                      f'from {fields[3]} to {fields[4]} clock {fields[5]}')
            if wns < 0:
                problems.append(f'{label} {check}: wns {wns:.4f} ns, {violating} endpoints violating')

    for problem in problems:
        print(f'flat_timing: error {problem}')
    print(f'flat_timing: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
