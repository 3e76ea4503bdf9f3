#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)$")

results = []


def report(item, passed, message):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {message}", flush=True)


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# TARGETS
def read_targets(path, level):
    shared = defaultdict(list)
    own = defaultdict(list)
    roles = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3:
            raise Unreadable(f"{path}:{number}: too few fields")
        scope, key, values = words[0], words[1], words[2:]
        if scope == "*" and key == "cell":
            if len(values) != 2:
                raise Unreadable(f"{path}:{number}: cell takes a role and a master")
            roles[values[0]] = values[1]
        elif scope == "*":
            shared[key].append(values)
        elif scope == level:
            own[key].append(values)
    if not roles:
        raise Unreadable(f"{path}: no group cells")
    if not own:
        raise Unreadable(f"{path}: no targets for level {level}")
    return shared, own, roles


def single(table, key, count=1):
    if key not in table:
        raise Unreadable(f"targets: no {key}")
    values = table[key][0]
    if len(values) < count:
        raise Unreadable(f"targets: {key} needs {count} values")
    return values


# LEF
def read_lef(path):
    masters = {}
    master = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters[words[1]] = {"class": "", "size": None, "pins": {}}
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE" and pin is None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = master["pins"][words[1]] = {"direction": "", "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[1] in masters:
                master = None
    if not masters:
        raise Unreadable(f"{path}: no MACRO")
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"{path}: {name} has no SIZE")
    return masters


# DEF
def def_sections(path):
    sections = {}
    header = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    current = words[0]
                    sections[current] = {"declared": int(words[1]), "lines": []}
                elif words[0] in ("DESIGN", "UNITS"):
                    header[words[0]] = words
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current]["lines"].append(line)
    return header, sections


def statements(lines, heads_only):
    """Statements of a section; with heads_only the text after the first '+' is dropped."""
    text = []
    properties = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and not text:
            properties = False
        elif not text:
            yield None, stripped
            continue
        if not properties:
            head = stripped
            if heads_only:
                cut = re.search(r"(^|\s)\+(\s|$)", stripped)
                if cut:
                    head = stripped[:cut.start()]
                    properties = True
            text.append(head)
        if stripped.endswith(";"):
            joined = " ".join(text).strip()
            if joined.endswith(";"):
                joined = joined[:-1]
            yield joined.split(), stripped
            text = []
    if text:
        yield None, "unterminated: " + " ".join(text)[:80]


def read_def(path, problems):
    header, sections = def_sections(path)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Unreadable(f"{path}: no {section} section")
    if "UNITS" not in header:
        raise Unreadable(f"{path}: no UNITS")
    unit = float(header["UNITS"][3])
    design = header.get("DESIGN", ["", "?"])[1]

    components = {}
    for words, line in statements(sections["COMPONENTS"]["lines"], False):
        match = None
        if words is not None:
            match = re.fullmatch(r"- (\S+) (\S+)(.*)", " ".join(words))
        if match is None:
            problems.append(f"COMPONENTS: {line[:80]}")
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif "UNPLACED" in rest or "+" not in rest:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        else:
            problems.append(f"COMPONENTS: {line[:80]}")
            continue
        components[name] = {"master": master, "status": status, "x": x / unit, "y": y / unit,
                            "orient": orient}
    if len(components) != sections["COMPONENTS"]["declared"]:
        problems.append(f"COMPONENTS declares {sections['COMPONENTS']['declared']}, "
                        f"{len(components)} read")

    ports = {}
    for words, line in statements(sections["PINS"]["lines"], False):
        text = " ".join(words) if words else ""
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if match is None or direction is None:
            problems.append(f"PINS: {line[:80]}")
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        ports[unescape(match.group(1))] = {"net": unescape(match.group(2)), "direction": direction.group(1),
                                           "place": (int(place.group(1)) / unit, int(place.group(2)) / unit)
                                           if place else None}
    if len(ports) != sections["PINS"]["declared"]:
        problems.append(f"PINS declares {sections['PINS']['declared']}, {len(ports)} read")

    nets = {}
    for words, line in statements(sections["NETS"]["lines"], True):
        if not words or words[0] != "-" or len(words) < 2:
            problems.append(f"NETS: {line[:80]}")
            continue
        name = unescape(words[1])
        pins = []
        rest = words[2:]
        good = True
        while rest:
            if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
                good = False
                break
            pins.append((unescape(rest[1]), unescape(rest[2])))
            rest = rest[4:]
        if not good:
            problems.append(f"NETS: {line[:80]}")
            continue
        nets[name] = pins
    if len(nets) != sections["NETS"]["declared"]:
        problems.append(f"NETS declares {sections['NETS']['declared']}, {len(nets)} read")
    return design, components, ports, nets


# VERILOG
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|\S", re.S)


def verilog_tokens(text):
    return [t for t in VERILOG_TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]


def parse_expression(tokens, i):
    """One connection: a net name, a constant, a concatenation or nothing."""
    token = tokens[i]
    if token == ")":
        return None, i
    if token == "{":
        parts = []
        i += 1
        while True:
            part, i = parse_expression(tokens, i)
            parts.append(part)
            if tokens[i] == ",":
                i += 1
            elif tokens[i] == "}":
                return parts, i + 1
            else:
                raise ValueError(f"'{tokens[i]}' in a concatenation")
    if re.match(r"\d", token):
        return token, i + 1
    if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
        name = token.lstrip("\\")
        i += 1
        if tokens[i] == "[":
            if tokens[i + 2] != "]":
                raise ValueError(f"part select of {name}")
            name += f"[{tokens[i + 1]}]"
            i += 3
        return name, i
    raise ValueError(f"'{token}' in a connection")


def read_verilog(path, module, problems):
    tokens = verilog_tokens(Path(path).read_text())
    instances = {}
    aliases = []
    i = 0
    found = False
    while i < len(tokens):
        if tokens[i] != "module":
            i += 1
            continue
        name = tokens[i + 1].lstrip("\\")
        end = tokens.index("endmodule", i)
        if name != module:
            i = end + 1
            continue
        found = True
        i = tokens.index(";", i) + 1
        while i < end:
            start = i
            close = tokens.index(";", i)
            head = tokens[i]
            try:
                if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    pass
                elif head == "assign":
                    left, j = parse_expression(tokens, i + 1)
                    if tokens[j] != "=":
                        raise ValueError("assign without '='")
                    right, j = parse_expression(tokens, j + 1)
                    aliases.append((left, right))
                else:
                    master = head.lstrip("\\")
                    instance = tokens[i + 1].lstrip("\\")
                    j = i + 2
                    if tokens[j] != "(":
                        raise ValueError("instance without a pin list")
                    j += 1
                    pins = {}
                    while tokens[j] != ")":
                        if tokens[j] != "." or tokens[j + 2] != "(":
                            raise ValueError(f"'{tokens[j]}' in a pin list")
                        pin = tokens[j + 1].lstrip("\\")
                        value, j = parse_expression(tokens, j + 3)
                        if tokens[j] != ")":
                            raise ValueError(f"pin {pin} not closed")
                        pins[pin] = value
                        j += 1
                        if tokens[j] == ",":
                            j += 1
                    close = j + 1
                    if tokens[close] != ";":
                        raise ValueError("instance not ended by ';'")
                    instances[instance] = {"master": master, "pins": pins}
            except (ValueError, IndexError) as error:
                problems.append(f"{' '.join(tokens[start:start + 4])[:80]}: {error}")
            i = close + 1
        break
    if not found:
        raise Unreadable(f"{path}: no module {module}")
    return instances, aliases


# CONNECTIVITY
class Design:
    def __init__(self, components, ports, nets, masters, kinds):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.kinds = kinds
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = ports.get(pin, {}).get("direction", "")
                    entry = ("port", pin)
                    (self.drivers if direction == "INPUT" else self.loads)[net].append(entry)
                    continue
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                entry = (instance, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append(entry)
                elif direction in ("INPUT", "BLOCK"):
                    self.loads[net].append(entry)

    def master(self, instance):
        return self.components[instance]["master"]

    def kind(self, instance):
        return self.kinds(self.master(instance))

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance))
        if master is None:
            return "BLOCK"
        return master["pins"].get(pin, {}).get("direction", "")

    def signal_pins(self, instance, direction):
        master = self.masters[self.master(instance)]
        return [p for p, a in master["pins"].items() if a["direction"] == direction and a["use"] == "SIGNAL"]

    def centre(self, instance):
        component = self.components[instance]
        master = self.masters.get(component["master"])
        width, height = master["size"] if master else (0.0, 0.0)
        return component["x"] + width / 2, component["y"] + height / 2

    def box(self, instance):
        x, y = self.centre(instance)
        component = self.components[instance]
        return component["x"], component["y"], 2 * x - component["x"], 2 * y - component["y"]

    def through(self, instance):
        """Input and output pin of a buffer or an inverter, with its inversion."""
        kind = self.kind(instance)
        if kind not in ("buffer", "inverter"):
            return None
        inputs = self.signal_pins(instance, "INPUT")
        outputs = self.signal_pins(instance, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], int(kind == "inverter")

    def trace_back(self, net, gates=False):
        """Source of a net through buffers and inverters (and clock gates if asked)."""
        inversions = 0
        cells = []
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return {"net": net, "driver": None, "count": len(drivers), "inversions": inversions, "cells": cells}
            instance, pin = drivers[0]
            if instance == "port":
                return {"net": net, "driver": ("port", pin), "inversions": inversions, "cells": cells}
            step = self.through(instance)
            if step is None and gates and self.kind(instance) == "clock_gate":
                clock_pins = [p for p in self.signal_pins(instance, "INPUT") if p == "CLK"]
                step = (clock_pins[0], pin, 0) if clock_pins else None
            if step is None:
                return {"net": net, "driver": (instance, pin), "inversions": inversions, "cells": cells}
            cells.append(instance)
            inversions += step[2]
            net = self.pin_net.get((instance, step[0]))
            if net is None:
                return {"net": None, "driver": (instance, step[0]), "inversions": inversions, "cells": cells}
        return {"net": net, "driver": None, "count": -1, "inversions": inversions, "cells": cells}

    def ends(self, net):
        """Loads of a net through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                step = None if instance == "port" else self.through(instance)
                if step is not None and step[0] == pin:
                    after = self.pin_net.get((instance, step[1]))
                    if after is not None:
                        stack.append(after)
                    continue
                found.append((instance, pin))
        return found


def source_name(trace):
    driver = trace["driver"]
    if driver is None:
        return f"{trace['net']} ({trace.get('count', 0)} drivers)"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{trace['net']} from {driver[0]}/{driver[1]}"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Spare groups of one level against its targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--groups", required=True)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except Unreadable as error:
        report("inputs", False, str(error))
    except Exception as error:
        report("inputs", False, f"the check stopped on {type(error).__name__}: {error}")
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


def check(arguments):
    for path in (arguments.def_file, arguments.netlist, arguments.lef, arguments.targets):
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
    shared, own, roles = read_targets(arguments.targets, arguments.level)
    masters = read_lef(arguments.lef)

    # CELL KINDS
    patterns = [(values[0], values[1:]) for values in shared["kind"]]

    kinds = {}

    def kind_of(master):
        if master not in kinds:
            kinds[master] = next((kind for kind, names in patterns
                                  if any(fnmatch.fnmatchcase(master, n) for n in names)), "logic")
        return kinds[master]

    # INPUTS
    problems = []
    design_name, components, ports, nets = read_def(arguments.def_file, problems)
    if design_name != arguments.level:
        problems.append(f"DEF is of design {design_name}, not {arguments.level}")
    unknown = sorted({c["master"] for c in components.values()
                      if c["master"] not in masters and kind_of(c["master"]) != "block"})
    if unknown:
        problems.append(f"masters in neither the LEF nor the block list: {' '.join(unknown[:5])}")
    report("def", not problems, f"{len(components)} components, {len(ports)} pins, {len(nets)} nets read"
           if not problems else f"{len(problems)} problems, first: {problems[0]}")
    def_problems = problems

    problems = []
    instances, aliases = read_verilog(arguments.netlist, arguments.level, problems)
    report("netlist", not problems, f"{len(instances)} instances read"
           if not problems else f"{len(problems)} statements not read, first: {problems[0]}")
    if def_problems or problems:
        raise Unreadable("the DEF or the netlist was not read in full, so no item is judged")

    design = Design(components, ports, nets, masters, kind_of)
    limit = float(single(own, "distance")[0])
    spread_limit = float(single(shared, "group_spread")[0])
    tie_loads = int(single(shared, "tie_loads")[0])
    neighbours = int(single(shared, "reset_neighbours")[0])

    # GROUPS
    groups = defaultdict(dict)
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            strays.append(name)
            continue
        groups[match.group(1)][match.group(2)] = name
    low, high = (int(v) for v in single(own, "groups", 2))
    report("count", low <= len(groups) <= high and len(groups) > 0,
           f"{len(groups)} groups, {sum(len(g) for g in groups.values())} spare and tie cells "
           f"(target {low} to {high})" if groups else "no spare cells")
    if not groups:
        return
    numbers = sorted(int(g[1:]) for g in groups)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    width = max(len(g) for g in groups) - 1
    report("names", not missing and not strays,
           f"groups g{0:0{width}d} to g{numbers[-1]:0{width}d}" if not missing and not strays else
           " ".join([f"group g{m:0{width}d} missing from g{0:0{width}d}..g{numbers[-1]:0{width}d}"
                     for m in missing] + [f"{s} names no group and role" for s in strays]))

    # FUNCTIONAL FLOPS
    domain_targets = {values[0]: values for values in own.get("domain", [])}
    beside = {values[0]: (float(values[1]), values[2:]) for values in own.get("port", [])}
    clock_ports = set(domain_targets)
    domain_cache = {}

    def domain_of(instance):
        net = design.pin_net.get((instance, "CLK"))
        if net is None:
            return None, None
        if net not in domain_cache:
            domain_cache[net] = design.trace_back(net, gates=True)
        trace = domain_cache[net]
        driver = trace["driver"]
        if driver is not None and driver[0] == "port" and driver[1] in clock_ports:
            return driver[1], trace
        return None, trace

    flops = [name for name, c in components.items()
             if kind_of(c["master"]) == "flop" and not name.startswith("spare_")]
    flop_domain = {name: domain_of(name)[0] for name in flops}
    leaf_flops = Counter(design.pin_net.get((name, "CLK")) for name in flops)

    reset_cache = {}

    def reset_of(instance):
        net = design.pin_net.get((instance, "RESET_B"))
        if net is None:
            return None
        if net not in reset_cache:
            reset_cache[net] = design.trace_back(net)
        return reset_cache[net]

    allowed = defaultdict(lambda: {"port": set(), "net": set(), "driver": []})
    for values in own.get("reset", []):
        domain, how, names = values[0], values[1], values[2:]
        if how == "driver":
            allowed[domain]["driver"].extend(names)
        else:
            allowed[domain][how].update(names)

    def reset_verdict(domain, trace):
        """None for an allowed source, else the reason."""
        driver = trace["driver"]
        if driver is None:
            return f"no single driver on {trace['net']}"
        if trace["inversions"] % 2:
            return "inverted on its way"
        if driver[0] == "port":
            return None if driver[1] in allowed[domain]["port"] else f"port {driver[1]} is not allowed"
        kind = kind_of(design.master(driver[0]))
        if kind in ("flop", "latch"):
            return f"{driver[0]} is a register's own output"
        if kind == "tie":
            return f"{driver[0]} holds it"
        if trace["net"] in allowed[domain]["net"]:
            return None
        if any(driver[0].startswith(p) for p in allowed[domain]["driver"]):
            return None
        return f"{source_name(trace)} is no released reset of {domain}"

    qualified = defaultdict(list)
    for name in flops:
        trace = reset_of(name)
        domain = flop_domain[name]
        if trace is None or domain is None or reset_verdict(domain, trace) is not None:
            continue
        qualified[domain].append((design.centre(name), trace["net"], name))

    # SCAN CHAINS
    scan_enable = single(own, "scan_enable")[0]
    scan_in_port, scan_out_port = single(own, "scan_ports", 2)
    partitions = {values[0]: (values[1], values[2]) for values in own.get("partition", [])}
    chain_of = {}
    chain_fault = {}

    def chain_step(net):
        ends = []
        for instance, pin in design.ends(net):
            if instance == "port":
                if re.fullmatch(re.escape(scan_out_port) + r"(\[\d+\])?", pin):
                    ends.append(("out", pin))
            elif kind_of(design.master(instance)) == "flop" and pin == "SCD":
                ends.append(("flop", instance))
            elif design.master(instance) in partitions and pin.startswith(partitions[design.master(instance)][0]):
                ends.append(("partition", instance, pin))
        return ends

    for port in sorted(ports):
        if ports[port]["direction"] != "INPUT" or not re.fullmatch(re.escape(scan_in_port) + r"(\[\d+\])?", port):
            continue
        net = ports[port]["net"]
        order = []
        visited = set()
        fault = None
        while fault is None:
            ends = chain_step(net)
            if len(ends) != 1:
                fault = (f"{len(ends)} scan loads on {net} after "
                         f"{order[-1] if order else 'port ' + port}")
                break
            end = ends[0]
            if end[0] == "out":
                order.append(f"port {end[1]}")
                break
            if end[0] == "partition":
                instance, pin = end[1], end[2]
                inward, outward = partitions[design.master(instance)]
                out_pin = outward + pin[len(inward):]
                order.append(f"{instance}/{pin}")
                net = design.pin_net.get((instance, out_pin))
                if net is None:
                    fault = f"{instance}/{out_pin} is open"
                continue
            instance = end[1]
            if instance in chain_of or instance in visited:
                fault = f"{instance} reached twice"
                break
            order.append(instance)
            visited.add(instance)
            net = design.pin_net.get((instance, "Q"))
            if net is None:
                fault = f"{instance}/Q is open"
        for position, instance in enumerate(order):
            if instance in components:
                chain_of[instance] = (port, position, order)
        if fault:
            chain_fault[port] = fault

    # NETLIST ALIASES
    canonical = {}

    def root(name):
        while name in canonical:
            name = canonical[name]
        return name

    for left, right in aliases:
        if isinstance(left, str) and isinstance(right, str) and root(left) != root(right):
            canonical[root(left)] = root(right)

    # EACH GROUP
    mix = Counter(roles.values())
    outputs_open_kinds = ("logic", "buffer", "inverter")
    centres = {}
    domains = {}
    listing = []
    for group in sorted(groups, key=lambda g: int(g[1:])):
        cells = groups[group]

        # Cells
        wrong = [f"{role} missing" for role in roles if role not in cells]
        wrong += [f"{cells[role]} is {design.master(cells[role])}, not {roles[role]}"
                  for role in roles if role in cells and design.master(cells[role]) != roles[role]]
        wrong += [f"{cells[role]} has no role" for role in cells if role not in roles]
        report(f"{group}/cells", not wrong, f"{len(cells)} cells, "
               + ", ".join(f"{count} {master}" for master, count in sorted(mix.items()))
               if not wrong else "; ".join(wrong))
        present = {role: name for role, name in cells.items() if role in roles}

        # Place
        unplaced = [name for name in present.values() if components[name]["status"] == "UNPLACED"]
        boxes = [design.box(name) for name in present.values()]
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        spread, far = max((abs(design.centre(n)[0] - centre[0]) + abs(design.centre(n)[1] - centre[1]), n)
                          for n in present.values())
        if not unplaced:
            centres[group] = centre
        report(f"{group}/place", not unplaced and spread <= spread_limit,
               f"centre {centre[0]:.2f} {centre[1]:.2f}, {far} {spread:.1f} um from it (limit {spread_limit:g})"
               if not unplaced else f"unplaced: {' '.join(unplaced)}")

        # Ties
        ties = {name for role, name in present.items() if kind_of(design.master(name)) == "tie"}
        wrong = []
        tied = 0
        for role, name in present.items():
            kind = kind_of(design.master(name))
            if kind in ("tie", "diode"):
                continue
            pins = ["D"] if kind == "flop" else design.signal_pins(name, "INPUT")
            for pin in pins:
                net = design.pin_net.get((name, pin))
                drivers = design.drivers.get(net, []) if net else []
                if net is None:
                    wrong.append(f"{name}/{pin} floats")
                elif len(drivers) != 1 or drivers[0][0] not in ties:
                    wrong.append(f"{name}/{pin} on {net}, driven by "
                                 + (" ".join("/".join(d) for d in drivers) or "no cell or port"))
                else:
                    tied += 1
        diodes = 0
        for name in sorted(ties):
            pins = design.signal_pins(name, "OUTPUT")
            net = design.pin_net.get((name, pins[0])) if pins else None
            loads = design.loads.get(net, []) if net else []

            # An antenna repair may put a diode of its own on a tie net, which
            # changes nothing that a later change relies on.
            repair = [load for load in loads if load[0] != "port" and not load[0].startswith("spare_")
                      and kind_of(design.master(load[0])) == "diode"]
            diodes += len(repair)
            loads = [load for load in loads if load not in repair]
            if len(loads) > tie_loads:
                wrong.append(f"{name} drives {len(loads)} pins (at most {tie_loads})")
            for instance, pin in loads:
                own_group = instance != "port" and instance in present.values() and instance not in ties
                if not own_group or (kind_of(design.master(instance)) == "flop" and pin != "D"):
                    wrong.append(f"{name} drives {instance}/{pin} outside its group's tied inputs")
        report(f"{group}/ties", not wrong, f"{tied} inputs on {len(ties)} tie cells of the group"
               + (f", {diodes} antenna diodes on them" if diodes else "") if not wrong else "; ".join(wrong[:4]))

        # Open outputs
        wrong = []
        opened = 0
        for role, name in present.items():
            kind = kind_of(design.master(name))
            if kind in outputs_open_kinds:
                pins = design.signal_pins(name, "OUTPUT")
            elif kind == "diode":
                pins = design.signal_pins(name, "INPUT") + design.signal_pins(name, "INOUT")
            else:
                continue
            for pin in pins:
                net = design.pin_net.get((name, pin))
                others = [p for p in nets.get(net, []) if p != (name, pin)] if net else []
                if others:
                    wrong.append(f"{name}/{pin} on {net} with " + " ".join("/".join(p) for p in others[:3]))
                else:
                    opened += 1
        report(f"{group}/outputs", not wrong, f"{opened} pins open" if not wrong else "; ".join(wrong[:4]))

        # Clock
        spares = [present[role] for role in present if kind_of(design.master(present[role])) == "flop"]
        wrong = []
        notes = []
        for name in spares:
            net = design.pin_net.get((name, "CLK"))
            domain, trace = domain_of(name)
            if net is None:
                wrong.append(f"{name}/CLK open")
                continue
            gates = [c for c in trace["cells"] if kind_of(design.master(c)) == "clock_gate"]
            if domain is None:
                wrong.append(f"{name}/CLK on {net} traces to {source_name(trace)}, no clock port")
            elif gates:
                wrong.append(f"{name}/CLK on {net} is gated by {gates[0]}")
            else:
                # A leaf feeds no further buffer or inverter; the tree's dummy
                # loads drive nothing. The tree builder clusters sinks by place,
                # so a spare pair far from other flops may get a leaf of its
                # own, and that leaf is still balanced.
                onward = [cell for cell, pin in nets.get(net, [])
                          if cell not in ("PIN", name) and not cell.startswith("spare_")
                          and kind_of(design.master(cell)) in ("buffer", "inverter")
                          and pin in design.signal_pins(cell, "INPUT")
                          and any(design.pin_net.get((cell, out)) for out in design.signal_pins(cell, "OUTPUT"))]
                if onward:
                    wrong.append(f"{name}/CLK on {net}, which drives {onward[0]} of the tree, not a leaf")
                else:
                    notes.append(f"{name} on {net} ({leaf_flops[net]} functional flops, "
                                 f"{len(trace['cells'])} buffers from {domain})")
        traced = {domain_of(name)[0] for name in spares} - {None}
        if len(traced) > 1:
            wrong.append("flops on " + " and ".join(sorted(traced)))
        domain = next(iter(traced)) if len(traced) == 1 else None
        if domain is not None and group in centres:
            near = [(abs(c[0] - centres[group][0]) + abs(c[1] - centres[group][1]), n)
                    for n, c in ((n, design.centre(n)) for n in flops if flop_domain[n] == domain)]
            if not near or min(near)[0] > limit:
                wrong.append(f"no {domain} flop within {limit:g} um of the group")
            else:
                notes.append(f"nearest {domain} flop {min(near)[1]} at {min(near)[0]:.1f} um")
        if not spares:
            wrong.append("no flops")
        domains[group] = domain
        report(f"{group}/clock", not wrong, "; ".join(notes) if not wrong else "; ".join(wrong[:3]))

        # Port
        if domain in beside:
            reach, patterns = beside[domain]
            pins = sorted(name for name in ports if any(fnmatch.fnmatchcase(name, p) for p in patterns))
            unplaced = [name for name in pins if ports[name]["place"] is None]
            if not pins or unplaced or group not in centres:
                report(f"{group}/port", False, f"no pins match {' '.join(patterns)}" if not pins
                       else f"pin {unplaced[0]} has no place in the DEF" if unplaced else "the group is not placed")
            else:
                x, y = centres[group]
                spans = sorted((abs(ports[n]["place"][0] - x) + abs(ports[n]["place"][1] - y), n) for n in pins)
                report(f"{group}/port", spans[-1][0] <= reach,
                       f"{spans[-1][1]} is {spans[-1][0]:.1f} um from the group (limit {reach:g} um), "
                       f"the nearest of the {len(pins)} {' '.join(patterns)} pins {spans[0][1]} at {spans[0][0]:.1f} um")

        # Reset
        wrong = []
        notes = []
        for name in spares:
            trace = reset_of(name)
            if trace is None:
                wrong.append(f"{name}/RESET_B open")
                continue
            own_domain = domain_of(name)[0]
            if own_domain is None:
                wrong.append(f"{name}: no clock domain to judge its reset by")
                continue
            reason = reset_verdict(own_domain, trace)
            if reason:
                wrong.append(f"{name}/RESET_B: {reason}")
                continue
            spot = design.centre(name)
            ranked = sorted((abs(c[0] - spot[0]) + abs(c[1] - spot[1]), net, other)
                            for c, net, other in qualified[own_domain])[:neighbours]
            if not ranked:
                wrong.append(f"{name}/RESET_B: no {own_domain} flop with a released reset to compare with")
                continue
            votes = Counter(net for _, net, _ in ranked)
            taken = votes[trace["net"]]
            reach = f"{len(ranked)} nearest {own_domain} flops, the last at {ranked[-1][0]:.1f} um"
            most = max(votes.values())
            if taken < most:
                split = ", ".join(f"{count} on {net}" for net, count in votes.most_common(3))
                wrong.append(f"{name}/RESET_B on {trace['net']}, the source of only {taken} of the {reach} "
                             f"(another source has {most}; {split})")
            else:
                notes.append(f"{name} from {source_name(trace)} ({taken} of the {reach})")
        report(f"{group}/reset", not wrong and bool(spares), "; ".join(notes) if not wrong else "; ".join(wrong[:3]))

        # Chain
        wrong = []
        notes = []
        for name in spares:
            enable = design.pin_net.get((name, "SCE"))
            trace = design.trace_back(enable) if enable else None
            if trace is None or trace["driver"] != ("port", scan_enable) or trace["inversions"] % 2:
                wrong.append(f"{name}/SCE " + (f"from {source_name(trace)}, not port {scan_enable}"
                                               if trace else "open"))
            if name not in chain_of:
                broken = "".join(f"; the chain from {port} breaks: {fault}" for port, fault in sorted(chain_fault.items()))
                wrong.append(f"{name} is on no chain from a {scan_in_port} port{broken}")
                continue
            port, position, order = chain_of[name]
            if port in chain_fault:
                wrong.append(f"{name} on the chain from {port}, which breaks: {chain_fault[port]}")
                continue
            mixed = sorted({flop_domain[f] for f in order if flop_domain.get(f)} - {domain_of(name)[0]})
            if mixed:
                wrong.append(f"{name} on the chain from {port}, which also holds {mixed[0]} flops")
                continue
            notes.append(f"{name} {position + 1} of {len(order)} on the chain {port} to {order[-1][5:]}")
        report(f"{group}/chain", not wrong and bool(spares), "; ".join(notes) if not wrong else "; ".join(wrong[:3]))

        # Netlist
        wrong = []
        for role, name in cells.items():
            instance = instances.get(name)
            if instance is None:
                wrong.append(f"{name} not in the netlist")
                continue
            if instance["master"] != design.master(name):
                wrong.append(f"{name} is {instance['master']} in the netlist")
            pins = set(instance["pins"]) - {"VDD", "VSS"}
            if design.master(name) in masters:
                pins |= {p for p, a in masters[design.master(name)]["pins"].items() if a["use"] == "SIGNAL"}
            for pin in sorted(pins):
                in_def = design.pin_net.get((name, pin))
                in_netlist = instance["pins"].get(pin)
                if in_netlist is not None and not isinstance(in_netlist, str):
                    wrong.append(f"{name}/{pin} is a concatenation in the netlist")
                elif (root(in_def) if in_def else None) != (root(in_netlist) if in_netlist else None):
                    wrong.append(f"{name}/{pin} on {in_def} in the DEF, {in_netlist} in the netlist")
        report(f"{group}/netlist", not wrong, f"{len(cells)} cells agree" if not wrong else "; ".join(wrong[:3]))
        listing.append((group, centre, domain, cells))

    extra = sorted(name for name, entry in instances.items() if name.startswith("spare_") and name not in components)
    report("netlist/spares", not extra, "every spare cell of the netlist is in the DEF" if not extra
           else f"{len(extra)} spare cells only in the netlist, first {extra[0]}")

    # DOMAINS
    counts = Counter(domains.values())
    wrong = []
    for domain, values in domain_targets.items():
        low, high = int(values[1]), int(values[2])
        if not low <= counts.get(domain, 0) <= high:
            wrong.append(f"{counts.get(domain, 0)} groups on {domain} (target {low} to {high})")
    if counts.get(None):
        wrong.append(f"{counts[None]} groups on no domain")
    report("domains", not wrong, ", ".join(f"{counts.get(d, 0)} on {d}" for d in domain_targets) if not wrong
           else "; ".join(wrong))

    # DISTANCE
    physical = ("SPACER", "ANTENNACELL", "WELLTAP", "TIEHIGH", "TIELOW", "ENDCAP")
    logic = [name for name, c in components.items()
             if c["master"] in masters and kind_of(c["master"]) not in ("spacer", "tie", "diode", "block")
             and masters[c["master"]]["class"].startswith("CORE")
             and not any(word in masters[c["master"]]["class"] for word in physical)
             and not name.startswith("spare_")]
    unplaced = [name for name in logic if components[name]["status"] == "UNPLACED"]
    worst = (-1.0, None, None)
    if centres and logic and not unplaced:
        points = list(centres.items())
        for name in logic:
            x, y = design.centre(name)
            distance, group = min((abs(x - c[0]) + abs(y - c[1]), g) for g, c in points)
            if distance > worst[0]:
                worst = (distance, name, group)
    if unplaced or not logic or not centres:
        report("distance", False, f"{len(unplaced)} logic cells unplaced, first {unplaced[0]}" if unplaced
               else "no logic cells or no placed group")
    else:
        report("distance", worst[0] <= limit,
               f"{len(logic)} logic cells, the farthest {worst[1]} {worst[0]:.1f} um from {worst[2]} "
               f"(limit {limit:g} um)")

    # GROUP LIST
    Path(arguments.groups).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.groups, "w") as listing_file:
        listing_file.write("group x_um y_um domain cells\n")
        for group, centre, domain, cells in listing:
            listing_file.write(f"{group} {centre[0]:.2f} {centre[1]:.2f} {domain or '-'} "
                               + " ".join(cells[role] for role in sorted(cells)) + "\n")


if __name__ == "__main__":
    sys.exit(main())
