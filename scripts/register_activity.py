#!/usr/bin/env python3
"""Register groups with their clocking, value changes and power in a sign-off power run"""

import argparse
import collections
import csv
import re
import sys

CORE_HZ = 133.33e6
RX_HZ = 100.0e6


def read_activity(path):
    # Each line sets one pin's toggle rate (per second) and duty
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace('\\', '')
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            power[row['instance']] = float(row['total_w'])
    return power


def read_netlist(path):
    # Cells with their pin connections
    cell_pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\);', re.S)
    pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(';'):
        match = cell_pattern.match(statement + ';')
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip('\\') for pin, net in pin_pattern.findall(body)}
        cells[name.lstrip('\\')] = (master, pins)
    return cells


def read_changes(path, scope, groups, period_ps):
    # Count, for each register of a group, the clock cycles in which its value changed
    identifiers = collections.defaultdict(list)
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                names.append(words[2])
            elif words[0] == '$upscope':
                names.pop()
            elif words[0] == '$var':
                full = '.'.join(names + [words[4]])
                if full.startswith(scope + '.'):
                    key = re.sub(r'\[\d+\]', '[*]', full[len(scope) + 1:])
                    if key in groups:
                        identifiers[words[3]].append(key)
            elif words[0] == '$enddefinitions':
                break
        counts = collections.Counter()
        last = {}
        time = 0
        for line in handle:
            if line[0] == '#':
                time = int(line[1:])
                continue
            identifier = line.split()[1] if line[0] in 'bBrR' else line[1:].strip()
            if identifier in identifiers and time > 0 and last.get(identifier) != time:
                last[identifier] = time
                counts[identifier] += 1
    cycles = time / period_ps
    rates = collections.defaultdict(list)
    for identifier, keys in identifiers.items():
        for key in keys:
            rates[key].append(counts[identifier] / cycles)
    return {key: sum(values) / len(values) for key, values in rates.items()}


def group_name(instance):
    base = instance.split('$')[0]
    base = re.sub(r'\[\d+\]$', '', base)
    return re.sub(r'\[\d+\]', '[*]', base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--power', required=True)
    parser.add_argument('--vcd', help='value changes of the RTL in the same bench run')
    parser.add_argument('--vcd-scope', default='dump_top.u_tb.dut')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print('register_activity: reading the netlist', flush=True)
    cells = read_netlist(args.netlist)
    print('register_activity: reading activity and power', flush=True)
    activity = read_activity(args.activity)
    power = read_power(args.power)

    groups = collections.OrderedDict()
    missing = 0
    for name, (master, pins) in sorted(cells.items()):
        if 'dfrbp' not in master or name.startswith('spare_'):
            continue
        clock = activity.get(name + '.CLK')
        q_rate = activity.get(name + '.Q')
        if clock is None or q_rate is None or name not in power:
            missing += 1
            continue
        if clock[0] > 0.9 * 2 * CORE_HZ:
            clocking = 'core'
        elif abs(clock[0] - 2 * RX_HZ) < 0.05 * 2 * RX_HZ:
            clocking = 'rx'
        else:
            clocking = 'gated'
        cycle_hz = RX_HZ if clocking == 'rx' else CORE_HZ

        key = group_name(name)
        entry = groups.setdefault(key, {'count': 0, 'enable': 0, 'clocking': collections.Counter(), 'power_w': 0.0,
                                        'changes': 0.0})
        entry['count'] += 1
        entry['clocking'][clocking] += 1
        entry['power_w'] += power[name]
        entry['changes'] += q_rate[0] / 2 / cycle_hz
        if '$_DFFE' in name:
            entry['enable'] += 1

    if missing:
        print(f'register_activity: {missing} registers have no activity or power, so the table is incomplete')
        sys.exit(1)

    changes = {}
    if args.vcd:
        print('register_activity: reading the value changes of the RTL', flush=True)
        changes = read_changes(args.vcd, args.vcd_scope, groups, 1e12 / CORE_HZ)
        unseen = [key for key in groups if key not in changes]
        if unseen:
            print(f'register_activity: {len(unseen)} groups are not in the value changes, such as {unseen[0]}')
            sys.exit(1)

    with open(args.out, 'w', newline='') as handle:
        writer = csv.writer(handle, delimiter='\t')
        writer.writerow(['group', 'registers', 'enable_registers', 'clocking', 'power_uw', 'changes_per_cycle',
                         'changed_per_core_cycle'])
        for key, entry in groups.items():
            clocking = '+'.join(f'{name}:{count}' for name, count in sorted(entry['clocking'].items()))
            writer.writerow([key, entry['count'], entry['enable'], clocking, f"{entry['power_w'] * 1e6:.1f}",
                             f"{entry['changes'] / entry['count']:.4f}",
                             f"{changes[key]:.4f}" if key in changes else ''])
    print(f'register_activity: {len(groups)} groups written to {args.out}')


if __name__ == '__main__':
    main()
