#!/usr/bin/env python3
"""Find the registers whose fan-in changed between two synthesized netlists
of the top and write the gates to copy into the routed database."""

import argparse
import hashlib
import json
import subprocess
import re
import sys

# NETLIST
CELL_RE = re.compile(r'^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\($')
PIN_RE = re.compile(r'\.(\w+)\((.*)\)$')
BIT_RE = re.compile(r'\\?[^\s,{}]+(?:\s*\[\d+\])?')


# Names are kept as the routed database spells them: an escaped identifier
# has its brackets escaped, and a bit of a declared vector has not.
def database_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return text.replace(' ', '')


def net_list(text):
    text = text.strip()
    if text.startswith('{'):
        text = text[1:-1]
    nets = []
    for part in text.split(','):
        part = part.strip()
        if part:
            nets.append(database_name(part))
    return nets


def read_netlist(path):
    modules = {}
    module = None
    cell = None
    pending = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('(*') or not stripped:
                continue
            if stripped.startswith('module '):
                name = stripped.split()[1].split('(')[0]
                module = {'name': name, 'inputs': [], 'outputs': [], 'cells': [], 'text': []}
                modules[name] = module
                continue
            if module is None:
                continue
            module['text'].append(stripped)
            if stripped == 'endmodule':
                module = None
                continue
            if cell is None:
                for kind in ('input', 'output'):
                    if stripped.startswith(kind + ' '):
                        declaration = stripped[len(kind):].rstrip(';').strip()
                        width = 1
                        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration)
                        if match:
                            high, low, declaration = int(match.group(1)), int(match.group(2)), match.group(3)
                            bits = ['%s[%d]' % (declaration.strip().lstrip('\\').strip(), bit)
                                    for bit in range(high, low - 1, -1)]
                        else:
                            bits = [declaration.strip().lstrip('\\').strip()]
                        module[kind + 's'].extend(bits)
                match = CELL_RE.match(line)
                if match and not stripped.startswith(('wire', 'input', 'output', 'module', 'assign')):
                    cell = {'type': match.group(1).lstrip('\\'), 'name': database_name(match.group(2)), 'pins': {}}
                    pending = ''
                continue
            if stripped == ');':
                module['cells'].append(cell)
                cell = None
                continue
            pending += stripped
            if pending.endswith(',') or pending.endswith(')'):
                match = PIN_RE.match(pending.rstrip(','))
                if not match:
                    sys.exit('cone_diff: unparsed pin line in %s: %s' % (cell['name'], pending))
                cell['pins'][match.group(1)] = net_list(match.group(2))
                pending = ''
            if 'assign ' in stripped:
                sys.exit('cone_diff: assign statements are not handled: %s' % stripped)
    return modules


# CELL PINS
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# CELL FUNCTIONS
# Each combinational cell's output as a Python expression over its input
# pins, from the Liberty "function" attribute. Values are bit vectors held
# in integers, one bit per pattern, so NOT is an XOR with all ones.
def read_liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(text):
    if text.strip() in ('0', '1'):
        return 'MASK' if text.strip() == '1' else '0'
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&*|+^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            result = '(MASK ^ %s)' % primary()
        elif token == '(':
            result = expression()
            if take() != ')':
                raise ValueError(text)
        else:
            result = 'v[%r]' % token
        while peek() == "'":
            take()
            result = '(MASK ^ %s)' % result
        return result

    def term():
        result = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('|', '+', '^', ')')):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, primary())
        return result

    def xor_term():
        result = term()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ('|', '+'):
            take()
            result = '(%s | %s)' % (result, xor_term())
        return result

    result = expression()
    if position[0] != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return result


FREE = set()
SMALL_SUPPORT = 10


# Every pattern of the start points, one bit each.
def exhaustive(support):
    patterns = 1 << len(support)
    values = {}
    for index, name in enumerate(support):
        period = 1 << index
        word = 0
        for start in range(period, patterns, 2 * period):
            word |= ((1 << period) - 1) << start
        values[name] = word
    return values, (1 << patterns) - 1


def truth_table(netlist, net, support, functions):
    values, mask = exhaustive(support)
    return netlist.evaluate(net, values, mask, {}, functions)


class Symbol:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Symbol('(and %s %s)' % (self.text, other.text))

    def __or__(self, other):
        return Symbol('(or %s %s)' % (self.text, other.text))

    def __xor__(self, other):
        if self.text == 'true':
            return Symbol('(not %s)' % other.text)
        if other.text == 'true':
            return Symbol('(not %s)' % self.text)
        return Symbol('(xor %s %s)' % (self.text, other.text))


# Inputs that a cell's function treats alike are sorted, so that a gate
# whose inputs synthesis wired in another order keeps its signature.
SYMMETRIC = re.compile(r'sg13g2_(and|or|nand|nor|xor|xnor)\d_')
GROUPED = re.compile(r'sg13g2_[ao]\d+[ao]?i?_')


def canonical_inputs(kind, inputs):
    if SYMMETRIC.match(kind) and not kind.startswith(('sg13g2_nand2b', 'sg13g2_nor2b')):
        return sorted(inputs.values())
    if GROUPED.match(kind):
        groups = {}
        for pin, signature in inputs.items():
            groups.setdefault(pin.rstrip('0123456789'), []).append(signature)
        pairs = sorted(','.join(sorted(group)) for letter, group in groups.items() if len(group) > 1)
        singles = ['%s=%s' % (letter, group[0]) for letter, group in sorted(groups.items()) if len(group) == 1]
        return pairs + singles
    return ['%s=%s' % (pin, inputs[pin]) for pin in sorted(inputs)]


SEQUENTIAL = re.compile(r'sg13g2_(s?df|dl[hl]|s?lgcp|sighold)')
BUFFER = re.compile(r'sg13g2_(buf_\d+|dlygate\w+)$')
TIES = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}


class Netlist:
    def __init__(self, modules, top, directions):
        self.top = modules[top]
        self.blackboxes = {name: module for name, module in modules.items() if name != top}
        self.directions = directions
        self.driver = {}
        self.loads = {}
        self.cells = {}
        for port in self.top['inputs']:
            self.driver[port] = ('port', port)
        for cell in self.top['cells']:
            self.cells[cell['name']] = cell
            for pin, nets in cell['pins'].items():
                for index, net in enumerate(nets):
                    key = self.pin_key(cell, pin, index, len(nets))
                    if self.is_output(cell, key):
                        if net in self.driver:
                            sys.exit('cone_diff: net %s has two drivers' % net)
                        self.driver[net] = ('cell', cell['name'], key)
                    else:
                        self.loads.setdefault(net, []).append((cell['name'], key))
        self.memo = {}

    def pin_key(self, cell, pin, index, width):
        if width == 1 and cell['type'] not in self.blackboxes:
            return pin
        return '%s[%d]' % (pin, width - 1 - index)

    def is_output(self, cell, key):
        if cell['type'] in self.blackboxes:
            return key in self.blackboxes[cell['type']]['outputs'] or key.split('[')[0] in self.blackboxes[cell['type']]['outputs']
        pins = self.directions.get(cell['type'])
        if pins is None:
            sys.exit('cone_diff: no LEF for %s' % cell['type'])
        return pins.get(key.split('[')[0] if key not in pins else key) == 'OUTPUT'

    def is_start(self, cell):
        kind = cell['type']
        return bool(SEQUENTIAL.match(kind)) or not kind.startswith('sg13g2_')

    # A net's signature: the structure of its fan-in up to registers, ports,
    # macros and kept modules. Buffers are transparent.
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            result = 'undriven:' + net
        elif source[0] == 'port':
            result = 'port:' + net
        else:
            cell = self.cells[source[1]]
            if cell['type'] in TIES:
                result = 'const:' + TIES[cell['type']]
            elif self.is_start(cell):
                result = 'start:%s/%s' % (cell['name'], source[2])
            elif BUFFER.match(cell['type']):
                result = self.signature(cell['pins']['A'][0])
            else:
                inputs = {pin: self.signature(nets[0]) for pin, nets in cell['pins'].items()
                          if pin != source[2] and nets}
                parts = [cell['type']] + canonical_inputs(cell['type'], inputs)
                result = hashlib.sha1('|'.join(parts).encode()).hexdigest()
        self.memo[net] = result
        return result

    # A net's value over a set of patterns, start points given in values.
    def evaluate(self, net, values, mask, memo, functions):
        if net in memo:
            return memo[net]
        signature = self.signature(net)
        if signature in values:
            result = values[signature]
        elif signature == 'const:1':
            result = mask
        elif signature == 'const:0':
            result = 0
        else:
            source = self.driver.get(net)
            if source is None or source[0] == 'port':
                raise KeyError(signature)
            cell = self.cells[source[1]]
            inputs = {pin: self.evaluate(nets[0], values, mask, memo, functions)
                      for pin, nets in cell['pins'].items() if pin != source[2] and nets}
            function = functions.get(cell['type'], {}).get(source[2])
            if function is None:
                sys.exit('cone_diff: no function for %s/%s' % (cell['type'], source[2]))
            result = eval(function, {'MASK': mask}, {'v': inputs}) & mask
        memo[net] = result
        return result

    # SMT-LIB definitions of a net's cone, one per net, start points free.
    def smt(self, net, prefix, names, lines, functions):
        if net in names:
            return names[net]
        signature = self.signature(net)
        if signature.startswith(('start:', 'port:', 'undriven:')):
            name = 'v' + hashlib.sha1(signature.encode()).hexdigest()[:16]
            if name not in FREE:
                FREE.add(name)
                lines.append('(declare-const %s Bool)' % name)
            names[net] = name
            return name
        if signature.startswith('const:'):
            names[net] = 'true' if signature == 'const:1' else 'false'
            return names[net]
        source = self.driver[net]
        cell = self.cells[source[1]]
        inputs = {pin: Symbol(self.smt(nets[0], prefix, names, lines, functions))
                  for pin, nets in cell['pins'].items() if pin != source[2] and nets}
        expression = eval(functions[cell['type']][source[2]], {'MASK': Symbol('true')}, {'v': inputs})
        name = '%s%d' % (prefix, len(names))
        lines.append('(define-fun %s () Bool %s)' % (name, expression.text))
        names[net] = name
        return name

    def support(self, net, found, seen):
        if net in seen:
            return
        seen.add(net)
        signature = self.signature(net)
        if signature.startswith(('start:', 'port:', 'undriven:')):
            found.add(signature)
            return
        if signature.startswith('const:'):
            return
        cell = self.cells[self.driver[net][1]]
        for pin, nets in cell['pins'].items():
            if pin != self.driver[net][2] and nets:
                self.support(nets[0], found, seen)

    def support_set(self, net, memo):
        if net in memo:
            return memo[net]
        signature = self.signature(net)
        if signature.startswith(('start:', 'port:', 'undriven:')):
            result = frozenset([signature])
        elif signature.startswith('const:'):
            result = frozenset()
        else:
            cell = self.cells[self.driver[net][1]]
            result = frozenset()
            for pin, nets in cell['pins'].items():
                if pin != self.driver[net][2] and nets:
                    result |= self.support_set(nets[0], memo)
                    if len(result) > SMALL_SUPPORT:
                        break
        memo[net] = result
        return result

    def endpoints(self):
        found = {}
        for cell in self.top['cells']:
            if not self.is_start(cell):
                continue
            for pin, nets in cell['pins'].items():
                for index, net in enumerate(nets):
                    key = self.pin_key(cell, pin, index, len(nets))
                    if not self.is_output(cell, key):
                        found[(cell['name'], key)] = net
        for port in self.top['outputs']:
            found[('port', port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--top', default='irc_top')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--routed-cells', required=True, help='names of the routed database\'s instances')
    parser.add_argument('--prefix', default='eco_patch')
    parser.add_argument('--plan', required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old_modules = read_netlist(args.old)
    new_modules = read_netlist(args.new)

    # KEPT MODULES
    # Only the top's own logic is patched: a kept module that changed stops here.
    for name in sorted(set(old_modules) | set(new_modules)):
        if name == args.top:
            continue
        if old_modules.get(name, {}).get('text') != new_modules.get(name, {}).get('text'):
            sys.exit('cone_diff: kept module %s differs' % name)
    old = Netlist(old_modules, args.top, directions)
    new = Netlist(new_modules, args.top, directions)
    with open(args.routed_cells) as handle:
        routed = set(line.split()[0] for line in handle if line.strip())

    # CHANGED ENDPOINTS
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        sys.exit('cone_diff: endpoints of the old netlist missing from the new: %s' % removed[:10])
    # An input whose fan-in differs in structure is compared by function:
    # exhaustively over up to 16 start points, else over 65,536 random
    # patterns. Sign-off's equivalence check proves the result.
    functions = read_liberty_functions(args.liberty)
    import random
    generator = random.Random(1)
    changed = []
    unproven = []
    restructured = 0
    for key in sorted(new_ends):
        if key in old_ends and new.signature(new_ends[key]) == old.signature(old_ends[key]):
            continue
        if key not in old_ends:
            changed.append(key)
            continue
        support = set()
        new.support(new_ends[key], support, set())
        old.support(old_ends[key], support, set())
        support = sorted(support)
        if len(support) <= 16:
            values, mask = exhaustive(support)
        else:
            patterns = 65536
            mask = (1 << patterns) - 1
            values = {name: generator.getrandbits(patterns) for name in support}
        same = (new.evaluate(new_ends[key], values, mask, {}, functions)
                == old.evaluate(old_ends[key], values, mask, {}, functions))
        if same:
            unproven.append(key)
        else:
            changed.append(key)

    # Inputs that the patterns did not tell apart are proved with Z3: a
    # function that differs only on rare patterns, such as one address,
    # is common in a register read path.
    lines = ['(set-logic QF_UF)']
    old_names = {}
    new_names = {}
    outcomes = []
    for key in unproven:
        left = old.smt(old_ends[key], 'o', old_names, lines, functions)
        right = new.smt(new_ends[key], 'n', new_names, lines, functions)
        lines.append('(push 1)')
        lines.append('(assert (not (= %s %s)))' % (left, right))
        lines.append('(check-sat)')
        lines.append('(pop 1)')
    if unproven:
        result = subprocess.run(['z3', '-in', '-smt2'], input='\n'.join(lines) + '\n',
                                capture_output=True, text=True, timeout=600)
        outcomes = result.stdout.split()
        if len(outcomes) != len(unproven) or any(word not in ('sat', 'unsat') for word in outcomes):
            sys.exit('cone_diff: z3 gave %d answers for %d inputs: %s %s'
                     % (len(outcomes), len(unproven), result.stdout[:500], result.stderr[:500]))
    for key, outcome in zip(unproven, outcomes):
        if outcome == 'unsat':
            restructured += 1
        else:
            changed.append(key)
    changed.sort()
    new_registers = sorted(set(name for name, _ in changed if name != 'port' and name not in old.cells))
    for name in new_registers:
        if not SEQUENTIAL.match(new.cells[name]['type']):
            sys.exit('cone_diff: new start point %s (%s) is not a register' % (name, new.cells[name]['type']))
    for name, pin in changed:
        if name == 'port':
            sys.exit('cone_diff: output port %s changed' % pin)
        if name in old.cells and not SEQUENTIAL.match(old.cells[name]['type']):
            sys.exit('cone_diff: input %s of %s changed' % (pin, name))

    # REUSE
    # A new net whose signature an old net has is taken from the routed
    # database at that net's driver, if the driver is still there.
    existing = {}
    for net, source in old.driver.items():
        signature = old.signature(net)
        if signature in existing:
            continue
        if source[0] == 'port':
            existing[signature] = {'port': net}
            continue
        cell = old.cells[source[1]]
        if cell['type'] in old.blackboxes:
            # A kept module is flattened in the routed database, where its
            # output net keeps the top's name.
            existing[signature] = {'net': net}
        elif source[1] in routed and cell['type'] not in TIES:
            existing[signature] = {'iterm': [source[1], source[2]]}

    # A new net with a small support whose function an old net has, in
    # whatever structure, is taken from that old net too.
    old_supports = {}
    by_function = {}
    for net, source in old.driver.items():
        if source[0] == 'port' or old.signature(net) not in existing:
            continue
        support = old.support_set(net, old_supports)
        if 0 < len(support) <= SMALL_SUPPORT:
            key = (tuple(sorted(support)), truth_table(old, net, sorted(support), functions))
            by_function.setdefault(key, existing[old.signature(net)])
    new_supports = {}
    reused_by_function = []

    # CONE COPY
    cells = []
    copied = {}

    def reference(net):
        signature = new.signature(net)
        if signature in existing:
            return existing[signature]
        support = new.support_set(net, new_supports)
        if 0 < len(support) <= SMALL_SUPPORT:
            key = (tuple(sorted(support)), truth_table(new, net, sorted(support), functions))
            if key in by_function:
                reused_by_function.append(net)
                return by_function[key]
        if net in copied:
            return copied[net]
        source = new.driver.get(net)
        if source is None or source[0] == 'port':
            sys.exit('cone_diff: no source for %s' % net)
        cell = new.cells[source[1]]
        if new.is_start(cell):
            if source[1] not in new_registers:
                sys.exit('cone_diff: start point %s/%s not found in the routed database' % source[1:])
            copied[net] = {'iterm': [source[1], source[2]]}
            return copied[net]
        if BUFFER.match(cell['type']):
            copied[net] = reference(cell['pins']['A'][0])
            return copied[net]
        name = '%s_%d' % (args.prefix, len(cells))
        entry = {'name': name, 'master': cell['type'], 'inputs': {}, 'output': None, 'from': cell['name']}
        cells.append(entry)
        output_net = '%s_net_%d' % (args.prefix, len(cells) - 1)
        entry['output'] = [source[2], output_net]
        copied[net] = {'new_net': output_net}
        for pin in sorted(cell['pins']):
            if pin != source[2]:
                entry['inputs'][pin] = reference(cell['pins'][pin][0])
        return copied[net]

    registers = []
    for name in new_registers:
        cell = new.cells[name]
        entry = {'name': name, 'master': cell['type'], 'output_nets': {}, 'inputs': {}, 'alike': {}}
        for pin, nets in cell['pins'].items():
            if new.is_output(cell, pin):
                entry['output_nets'][pin] = nets[0]
        registers.append(entry)
    for entry in registers:
        cell = new.cells[entry['name']]
        for pin, nets in cell['pins'].items():
            if new.is_output(cell, pin):
                continue
            entry['inputs'][pin] = reference(nets[0])
            # Old registers whose same pin has the same signature, so that
            # a clock or reset can be taken from a neighbour's net.
            signature = new.signature(nets[0])
            entry['alike'][pin] = sorted(name for (name, key), net in old_ends.items()
                                         if key == pin and name in routed and old.signature(net) == signature)
    endpoints = []
    for name, pin in changed:
        if name in new_registers:
            continue
        endpoints.append({'cell': name, 'pin': pin, 'net': reference(new_ends[(name, pin)])})

    plan = {'registers': registers, 'cells': cells, 'endpoints': endpoints,
            'changed': ['%s/%s' % key for key in changed]}
    with open(args.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    print('endpoints restructured with the same function: %d' % restructured)
    print('endpoints changed: %d' % len(changed))
    for key in changed:
        print('  %s/%s' % key)
    print('new registers: %d' % len(registers))
    print('nets taken from old nets of the same function: %d' % len(reused_by_function))
    print('gates to copy: %d' % len(cells))


if __name__ == '__main__':
    main()
