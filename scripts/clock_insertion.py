#!/usr/bin/env python3
"""Clock insertion delay and skew of etdfe_top, flat across both levels, in OpenSTA."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

# Port groups: name, direction, patterns
PORT_GROUPS = [
    ('ch0_in', 'input', ['ch0_in_*']), ('ch1_in', 'input', ['ch1_in_*']),
    ('ch0_obs', 'input', ['ch0_obs_*']), ('ch1_obs', 'input', ['ch1_obs_*']),
    ('ch0_out', 'output', ['ch0_out_*']), ('ch1_out', 'output', ['ch1_out_*']),
    ('ch0_env', 'output', ['ch0_env_*']), ('ch1_env', 'output', ['ch1_env_*']),
    ('axi_in', 'input', ['s_axi_*']), ('axi_out', 'output', ['s_axi_*']),
    ('scan_in', 'input', ['scan_in*']), ('scan_out', 'output', ['scan_out*']),
]
# Scan ports reach no register until the chains are stitched
UNSTITCHED = {'scan_in', 'scan_out'}
# Asynchronous resets, which meet only their synchronizer's first stage
EXCLUDED_PORTS = ['core_rst_n', 's_axi_aresetn']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_timing.arguments(parser)
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corner', default='SS')
    parser.add_argument('--root-clock', default='core_clk')
    parser.add_argument('--root-limit-ps', type=float, default=350.0)
    parser.add_argument('--divided-clocks', nargs='+', default=['axi_clk'])
    parser.add_argument('--clock-ports', nargs='+', default=['s_axi_aclk'])
    parser.add_argument('--divided-limit-ps', type=float, default=420.0)
    parser.add_argument('--macros', type=int, default=20, help='SRAMs on the die')
    parser.add_argument('--pins', type=int, default=5, help='latest pins listed per clock')
    parser.set_defaults(work='build/measure/clock_insertion')
    options = parser.parse_args()

    groups = ' '.join(f'{name} {direction} {flat_timing.tcl_list(patterns)}' for name, direction, patterns in PORT_GROUPS)
    settings = {'clock_ports': flat_timing.tcl_list(options.clock_ports), 'macro_cells': 'fake*',
                'port_exclusions': flat_timing.tcl_list(EXCLUDED_PORTS),
                'port_groups': '{' + groups + '}'}
    try:
        results = flat_timing.run_all(options, {(options.mode, options.corner): settings}, 'clock_insertion.tcl')
    except flat_timing.Problem as problem:
        print(f'clock_insertion: error {problem}')
        print('clock_insertion: FAIL')
        return 1
    _, log, lines, _ = results[(options.mode, options.corner)]
    label = f'{options.mode} {options.corner}'
    problems = flat_timing.session_errors(results[(options.mode, options.corner)], label)
    flat_timing.check_structure(lines, options, problems, label)

    # Sinks in ps: {clock: {pin: (kind, early, late)}}
    sinks, members, unclocked, gates, macros = {}, {}, [], 0, None
    for line in lines:
        fields = line.split()
        try:
            if fields[:1] == ['sink'] and len(fields) == 6:
                kind, clock, pin = fields[1:4]
                sinks.setdefault(clock, {})[pin] = (kind, 1000 * float(fields[4]), 1000 * float(fields[5]))
            elif fields[:1] == ['group'] and len(fields) >= 3:
                members[fields[1]] = (int(fields[2]), fields[3:])
            elif fields[:1] == ['unclocked'] and len(fields) == 2:
                unclocked.append(fields[1])
            elif fields[:1] == ['gate'] and len(fields) == 2:
                gates += 1
            elif fields[:1] == ['macros'] and len(fields) == 2:
                macros = int(fields[1])
            elif fields[:1] in (['sink'], ['group'], ['unclocked'], ['gate'], ['macros']):
                raise ValueError(line)
        except ValueError:
            problems.append(f'unparsed line: {line}')
    timed = {pin.rsplit('/', 1)[0] for pins in sinks.values() for pin, (kind, _, _) in pins.items() if kind == 'macro'}
    if macros != options.macros or len(timed) != macros:
        problems.append(f'{len(timed)} of {macros} macros have a clock arrival, {options.macros} expected')
    print(f'clock_insertion: macros {macros} gates_skipped {gates}')

    # A forwarded clock port is the source of its own generated clock, whose latency there is the
    # divided clock's insertion
    for clock in list(sinks):
        for port in options.clock_ports:
            if port in sinks[clock] and clock not in options.divided_clocks and options.divided_clocks:
                sinks.setdefault(options.divided_clocks[0], {})[port] = sinks[clock].pop(port)
        if not sinks[clock]:
            del sinks[clock]
    if unclocked:
        problems.append(f'{len(unclocked)} clock sinks reached by no propagated clock, first {unclocked[0]}')

    # Insertion, from the late arrival at each pin
    limits = {options.root_clock: options.root_limit_ps}
    limits.update({clock: options.divided_limit_ps for clock in options.divided_clocks})
    for clock, limit in limits.items():
        pins = sinks.get(clock, {})
        if not pins:
            problems.append(f'no sink of {clock}')
            continue
        ranked = sorted(pins.items(), key=lambda item: item[1][2])
        (first, (_, _, lowest)), (last, (_, _, highest)) = ranked[0], ranked[-1]
        kinds = {kind: sum(1 for k, _, _ in pins.values() if k == kind) for kind in ('register', 'macro', 'port')}
        print(f'clock_insertion: {clock} registers {kinds["register"]} macro_pins {kinds["macro"]} '
              f'ports {kinds["port"]} max_ps {highest:.1f} min_ps {lowest:.1f} skew_ps {highest - lowest:.1f} '
              f'limit_ps {limit:.0f}')
        for name, (kind, early, late) in ranked[::-1][:options.pins]:
            print(f'clock_insertion: {clock} latest {kind} {name} late_ps {late:.1f} early_ps {early:.1f}')
        print(f'clock_insertion: {clock} earliest {ranked[0][1][0]} {first} late_ps {lowest:.1f}')
        macro_pins = [(late, name) for name, (kind, _, late) in pins.items() if kind == 'macro']
        if macro_pins:
            print(f'clock_insertion: {clock} latest macro {max(macro_pins)[1]} late_ps {max(macro_pins)[0]:.1f}')
            print(f'clock_insertion: {clock} earliest macro {min(macro_pins)[1]} late_ps {min(macro_pins)[0]:.1f}')
        for name, (kind, _, late) in pins.items():
            if kind == 'port':
                print(f'clock_insertion: {clock} port {name} late_ps {late:.1f}')
        if highest > limit:
            over = sum(1 for _, _, late in pins.values() if late > limit)
            problems.append(f'{clock} insertion {highest:.1f} ps at {last}, {over} pins over {limit:.0f} ps')
    for port in options.clock_ports:
        if not any(port in pins for pins in sinks.values()):
            problems.append(f'no clock arrival at the port {port}')

    # Skew at the registers of each port group, on the clock that reaches most of them
    for name, _, _ in PORT_GROUPS:
        if name not in members:
            problems.append(f'no report of port group {name}')
            continue
        count, pins = members[name]
        if count and not pins and name in UNSTITCHED:
            print(f'clock_insertion: port group {name} ports {count} registers 0')
            continue
        if count == 0 or not pins:
            problems.append(f'port group {name}: {count} ports, {len(pins)} registers')
            continue
        if not all(any(pin in sinks[clock] for clock in sinks) for pin in pins):
            problems.append(f'port group {name}: registers without a clock arrival')
            continue
        clock = max(sinks, key=lambda c: sum(1 for pin in pins if pin in sinks[c]))
        late = sorted((sinks[clock][pin][2], pin) for pin in pins if pin in sinks[clock])
        print(f'clock_insertion: port group {name} ports {count} registers {len(late)} clock {clock} '
              f'min_ps {late[0][0]:.1f} max_ps {late[-1][0]:.1f} skew_ps {late[-1][0] - late[0][0]:.1f}')

    for problem in problems:
        print(f'clock_insertion: error {problem}')
    print(f'clock_insertion: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
