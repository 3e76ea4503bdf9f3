#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")

# Each hand-off SDC is written for one mode and corner with that corner
# alone loaded, so its port budgets count from the reference register that
# sign-off picks there. What is left between the views' slack and
# sign-off's is the rounding of the written SDC and SPEF.
SLACK_TOLERANCE_NS = 0.005

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_drive", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_false_path", "set_max_delay",
    "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_operating_conditions",
}


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def result(self, item, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {item}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, item, detail):
        print(f"NOTE {item}: {detail}")

    def run(self, item, check, *arguments):
        try:
            good, detail = check(*arguments)
        except Exception as error:
            good, detail = False, f"could not be checked ({type(error).__name__}: {error})"
        self.result(item, good, detail)


def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashing.update(block)
    return hashing.hexdigest()


def listed(names, limit=5):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as stream:
        tokens = [t for t in TOKEN.findall(stream.read()) if not t.startswith(("//", "/*"))]
    modules = {}
    at = 0

    def bits(start):
        # A name with an optional bit select, as in out_data[3].
        name = plain(tokens[start])
        if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return f"{name}[{tokens[start + 2]}]", start + 4
        return name, start + 1

    while at < len(tokens):
        if tokens[at] != "module":
            at += 1
            continue
        module = {"ports": {}, "wires": set(), "instances": {}, "assigns": []}
        modules[plain(tokens[at + 1])] = module
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire"):
                at += 1
                width = None
                if tokens[at] == "[":
                    width = (int(tokens[at + 1]), int(tokens[at + 3]))
                    at += 5
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        name = plain(tokens[at])
                        names = [name]
                        if width:
                            low, high = sorted(width)
                            names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                        for one in names:
                            if word == "wire":
                                module["wires"].add(one)
                            else:
                                module["ports"][one] = word
                    at += 1
                at += 1
            elif word == "assign":
                left, at = bits(at + 1)
                if tokens[at] != "=":
                    raise ValueError(f"{path}: unparsed assignment to {left}")
                right, at = bits(at + 1)
                if tokens[at] != ";":
                    raise ValueError(f"{path}: unparsed assignment to {left}")
                module["assigns"].append((left, right))
                at += 1
            else:
                master, name = plain(word), plain(tokens[at + 1])
                at += 2
                if tokens[at] != "(":
                    raise ValueError(f"{path}: unparsed statement at {master} {name} {tokens[at]}")
                at += 1
                pins = {}
                while tokens[at] != ")":
                    if tokens[at] == ".":
                        pin = plain(tokens[at + 1])
                        at += 3
                        if tokens[at] == "{":
                            # A bus pin takes a concatenation, most significant bit first.
                            nets = []
                            at += 1
                            while tokens[at] != "}":
                                if tokens[at] == ",":
                                    at += 1
                                    continue
                                net, at = bits(at)
                                nets.append(net)
                            at += 1
                            for index, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{index}]"] = net
                        else:
                            net = None
                            if tokens[at] != ")":
                                net, at = bits(at)
                            pins[pin] = net
                        if tokens[at] != ")":
                            raise ValueError(f"{path}: unparsed connection {name}.{pin}")
                    at += 1
                at += 1
                if tokens[at] != ";":
                    raise ValueError(f"{path}: no semicolon after instance {name}")
                at += 1
                module["instances"][name] = (master, pins)
        at += 1
    return modules


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    current["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    current["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in current["pins"]:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is current:
                        current = None
    return macros


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*/]+|[(){}:;,]', re.S)


def read_liberty(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read().replace("\\\n", " "), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text)
    at = 0

    def group(kind, arguments):
        nonlocal at
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "complex": [], "groups": []}
        while tokens[at] != "}":
            name = tokens[at]
            if tokens[at + 1] == ":":
                end = tokens.index(";", at)
                node["attributes"][name] = " ".join(tokens[at + 2:end]).strip('"')
                at = end + 1
            elif tokens[at + 1] == "(":
                end = tokens.index(")", at)
                values = [t.strip('"') for t in tokens[at + 2:end] if t != ","]
                at = end + 1
                if tokens[at] == "{":
                    at += 1
                    node["groups"].append(group(name, values))
                    at += 1
                else:
                    node["complex"].append((name, values))
                    if tokens[at] == ";":
                        at += 1
            else:
                raise ValueError(f"{path}: unparsed Liberty text at '{' '.join(tokens[at:at + 4])}'")
        return node

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path}: no library group")
    end = tokens.index(")")
    at = end + 2
    return group("library", [t.strip('"') for t in tokens[2:end]])


def liberty_ports(library, cell_name):
    cells = [g for g in library["groups"] if g["kind"] == "cell" and g["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    types = {g["arguments"][0]: g["attributes"] for g in library["groups"] if g["kind"] == "type"}
    ports = {}
    supplies = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pg_pin":
            supplies[node["arguments"][0]] = node["attributes"].get("pg_type")
        elif node["kind"] == "pin":
            ports[node["arguments"][0]] = node["attributes"].get("direction")
        elif node["kind"] == "bus":
            kind = types[node["attributes"]["bus_type"]]
            low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
            for bit in range(low, high + 1):
                ports[f"{node['arguments'][0]}[{bit}]"] = node["attributes"].get("direction")
    voltages = {values[0] for name, values in library["complex"] if name == "voltage_map"}
    return ports, supplies, voltages


def table_values(node, kinds):
    found = []
    if node["kind"] in kinds:
        for name, values in node["complex"]:
            if name == "values":
                found += [float(v) for value in values for v in value.split(",")]
    for child in node["groups"]:
        found += table_values(child, kinds)
    return found


def all_values(path):
    with open(path) as stream:
        return [float(v) for text in re.findall(r'values\s*\(([^)]*)\)', stream.read())
                for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


# SPEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    header = {}
    names = {}
    nets = {}
    instance_pins = set()
    ports = set()
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                net = names.get(words[1], words[1])
                nets[unescape(net)] = float(words[2])
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = " ".join(words[1:])
            elif section == "*CONN" and key in ("*I", "*P"):
                if key == "*P":
                    ports.add(unescape(names.get(words[1], words[1])))
                else:
                    instance, _, pin = words[1].rpartition(header.get("*DELIMITER", ":"))
                    instance_pins.add((unescape(names.get(instance, instance)), unescape(pin)))
            elif section is None and key.startswith("*"):
                header[key] = " ".join(words[1:]).strip('"')
    return header, nets, instance_pins, ports


# GDS
def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    facts = {"tops": tops, "empty": empty, "box": None, "instances": Counter()}
    if len(tops) == 1:
        top = layout.top_cell()
        box = top.dbbox()
        facts["box"] = (box.left, box.bottom, box.right, box.top)
        for instance in top.each_inst():
            facts["instances"][layout.cell(instance.cell_index).name] += instance.size()
    return facts


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--partition")
    parser.add_argument("--partition-views")
    parser.add_argument("--abstract")
    arguments = parser.parse_args()

    level = arguments.level
    views = arguments.views
    view = lambda suffix: os.path.join(views, level + suffix)
    report = Report(level)

    for suffix in (".gds", ".lef", ".v", ".pg.v") + tuple(f"_{c}.lib" for c in CORNERS) \
            + tuple(f"_{c}.spef" for c in CORNERS) + tuple(f"_{m}_{c}.sdc" for m in MODES for c in CORNERS):
        path = view(suffix)
        if os.path.exists(path):
            report.note(f"size/{level}{suffix}", f"{os.path.getsize(path) / 1e6:.2f} MB")
        else:
            report.result(f"exists/{level}{suffix}", False, f"{path} is missing")

    # Each reader's failure is a failed check of its own view.
    def load(item, reader, *paths):
        try:
            return reader(*paths)
        except Exception as error:
            report.result(item, False, f"could not be read ({type(error).__name__}: {error})")
            return None

    signoff = load("provenance/report", lambda p: json.load(open(p)), arguments.report)
    kit = load("lef/kit", read_lef, arguments.lef)
    lef = load("lef/read", read_lef, [view(".lef")])
    logical = load("netlist/read", read_netlist, view(".v"))
    physical = load("netlist/read-physical", read_netlist, view(".pg.v"))
    gds = load("gds/read", read_gds, view(".gds"))

    # PROVENANCE
    # The views come from the database that sign-off judged.
    if signoff:
        inputs = signoff["inputs"]
        report.note("provenance/verdict", f"sign-off {signoff['name']} ended SIGNOFF {signoff['verdict']}")

        # An ECO's sign-off also reads the database it started from, so
        # the final database is the one in the level's own folder.
        def final_keys():
            keys = [k for k in inputs if k.endswith("/6_final.odb")]
            if len(keys) > 1:
                keys = [k for k in keys if os.path.normpath(os.path.dirname(k)) == os.path.normpath(arguments.database)]
            return keys

        def same_database():
            keys = final_keys()
            if len(keys) != 1:
                return False, f"the sign-off report names {len(keys)} final databases in {arguments.database}"
            good = inputs[keys[0]] == digest(os.path.join(arguments.database, "6_final.odb"))
            return good, f"{arguments.database}/6_final.odb {'is' if good else 'is not'} the database that sign-off read as {keys[0]}"
        report.run("provenance/database", same_database)

        def same_gds():
            keys = final_keys()
            key = keys[0][:-len(".odb")] + ".gds" if len(keys) == 1 else None
            if key not in inputs:
                return False, "the sign-off report names no GDS beside its database"
            good = inputs[key] == digest(view(".gds"))
            return good, f"{level}.gds {'is' if good else 'is not'} the layout that sign-off read as {key}"
        report.run("gds/provenance", same_gds)

        if arguments.partition:
            def partition_gds():
                own = digest(os.path.join(arguments.partition, os.path.basename(arguments.partition) + ".gds"))
                good = own in inputs.values()
                return good, f"the partition's hand-off GDS {'is' if good else 'is not'} the one merged into the signed layout"
            report.run("gds/partition", partition_gds)

        if arguments.partition_views:
            def partition_views():
                files = sorted(os.listdir(arguments.partition_views))
                unread = [f for f in files if digest(os.path.join(arguments.partition_views, f)) not in inputs.values()]
                return not unread and bool(files), \
                    f"{len(files) - len(unread)} of {len(files)} partition views read by this level's sign-off" \
                    + (f", not {listed(unread)}" if unread else "")
            report.run("liberty/partition-views", partition_views)

    # GDS
    if gds:
        report.run("gds/top", lambda: (gds["tops"] == [level], f"top cells {gds['tops']}"))
        allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None

        def empty_cells():
            bad = [name for name in gds["empty"] if not (allowed and allowed.fullmatch(name))]
            return not bad, (f"empty cells {listed(bad)}" if bad else
                             f"every cell has layout ({len(gds['empty'])} memory bit cells without it, as allowed)")
        report.run("gds/cells", empty_cells)

    # LEF
    if lef and gds:
        def outline():
            macro = lef[level]
            width, height = macro["size"]
            box = gds["box"]
            expected = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
            good = all(abs(a - b) < 0.0015 for a, b in zip(box, expected))
            return good, (f"LEF {width:.3f} x {height:.3f} um at the origin, GDS bounding box "
                          f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        report.run("lef/outline", outline)

    if lef and logical and physical:
        def lef_pins():
            macro = lef[level]
            ports = logical[level]["ports"]
            signals = signal_pins(macro)
            wrong = [p for p in ports if p not in signals or signals[p]["direction"] != ports[p].upper()]
            extra = [p for p in signals if p not in ports]
            supplies = set(macro["pins"]) - set(signals)
            supply_ports = set(physical[level]["ports"]) - set(ports)
            good = not wrong and not extra and supplies == supply_ports
            return good, (f"{len(signals)} signal pins with the netlist's directions, supplies {sorted(supplies)}"
                          if good else f"direction or name differs: {listed(wrong + extra)}; supplies "
                          f"{sorted(supplies)} against the physical netlist's {sorted(supply_ports)}")
        report.run("lef/pins", lef_pins)

    # NETLIST
    if logical and physical and kit is not None and lef:
        known = dict(kit)
        known.update(lef)

        def modules():
            good = list(logical) == [level] and list(physical) == [level]
            return good, f"{level}.v defines {list(logical)}, {level}.pg.v defines {list(physical)}"
        report.run("netlist/modules", modules)

        def cells():
            masters = Counter(m for m, _ in logical[level]["instances"].values())
            masters.update(m for m, _ in physical[level]["instances"].values())
            unknown = [m for m in masters if m not in known]
            return not unknown, (f"unknown cells {listed(unknown)}" if unknown else
                                 f"{len(masters)} masters, each a kit cell, a memory or a partition")
        report.run("netlist/cells", cells)

        def physical_only():
            own = logical[level]["instances"]
            every = physical[level]["instances"]
            missing = [n for n in own if n not in every]
            extra = Counter(every[n][0] for n in every if n not in own)
            wrong = [m for m in extra if m in known and signal_pins(known[m])]
            pinless = [n for n, (m, _) in own.items() if m in known and not signal_pins(known[m])]
            good = not missing and not wrong and not pinless
            counts = ", ".join(f"{count} {master}" for master, count in sorted(extra.items()))
            return good, (f"{len(own)} instances in {level}.v; {level}.pg.v adds {counts or 'nothing'}" if good else
                          f"logical instances missing from the physical netlist {listed(missing)}, cells with "
                          f"signal pins left out {listed(wrong)}, pin-less cells kept {listed(pinless)}")
        report.run("netlist/physical-cells", physical_only)

    if logical and physical and gds and gds["box"]:
        def gds_instances():
            netlist = Counter(m for m, _ in physical[level]["instances"].values())
            differ = [f"{m} ({gds['instances'].get(m, 0)} in the GDS, {count} in the netlist)"
                      for m, count in netlist.items() if gds["instances"].get(m, 0) != count]
            return not differ, (f"{sum(netlist.values())} instances of {len(netlist)} masters, as in {level}.pg.v"
                                if not differ else f"counts differ: {listed(differ)}")
        report.run("gds/instances", gds_instances)

    # LIBERTY
    if logical:
        means = {}
        for corner in CORNERS:
            library = load(f"liberty/{corner}/read", read_liberty, view(f"_{corner}.lib"))
            if not library:
                continue

            def pins(library=library, corner=corner):
                ports, supplies, voltages = liberty_ports(library, level)
                netlist = logical[level]["ports"]
                wrong = [p for p in netlist if ports.get(p) != netlist[p]]
                extra = [p for p in ports if p not in netlist]
                return not wrong and not extra, (
                    f"{len(ports)} pins with the netlist's directions, library {library['arguments'][0]}"
                    if not wrong and not extra else f"name or direction differs: {listed(wrong + extra)}")
            report.run(f"liberty/{corner}/pins", pins)

            if lef:
                def supplies(library=library):
                    ports, supplies, voltages = liberty_ports(library, level)
                    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
                    wanted = {name: kinds[pin["use"]] for name, pin in lef[level]["pins"].items() if pin["use"] in kinds}
                    good = supplies == wanted and set(wanted) <= voltages
                    shown = lambda pins: ", ".join(f"{name} {kind}" for name, kind in sorted(pins.items()))
                    return good, (f"{shown(supplies)}, each with its voltage, as the LEF's supply pins" if good else
                                  f"supply pins {shown(supplies)} with voltages for {sorted(voltages)}, "
                                  f"where the LEF has {shown(wanted)}")
                report.run(f"liberty/{corner}/supplies", supplies)
            values = table_values(library, ("cell_rise", "cell_fall"))
            if values:
                means[corner] = sum(values) / len(values)

        def corners():
            if len(means) != 3:
                return False, f"delay tables found at {sorted(means)} only"
            good = means["fast"] < means["typ"] < means["slow"]
            return good, "mean output delay " + ", ".join(f"{c} {means[c]:.4f} ns" for c in CORNERS) \
                + ("" if good else ": the corners are not in order, so a view holds another corner's delays")
        report.run("liberty/corners", corners)

    if arguments.abstract:
        for corner in CORNERS:
            own = all_values(view(f"_{corner}.lib"))
            flow = all_values(os.path.join(arguments.abstract, f"{level}_{corner}.lib"))
            if len(own) == len(flow) and own:
                largest = max(abs(a - b) for a, b in zip(own, flow))
                report.note(f"liberty/{corner}/abstract", f"largest difference from the flow's own view "
                            f"{largest * 1000:.1f} ps over {len(own)} table values")
            else:
                report.note(f"liberty/{corner}/abstract", "tables laid out differently from the flow's own view")

    # SPEF
    if logical:
        module = logical[level]
        connected = Counter()
        for _, pins in module["instances"].values():
            for net in pins.values():
                if net is not None and not re.match(r"\d+'", net):
                    connected[net] += 1
        for port in module["ports"]:
            connected[port] += 1
        # An assignment joins a port to an inner net under two names.
        alias = {}
        for left, right in module["assigns"]:
            group = alias.get(left, {left}) | alias.get(right, {right})
            for name in group:
                alias[name] = group
        groups = {}
        for net, count in connected.items():
            members = frozenset(alias.get(net, {net}))
            groups[members] = groups.get(members, 0) + count
        known_nets = set(module["wires"]) | set(module["ports"])
        loaded = [members for members, count in groups.items() if count >= 2]
        totals = {}
        for corner in CORNERS:
            spef = load(f"spef/{corner}/read", read_spef, view(f"_{corner}.spef"))
            if not spef:
                continue
            header, nets, instance_pins, ports = spef

            def names(header=header, nets=nets, instance_pins=instance_pins, ports=ports):
                if header.get("*DESIGN") != level:
                    return False, f"design {header.get('*DESIGN')}"
                strange = [n for n in nets if n not in known_nets]
                strange += [f"{i}:{p}" for i, p in instance_pins if i not in module["instances"]
                            or p not in module["instances"][i][1]]
                strange += [p for p in ports if p not in module["ports"]]
                return not strange, (f"{len(nets)} nets, {len(instance_pins)} instance pins and {len(ports)} ports, "
                                     f"each in {level}.v" if not strange else f"not in the netlist: {listed(strange)}")
            report.run(f"spef/{corner}/names", names)

            def coverage(nets=nets):
                bare = [min(members) for members in loaded if not any(n in nets for n in members)]
                return not bare, (f"every one of {len(loaded)} nets with two or more pins has parasitics"
                                  if not bare else f"{len(bare)} connected nets without parasitics: {listed(bare)}")
            report.run(f"spef/{corner}/coverage", coverage)
            unit = header.get("*C_UNIT", "1 PF").split()
            scale = float(unit[0]) * {"PF": 1.0, "FF": 1e-3}.get(unit[1].upper(), float("nan"))
            totals[corner] = sum(nets.values()) * scale

        def spef_corners():
            if len(totals) != 3:
                return False, f"parasitics read at {sorted(totals)} only"
            good = totals["fast"] < totals["typ"] < totals["slow"]
            return good, "total net capacitance " + ", ".join(f"{c} {totals[c]:.2f} pF" for c in CORNERS)
        report.run("spef/corners", spef_corners)

    # SDC
    if logical and kit is not None:
        module = logical[level]
        cases = {}
        for mode, corner in [(m, c) for m in MODES for c in CORNERS]:
            path = view(f"_{mode}_{corner}.sdc")
            try:
                text = open(path).read().replace("\\\n", " ")
                lines = [l.strip() for l in text.splitlines() if l.strip() and not l.startswith("#")]
            except OSError as error:
                report.result(f"sdc/{mode}/{corner}/read", False, str(error))
                continue

            def contained(lines=lines):
                strange = [l for l in lines if l.split()[0] not in SDC_COMMANDS]
                return not strange, (f"{len(lines)} commands, all plain SDC" if not strange else
                                     f"not plain SDC: {listed(strange, 3)}")
            report.run(f"sdc/{mode}/{corner}/self-contained", contained)

            def objects(lines=lines):
                clocks = set()
                for line in lines:
                    found = re.search(r"create_clock -name (\S+)", line)
                    if found:
                        clocks.add(found.group(1))
                missing = set()
                for kind, text in re.findall(r"get_(ports|pins|cells|clocks)\s+(\{[^}]*\}|\S+?)\]", " ".join(lines)):
                    for name in text.strip("{}").split():
                        if kind == "ports":
                            good = name in module["ports"]
                        elif kind == "clocks":
                            good = name in clocks
                        elif kind == "cells":
                            good = name in module["instances"]
                        else:
                            instance, _, pin = name.rpartition("/")
                            good = instance in module["instances"] and pin in module["instances"][instance][1]
                        if not good:
                            missing.add(f"{kind} {name}")
                return not missing, ("every port, pin, cell and clock named is in the netlist" if not missing
                                     else f"not found: {listed(missing)}")
            report.run(f"sdc/{mode}/{corner}/objects", objects)
            found = re.findall(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", "\n".join(lines))
            cases[mode, corner] = found

        def modes():
            wrong = [f"{mode} {corner} {found}" for (mode, corner), found in sorted(cases.items())
                     if found != {"func": ["0"], "shift": ["1"]}[mode]]
            good = len(cases) == len(MODES) * len(CORNERS) and not wrong
            return good, (f"scan_en held at 0 in func and 1 in shift in all {len(cases)} files" if good else
                          f"{len(cases)} files read; scan_en held otherwise in: {listed(wrong)}")
        report.run("sdc/modes", modes)

    # TIMING
    # The netlist, SPEF and SDC alone, read in OpenSTA, against sign-off's slack.
    if signoff:
        figures = signoff["figures"]
        for mode in MODES:
            for corner, full in CORNERS.items():
                def slack(mode=mode, corner=corner, full=full):
                    path = os.path.join(views, "checks", f"timing_{mode}_{corner}.txt")
                    measured = dict(line.split() for line in open(path) if line.strip())
                    parts = []
                    good = True
                    for side in ("setup", "hold"):
                        figure = figures[f"{side}_slack_{mode}_{full}_ns"]
                        own = float(measured[side])
                        good = good and abs(own - figure) <= SLACK_TOLERANCE_NS
                        parts.append(f"{side} {own:+.6f} ns against sign-off's {figure:+.6f} ns")
                    return good, ", ".join(parts)
                report.run(f"timing/{mode}/{corner}", slack)

        for corner in CORNERS:
            def read_back(corner=corner):
                path = os.path.join(views, "checks", f"timing_func_{corner}.txt")
                measured = dict(line.split() for line in open(path) if line.strip())
                good = measured.get("liberty_cells") == "1"
                return good, f"{level}_{corner}.lib {'read' if good else 'did not read'} back in OpenSTA with cell {level}"
            report.run(f"liberty/{corner}/read-back", read_back)

    print(f"handoff check {level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
