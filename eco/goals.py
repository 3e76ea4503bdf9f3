#!/usr/bin/env python3
"""Bounds on the ECO's cell and net counts, from the synthesized patch, the
ECO base's routed netlist and the list of top nets that reach partition
inputs, for the [[goal]] entries of the ECO's sign-off configuration."""

import argparse
import json
import re
import sys

sys.path.insert(0, 'eco')
from cone_diff import BUFFER, Netlist, database_name, net_list, read_lef_pins, read_netlist  # noqa: E402

STATEMENT_RE = re.compile(r'(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', re.S)
PIN_RE = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)
REPEATER_RE = re.compile(r'sg13g2_buf_\d+$')


# ROUTED NETLIST
# The ECO base's routed netlist as written by OpenROAD, one statement a
# cell: each cell's pins, and the buffers and hold cells by input and output
# net, each marked whether the patch step takes it for a repeater.
def read_routed(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    repeater_inputs = {}
    repeater_outputs = {}
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('module', 'wire', 'input', 'output', 'assign', 'endmodule'):
            continue
        match = STATEMENT_RE.match(statement)
        if not match:
            continue
        kind, name = match.group(1), database_name(match.group(2))
        pins = {pin: net_list(nets) for pin, nets in PIN_RE.findall(match.group(3))}
        if not pins and match.group(3).strip():
            sys.exit('goals: unparsed cell in %s: %s' % (path, statement[:80]))
        cells[name] = pins
        if BUFFER.match(kind) and 'X' in pins:
            repeater = bool(REPEATER_RE.match(kind))
            repeater_inputs.setdefault(pins['A'][0], []).append((pins['X'][0], repeater))
            repeater_outputs[pins['X'][0]] = (pins['A'][0], repeater)
    return cells, repeater_inputs, repeater_outputs


# The routed nets at and below a net through repeaters, or through hold
# cells as well, and every routed net of its signal, as the patch step finds
# the net that a new load joins.
def nets_below(routed, net, delays=False):
    found = [net]
    for member in found:
        for output, repeater in routed[1].get(member, []):
            if (repeater or delays) and output not in found:
                found.append(output)
    return found


def signal_nets(routed, net):
    for _ in range(32):
        if net not in routed[2] or not routed[2][net][1]:
            break
        net = routed[2][net][0]
    return nets_below(routed, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--partition-nets', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--measured', nargs='*', default=[], metavar='FIGURE=COUNT')
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    directions = read_lef_pins(args.lef)
    old = Netlist(read_netlist(args.old), 'irc_top', directions)
    routed = read_routed(args.routed)
    routed_cells = routed[0]
    routed_nets = {net for pins in routed_cells.values() for nets in pins.values() for net in nets}

    # FUNCTIONAL PATCH
    # New cells: the copied gates and flip-flops, and at most one buffer for
    # each routed net that they read (where every net of a signal is full,
    # which takes more than seven new loads on one signal to happen twice).
    # A new flip-flop's output is a new net, not a routed one.
    new_registers = {register['name'] for register in plan['registers']}
    readers = {}
    for cell in plan['cells']:
        for ref in cell['inputs'].values():
            if 'new_net' not in ref:
                readers.setdefault(json.dumps(ref, sort_keys=True), []).append(cell['name'])
    for register in plan['registers']:
        for pin, ref in register['inputs'].items():
            if 'new_net' not in ref and pin not in ('CLK', 'RESET_B'):
                readers.setdefault(json.dumps(ref, sort_keys=True), []).append(register['name'])
    routed_reads = {}
    for key, names in readers.items():
        ref = json.loads(key)
        if 'iterm' in ref and ref['iterm'][0] in new_registers:
            continue
        routed_reads[key] = len(names)
    new_logic = len(plan['cells']) + len(plan['registers'])
    buffers = sum((count + 6) // 7 for count in routed_reads.values())

    # Removed: the old netlist's gates that only the changed inputs read,
    # and one repair buffer or hold cell on each of their nets.
    changed = [(endpoint['cell'], endpoint['pin']) for endpoint in plan['endpoints']]
    ends = old.endpoints()
    cone = set()
    waiting = [ends[key] for key in changed]
    while waiting:
        net = waiting.pop()
        source = old.driver.get(net)
        if source is None or source[0] == 'port':
            continue
        cell = old.cells[source[1]]
        if old.is_start(cell) or cell['name'] in cone:
            continue
        cone.add(cell['name'])
        waiting.extend(nets[0] for pin, nets in cell['pins'].items() if pin != source[2] and nets)
    ending = set(changed)
    exclusive = set(cone)
    shrinking = True
    while shrinking:
        shrinking = False
        for name in sorted(exclusive):
            cell = old.cells[name]
            for pin, nets in cell['pins'].items():
                if not nets or not old.is_output(cell, pin):
                    continue
                for load, key in old.loads.get(nets[0], []):
                    if load not in exclusive and (load, key) not in ending:
                        exclusive.discard(name)
                        shrinking = True
                        break
                if name not in exclusive:
                    break
    removed_logic = 2 * len(exclusive)
    new_cells = new_logic + buffers

    # NETS ROUTED AGAIN
    # Nets are counted by their routed names wherever the routed netlist
    # gives them, so that a net reached by several steps counts once. The
    # antenna step puts diodes on the patch's own nets and on the top nets
    # that feed several partitions, so only the latter add nets.
    shared = set()
    shared_pins = 0
    with open(args.partition_nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[1].isdigit() and int(words[2]) > 1:
                shared.add(words[0])
                shared_pins += int(words[2])
    named = set(shared)

    # A removed gate found in the routed netlist gives its own nets, and
    # every net below its outputs through repeaters and hold cells, which
    # die with it. One that is not found gives each of its nets twice, for
    # a repair buffer on each.
    unnamed = 0
    missing = 0
    for name in sorted(exclusive):
        pins = routed_cells.get(name)
        if pins is None:
            missing += 1
            unnamed += 2 * len({net for nets in old.cells[name]['pins'].values() for net in nets})
            continue
        for pin, nets in pins.items():
            for net in nets:
                if old.is_output(old.cells[name], pin):
                    named.update(nets_below(routed, net, delays=True))
                else:
                    named.add(net)

    # A routed read joins one net of its signal for each new load. Where
    # every net of the signal is counted already it adds none.
    readable = {}
    for key, count in routed_reads.items():
        ref = json.loads(key)
        if 'iterm' in ref:
            cell, pin = ref['iterm']
            net = routed_cells.get(cell, {}).get(pin, [None])[0]
        else:
            net = ref.get('net', ref.get('port'))
        if net not in routed_nets:
            unnamed += count
            continue
        nets = signal_nets(routed, net)
        if len(nets) == 1:
            named.add(nets[0])
        else:
            readable[key] = (nets, count)
    for nets, count in readable.values():
        unnamed += min(count, len(set(nets) - named))

    # Each new cell's output, and the clock, reset and two scan nets of
    # each new flip-flop.
    unnamed += new_cells + 4 * len(plan['registers'])
    rerouted = len(named) + unnamed

    figures = {
        'patch new cells': new_logic,
        'patch buffers at most': buffers,
        'patch removed cells at most': removed_logic,
        'routed nets read': len(routed_reads),
        'shared partition nets': len(shared),
        'shared partition pins': shared_pins,
        'removed gates not in the routed netlist': missing,
        'nets routed again by name': len(named),
        'nets routed again unnamed': unnamed,
    }
    for key, value in figures.items():
        print('%-40s %d' % (key, value))

    # GOALS
    # Sign-off counts neither fill cells nor diodes among the cells added
    # and removed.
    goals = {'cells_added': new_cells, 'cells_removed': removed_logic, 'nets_rerouted': rerouted}
    for figure, bound in goals.items():
        print('%-40s %d' % (figure + ' max', bound))

    # BOUNDS AGAINST A SIGN-OFF
    # Each figure that an earlier ECO's sign-off measured must lie within its
    # bound.
    failures = 0
    for item in args.measured:
        figure, _, count = item.partition('=')
        if figure not in goals or not count.isdigit():
            sys.exit('goals: unknown measured figure %s' % item)
        if goals[figure] < int(count):
            print('FAIL %s: bound %d under the measured %s' % (figure, goals[figure], count))
            failures += 1
        else:
            print('PASS %s: bound %d, measured %s' % (figure, goals[figure], count))
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
