#!/usr/bin/env python3
"""Bounds on the ECO's cell and net counts, from the synthesized patch and
the list of top nets that reach partition inputs, for the [[goal]] entries
of the ECO's sign-off configuration."""

import argparse
import json
import sys

sys.path.insert(0, 'eco')
from cone_diff import Netlist, read_lef_pins, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--partition-nets', required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    directions = read_lef_pins(args.lef)
    old = Netlist(read_netlist(args.old), 'irc_top', directions)

    # FUNCTIONAL PATCH
    # New cells: the copied gates and flip-flops, and at most one buffer for
    # each routed net that they read (where every net of a signal is full).
    routed_reads = set()
    for cell in plan['cells']:
        for ref in cell['inputs'].values():
            if 'new_net' not in ref:
                routed_reads.add(json.dumps(ref, sort_keys=True))
    for register in plan['registers']:
        for pin, ref in register['inputs'].items():
            if 'new_net' not in ref and pin not in ('CLK', 'RESET_B'):
                routed_reads.add(json.dumps(ref, sort_keys=True))
    new_logic = len(plan['cells']) + len(plan['registers'])
    buffers = len(routed_reads)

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

    # ANTENNA STEP
    # Diodes go on the patch's own nets and on the top nets that feed
    # several partitions, so only the latter add nets routed again.
    shared_nets = 0
    shared_pins = 0
    with open(args.partition_nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[1].isdigit() and int(words[2]) > 1:
                shared_nets += 1
                shared_pins += int(words[2])
    # Nets of the patch: each new cell's output, each routed net that the
    # new cells read, the clock, reset and two scan nets of each new
    # flip-flop, and each net of a removed cell.
    removed_nets = set()
    for name in exclusive:
        for nets in old.cells[name]['pins'].values():
            removed_nets.update(nets)
    patch_nets = new_cells + len(routed_reads) + 4 * len(plan['registers']) + 2 * len(removed_nets)

    figures = {
        'patch new cells': new_logic,
        'patch buffers at most': buffers,
        'patch removed cells at most': removed_logic,
        'patch nets routed again at most': patch_nets,
        'antenna diodes at most': shared_pins + patch_nets,
        'shared partition nets': shared_nets,
        'shared partition pins': shared_pins,
    }
    for key, value in figures.items():
        print('%-36s %d' % (key, value))

    # GOALS
    # Sign-off counts neither fill cells nor diodes among the cells added
    # and removed, and a net that both steps route is one net.
    print('%-36s %d' % ('cells_added max', new_cells))
    print('%-36s %d' % ('cells_removed max', removed_logic))
    print('%-36s %d' % ('nets_rerouted max', patch_nets + shared_nets))


if __name__ == '__main__':
    main()
