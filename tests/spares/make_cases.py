#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TARGETS = ROOT / "scripts/check_spares_targets.txt"

# The group's cells, with the tie cell that holds each input, as the flow
# builds them.
MEMBERS = [
    ("flop_0", "sg13g2_sdfrbpq_1", {"D": "tie_0"}),
    ("flop_1", "sg13g2_sdfrbpq_1", {"D": "tie_0"}),
    ("tie_0", "sg13g2_tielo", {}),
    ("nand2_0", "sg13g2_nand2_1", {"A": "tie_0", "B": "tie_0"}),
    ("nand2_1", "sg13g2_nand2_1", {"A": "tie_0", "B": "tie_0"}),
    ("nor2_0", "sg13g2_nor2_1", {"A": "tie_0", "B": "tie_1"}),
    ("tie_1", "sg13g2_tielo", {}),
    ("nor2_1", "sg13g2_nor2_1", {"A": "tie_1", "B": "tie_1"}),
    ("a21oi", "sg13g2_a21oi_1", {"A1": "tie_1", "A2": "tie_1", "B1": "tie_1"}),
    ("o21ai", "sg13g2_o21ai_1", {"A1": "tie_1", "A2": "tie_2", "B1": "tie_2"}),
    ("tie_2", "sg13g2_tielo", {}),
    ("mux2", "sg13g2_mux2_1", {"A0": "tie_2", "A1": "tie_2", "S": "tie_2"}),
    ("xor2", "sg13g2_xor2_1", {"A": "tie_2", "B": "tie_2"}),
    ("inv_0", "sg13g2_inv_1", {"A": "tie_3"}),
    ("inv_1", "sg13g2_inv_1", {"A": "tie_3"}),
    ("tie_3", "sg13g2_tielo", {}),
    ("buf", "sg13g2_buf_4", {"A": "tie_3"}),
    ("delay", "sg13g2_dlygate4sd3_1", {"A": "tie_3"}),
    ("diode_0", "sg13g2_antennanp", {}),
    ("diode_1", "sg13g2_antennanp", {}),
]
WIDTHS = {"sg13g2_sdfrbpq_1": 16.8, "sg13g2_tielo": 1.92, "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92,
          "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4, "sg13g2_mux2_1": 4.8, "sg13g2_xor2_1": 3.84,
          "sg13g2_inv_1": 1.44, "sg13g2_buf_4": 3.84, "sg13g2_dlygate4sd3_1": 3.84, "sg13g2_antennanp": 1.44}
ROW = 3.78


def escape_def(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


# DESIGN MODEL
class Model:
    """Components, ports and nets of one level, with its DEF and netlist text."""

    def __init__(self):
        self.design = ""
        self.components = {}
        self.raw_components = {}
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}
        self.def_head = ""
        self.def_middle = ""
        self.verilog = ""
        self.changed = set()
        self.removed = set()
        self.verilog_master = {}

    def copy(self):
        other = Model()
        other.__dict__.update(self.__dict__)
        other.components = {k: list(v) for k, v in self.components.items()}
        other.nets = {k: [tuple(p) for p in v] for k, v in self.nets.items()}
        other.pin_net = dict(self.pin_net)
        other.changed = set()
        other.removed = set()
        other.verilog_master = {}
        return other

    def connect(self, instance, pin, net):
        old = self.pin_net.pop((instance, pin), None)
        if old is not None:
            self.nets[old] = [p for p in self.nets[old] if p != (instance, pin)]
        if net is not None:
            self.nets.setdefault(net, []).append((instance, pin))
            self.pin_net[(instance, pin)] = net
        self.changed.add(instance)

    def add(self, name, master, x, y, **pins):
        self.components[name] = [master, "PLACED", x, y, "N"]
        for pin, net in pins.items():
            if net is not None:
                self.connect(name, pin, net)

    def remove(self, instance):
        for (owner, pin) in [key for key in self.pin_net if key[0] == instance]:
            self.connect(owner, pin, None)
        del self.components[instance]
        self.removed.add(instance)

    def move(self, instance, x, y):
        self.components[instance][2:4] = [x, y]
        self.changed.add(instance)

    def connections(self, name, order=()):
        """Pin list of an instance, with bus pins as concatenations."""
        pins = {base: None for base in order}
        for (owner, pin), net in self.pin_net.items():
            if owner != name:
                continue
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                bits = pins.get(match.group(1)) or {}
                bits[int(match.group(2))] = net
                pins[match.group(1)] = bits
            else:
                pins[pin] = net
        parts = []
        for base, value in pins.items():
            if isinstance(value, dict):
                bits = [verilog_name(value[i]) if i in value else f"{name}_open_{base}_{i}"
                        for i in range(max(value), -1, -1)]
                parts.append(f".{base}({{{', '.join(bits)}}})")
            else:
                parts.append(f".{base}({verilog_name(value) if value else ''})")
        return ", ".join(parts)

    def loads(self, net, but=()):
        return [p for p in self.nets.get(net, []) if p not in but]

    # Writing
    def def_text(self):
        lines = [self.def_head, f"COMPONENTS {len(self.components)} ;\n"]
        for name, (master, status, x, y, orient) in self.components.items():
            if name in self.raw_components and name not in self.changed:
                lines.append(self.raw_components[name])
            else:
                lines.append(f"    - {escape_def(name)} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) "
                             f"{orient} ;\n")
        lines.append("END COMPONENTS\n")
        lines.append(self.def_middle)
        nets = {k: v for k, v in self.nets.items() if v}
        lines.append(f"NETS {len(nets)} ;\n")
        for name, pins in nets.items():
            joined = " ".join(f"( {'PIN' if i == 'PIN' else escape_def(i)} {escape_def(p)} )" for i, p in pins)
            lines.append(f"    - {escape_def(name)} {joined} + USE {self.net_use.get(name, 'SIGNAL')} ;\n")
        lines.append("END NETS\nEND DESIGN\n")
        return "".join(lines)

    def verilog_text(self):
        text = self.verilog
        touched = self.changed | self.removed | set(self.verilog_master)
        pattern = re.compile(r"^ (\S+) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\((.*?)\);\n", re.M | re.S)
        pieces = []
        last = 0
        for match in pattern.finditer(text):
            name = match.group(2).strip().lstrip("\\")
            if name not in touched:
                continue
            pieces.append(text[last:match.start()])
            last = match.end()
            if name in self.removed:
                continue
            master = self.verilog_master.get(name, self.components[name][0])
            order = re.findall(r"\.(\w+)\(", match.group(3))
            pieces.append(f" {master} {verilog_name(name)}({self.connections(name, order)});\n")
        pieces.append(text[last:])
        text = "".join(pieces)
        written = {m.group(2).strip().lstrip("\\") for m in pattern.finditer(text)}
        added = [name for name in sorted(self.changed - written) if name in self.components]
        if added:
            end = text.rindex("endmodule")
            lines = []
            for name in added:
                lines.append(f" {self.components[name][0]} {verilog_name(name)}({self.connections(name)});\n")
            text = text[:end] + "".join(lines) + text[end:]
        return text

    def write(self, folder, stem):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{stem}.def").write_text(self.def_text())
        (folder / f"{stem}.v").write_text(self.verilog_text())


def read_level(def_path, verilog_path):
    model = Model()
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS ") + 1
    end = text.index("END COMPONENTS\n", start)
    model.def_head = text[:start]
    model.design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    for line in text[start:end].splitlines(True)[1:]:
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if match is None:
            raise SystemExit(f"make_cases: component line not read: {line.strip()[:80]}")
        name = unescape(match.group(1))
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if place:
            model.components[name] = [match.group(2), place.group(1), int(place.group(2)) / 1000,
                                      int(place.group(3)) / 1000, place.group(4)]
        else:
            model.components[name] = [match.group(2), "UNPLACED", 0.0, 0.0, "N"]
        model.raw_components[name] = line
    nets_start = text.index("\nNETS ", end) + 1
    model.def_middle = text[end + len("END COMPONENTS\n"):nets_start]
    nets_end = text.index("END NETS", nets_start)
    statement = []
    for line in text[nets_start:nets_end].splitlines()[1:]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            joined = " ".join(statement)
            statement = []
            head = re.split(r"\s\+\s", joined + " ", maxsplit=1)[0]
            words = head.split()
            name = unescape(words[1])
            use = re.search(r"\+ USE (\w+)", joined)
            model.net_use[name] = use.group(1) if use else "SIGNAL"
            pins = [(unescape(words[i + 1]), unescape(words[i + 2])) for i in range(2, len(words) - 3, 4)
                    if words[i] == "("]
            model.nets[name] = pins
            for pin in pins:
                if pin[0] != "PIN":
                    model.pin_net[pin] = name
    model.verilog = Path(verilog_path).read_text()
    return model


# QUERIES
def groups_of(model):
    found = {}
    for name in model.components:
        match = re.match(r"spare_(g\d+)_(\w+)$", name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2)] = name
    return dict(sorted(found.items(), key=lambda item: int(item[0][1:])))


def remove_flop(model, flop):
    """Take a flop out of its chain: its scan output's loads move to its scan input's net."""
    before = model.pin_net.get((flop, "SCD"))
    after = model.pin_net.get((flop, "Q"))
    if after is not None:
        for instance, pin in model.loads(after, [(flop, "Q")]):
            if instance == "PIN":
                model.nets[after].remove((instance, pin))
                if before is not None:
                    model.nets[before].append((instance, pin))
                continue
            model.connect(instance, pin, before)


def remove_group(model, cells):
    for role, name in cells.items():
        if role.startswith("flop"):
            remove_flop(model, name)
    for name in cells.values():
        model.remove(name)


# FAULTS OF A REAL LEVEL
def level_faults(model):
    groups = groups_of(model)
    if len(groups) < 3:
        raise SystemExit(f"make_cases: {len(groups)} spare groups in {model.design}, too few for the faults")
    names = list(groups)
    middle = names[len(names) // 2]
    other = names[len(names) // 2 + 1]
    cells = groups[middle]
    faults = []

    fault = model.copy()
    remove_group(fault, cells)
    faults.append(("group_removed", fault, f"FAIL names: group {middle} missing"))

    fault = model.copy()
    gated = sorted(net for net, pins in model.nets.items()
                   if any(i != "PIN" and model.components.get(i, [""])[0].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
                          and p == "GCLK" for i, p in pins))
    if gated:
        fault.connect(cells["flop_0"], "CLK", gated[0])
        faults.append(("flop_off_tree", fault, f"FAIL {middle}/clock: {cells['flop_0']}/CLK on {gated[0]} is gated by"))
    else:
        data = model.pin_net[(cells["flop_0"], "D")]
        fault.connect(cells["flop_0"], "CLK", data)
        faults.append(("flop_off_tree", fault, f"FAIL {middle}/clock: {cells['flop_0']}/CLK on {data} traces to"))

    fault = model.copy()
    fault.connect(cells["nand2_0"], "A", None)
    faults.append(("input_floating", fault, f"FAIL {middle}/ties: {cells['nand2_0']}/A floats"))

    fault = model.copy()
    register = next(name for name, entry in model.components.items()
                    if entry[0].startswith("sg13g2_sdfrbpq") and not name.startswith("spare_")
                    and (name, "Q") in model.pin_net)
    fault.connect(cells["flop_1"], "RESET_B", model.pin_net[(register, "Q")])
    faults.append(("reset_from_register", fault,
                   f"FAIL {middle}/reset: {cells['flop_1']}/RESET_B: {register} is a register's own output"))

    fault = model.copy()
    remove_flop(fault, cells["flop_0"])
    fault.connect(cells["flop_0"], "SCD", None)
    fault.connect(cells["flop_0"], "Q", None)
    faults.append(("off_chain", fault, f"FAIL {middle}/chain: {cells['flop_0']} is on no chain"))

    fault = model.copy()
    fault.connect(cells["inv_1"], "A", None)
    fault.connect(cells["buf"], "X", "spare_fault_net")
    fault.connect(cells["inv_1"], "A", "spare_fault_net")
    faults.append(("output_used", fault, f"FAIL {middle}/outputs: {cells['buf']}/X on spare_fault_net"))

    fault = model.copy()
    foreign = model.pin_net[(groups[other]["tie_3"], "L_LO")]
    fault.connect(cells["mux2"], "S", foreign)
    faults.append(("foreign_tie", fault, f"FAIL {middle}/ties: {cells['mux2']}/S on {foreign}, driven by "
                   f"{groups[other]['tie_3']}/L_LO"))

    fault = model.copy()
    fault.verilog_master[cells["xor2"]] = "sg13g2_xnor2_1"
    fault.changed.add(cells["xor2"])
    faults.append(("netlist_differs", fault, f"FAIL {middle}/netlist: {cells['xor2']} is sg13g2_xnor2_1 in the netlist"))

    fault = model.copy()
    spares = [entry for name, entry in model.components.items() if name.startswith("spare_")]
    die = [int(v) / 1000 for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                             model.def_head).groups()]
    corners = [(die[0], die[1]), (die[0], die[3] - ROW), (die[2] - 5, die[1]), (die[2] - 5, die[3] - ROW)]
    corner = max(corners, key=lambda c: min(abs(c[0] - e[2]) + abs(c[1] - e[3]) for e in spares))
    cell = next(name for name, entry in model.components.items()
                if entry[0] in ("sg13g2_nand2_1", "sg13g2_nor2_1") and not name.startswith("spare_"))
    fault.move(cell, *corner)
    faults.append(("far_cell", fault, f"the farthest {cell} "))

    fault = model.copy()
    for cells_of_group in groups.values():
        remove_group(fault, cells_of_group)
    faults.append(("no_spares", fault, "FAIL count: no spare cells"))

    return faults


# FAULTS OF THE TOP
def target_values(level, key):
    for line in TARGETS.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:2] == [level, key]:
            yield words[2:]


def pin_places(model):
    places = {}
    for statement in model.def_middle.split(";"):
        name = re.search(r"- (\S+) \+ NET", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if name and place:
            places[unescape(name.group(1))] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    return places


def top_faults(model, listing):
    groups = groups_of(model)
    domain_of = {}
    centre_of = {}
    for line in Path(listing).read_text().splitlines()[1:]:
        words = line.split()
        domain_of[words[0]] = words[3]
        centre_of[words[0]] = (float(words[1]), float(words[2]))
    faults = []

    # A minority of the nearest flops moved to a far release stage's reset,
    # and the spare flop with them.
    neighbours = int(next(target_values("*", "reset_neighbours"))[0])
    minority = (neighbours - 1) // 2
    group = [g for g in groups if domain_of.get(g) == "clk"][-1]
    spare = groups[group]["flop_0"]
    spot = model.components[spare][2:4]

    def distance(name):
        entry = model.components[name]
        return abs(entry[2] - spot[0]) + abs(entry[3] - spot[1])

    sources = [net for values in target_values("irc_top", "reset") if values[:2] == ["clk", "net"]
               for net in values[2:] if model.nets.get(net)]
    if not sources:
        raise SystemExit("make_cases: no released reset net of the targets in the top")
    far = max(sources, key=lambda net: min(distance(i) for i, _ in model.nets[net] if i in model.components))
    flops = sorted((name for name, entry in model.components.items()
                    if entry[0].startswith("sg13g2_sdfrbpq") and not name.startswith("spare_")
                    and (name, "RESET_B") in model.pin_net), key=distance)
    fault = model.copy()
    for name in flops[:minority] + [spare]:
        fault.connect(name, "RESET_B", far)
    faults.append(("reset_minority", fault, f"FAIL {group}/reset: {spare}/RESET_B on {far}, the source of only"))

    # The reg_clk group taken 200 um east, level with the port's northmost pin.
    for domain, _, *patterns in target_values("irc_top", "port"):
        places = pin_places(model)
        pins = [name for name in places if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        group = next((g for g in groups if domain_of.get(g) == domain), None)
        if not pins or group is None:
            raise SystemExit(f"make_cases: no {domain} group or no pins {' '.join(patterns)} in the top")
        top_y = max(places[name][1] for name in pins)
        lowest = min(pins, key=lambda name: places[name][1])
        shift = (200.0, top_y - centre_of[group][1])
        fault = model.copy()
        for name in groups[group].values():
            entry = fault.components[name]
            fault.move(name, round(entry[2] + shift[0], 3), round(entry[3] + shift[1], 3))
        faults.append((f"{domain}_group_moved", fault, f"FAIL {group}/port: {lowest} is"))
    return faults


# SYNTHETIC LEVELS
class Builder:
    def __init__(self, design, width, height):
        self.model = Model()
        self.model.design = design
        self.width = width
        self.height = height
        self.ports = []

    def cell(self, name, master, x, y, **pins):
        self.model.add(name, master, x, y, **pins)

    def port(self, name, direction, net=None, place=None):
        net = net or name
        self.model.nets.setdefault(net, []).append(("PIN", name))
        self.ports.append((name, direction, net, place))

    def group(self, prefix, x, y, clock, reset, scan_in, scan_enable):
        """A spare group in rows at (x, y); returns the chain's net after it."""
        offset, row = 0.0, 0
        ties = {}
        for role, master, _ in MEMBERS:
            if offset + WIDTHS[master] > 40 and offset > 0:
                offset, row = 0.0, row + 1
            self.cell(f"{prefix}_{role}", master, round(x + offset, 2), round(y + row * ROW, 2))
            offset += WIDTHS[master]
            if role.startswith("tie"):
                ties[role] = f"{prefix}_{role}"
                self.model.connect(ties[role], "L_LO", ties[role])
        for role, master, pins in MEMBERS:
            for pin, tie in pins.items():
                self.model.connect(f"{prefix}_{role}", pin, ties[tie])
        net = scan_in
        for flop in ("flop_0", "flop_1"):
            name = f"{prefix}_{flop}"
            for pin, value in (("CLK", clock), ("RESET_B", reset), ("SCD", net), ("SCE", scan_enable)):
                self.model.connect(name, pin, value)
            net = f"{name}_q"
            self.model.connect(name, "Q", net)
        return net

    def flops(self, prefix, count, x, y, clock, reset, scan_in, scan_enable):
        """Functional flops, each loading a NAND2 of its own; returns the chain's net after them."""
        net = scan_in
        for index in range(count):
            name = f"{prefix}_reg_{index}"
            self.cell(f"{prefix}_logic_{index}", "sg13g2_nand2_1", x + 20 * index, y + ROW,
                      A=net if index else None, B=None, Y=f"{prefix}_d_{index}")
            self.cell(name, "sg13g2_sdfrbpq_1", x + 20 * index, y, CLK=clock, RESET_B=reset,
                      SCD=net, SCE=scan_enable, D=f"{prefix}_d_{index}", Q=f"{prefix}_q_{index}")
            net = f"{prefix}_q_{index}"
        return net

    def finish(self):
        model = self.model
        model.def_head = (f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {model.design} ;\n"
                          f"UNITS DISTANCE MICRONS 1000 ;\n"
                          f"DIEAREA ( 0 0 ) ( {round(self.width * 1000)} {round(self.height * 1000)} ) ;\n")
        pins = [f"    - {escape_def(name)} + NET {escape_def(net)} + DIRECTION {direction} + USE SIGNAL"
                + (f" + PLACED ( {round(place[0] * 1000)} {round(place[1] * 1000)} ) N" if place else "") + " ;\n"
                for name, direction, net, place in self.ports]
        model.def_middle = f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n"
        model.net_use = {}
        buses = {}
        for name, direction, _, _ in self.ports:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base = match.group(1) if match else name
            buses.setdefault(base, [direction, []])[1].append(int(match.group(2)) if match else None)
        lines = [f"module {model.design} ({', '.join(buses)});"]
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:0] " if bits[0] is not None else ""
            lines.append(f" {direction.lower()} {width}{base};")
        port_nets = {net for _, _, net, _ in self.ports}
        for net in sorted(set(model.nets) - port_nets):
            lines.append(f" wire {verilog_name(net)};")
        for name, (master, *_rest) in model.components.items():
            lines.append(f" {master} {verilog_name(name)}({model.connections(name)});")
        lines.append("endmodule")
        model.verilog = "\n".join(lines) + "\n"
        model.raw_components = {}
        model.changed = set()
        return model


def band_case(tree):
    """A partition-like level: two groups in one chain, before or after the clock tree."""
    level = Builder("irc_band", 400, 200)
    for name, direction in (("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"),
                            ("scan_in[0]", "INPUT")):
        level.port(name, direction)
    level.port("scan_out[0]", "OUTPUT", "scan_out_net")
    level.cell("clk_port_buf", "sg13g2_buf_16", 10, 100, A="clk", X="clk_buffered")
    level.cell("input_rst", "sg13g2_buf_2", 10, 120, A="rst_n", X="rst_buffered")
    level.cell("fanout_rst", "sg13g2_buf_4", 150, 120, A="rst_buffered", X="rst_fanout")
    level.cell("input_scan_en", "sg13g2_buf_2", 10, 110, A="scan_en", X="scan_en_buffered")
    if tree:
        level.cell("clkbuf_0_clk", "sg13g2_buf_16", 200, 100, A="clk_buffered", X="clknet_0_clk")
        level.cell("clkbuf_leaf_0_clk", "sg13g2_buf_8", 100, 100, A="clknet_0_clk", X="clknet_leaf_0_clk")
        level.cell("clkbuf_leaf_1_clk", "sg13g2_buf_8", 300, 100, A="clknet_0_clk", X="clknet_leaf_1_clk")
        leaves = ["clknet_leaf_0_clk", "clknet_leaf_1_clk"]
    else:
        leaves = ["clk_buffered", "clk_buffered"]
    level.cell("u_gate", "sg13g2_slgcp_1", 170, 110, CLK=leaves[0], GATE="rst_fanout", SCE="scan_en_buffered",
               GCLK="gated_clk")
    net = level.flops("west", 3, 40, 40, leaves[0], "rst_fanout", "scan_in[0]", "scan_en_buffered")
    net = level.group("spare_g00", 60, 60, leaves[0], "rst_fanout", net, "scan_en_buffered")
    net = level.flops("gated", 2, 150, 100, "gated_clk", "rst_fanout", net, "scan_en_buffered")
    level.cell("hold_scan", "sg13g2_dlygate4sd3_1", 250, 80, A=net, X="hold_scan_net")
    net = level.group("spare_g01", 260, 60, leaves[1], "rst_buffered", "hold_scan_net", "scan_en_buffered")
    net = level.flops("east", 3, 300, 40, leaves[1], "rst_buffered", net, "scan_en_buffered")
    level.cell("scan_out_buffer", "sg13g2_buf_4", 330, 20, A=net, X="scan_out_net")
    return level.finish()


def top_case():
    """A top-like level: a partition in the clk chain, release stages, and a reg_clk group."""
    level = Builder("irc_top", 600, 200)
    for name in ("clk", "rst_n", "scan_en", "scan_mode", "scan_in[0]", "scan_in[1]"):
        level.port(name, "INPUT")
    for index, (name, direction) in enumerate((("reg_clk", "INPUT"), ("reg_rst_n", "INPUT"), ("reg_req", "INPUT"),
                                                ("reg_ack", "OUTPUT"))):
        level.port(name, direction, place=(0.15, 120 + 3.36 * index))
    level.port("scan_out[0]", "OUTPUT", "net")
    level.port("scan_out[1]", "OUTPUT", "net1")
    level.model.components["u_band0"] = ["irc_band", "FIXED", 300, 100, "N"]
    level.model.connect("u_band0", "clk", "clk")
    level.model.connect("u_band0", "scan_in[0]", "scan_in[0]")
    level.model.connect("u_band0", "scan_out[0]", "u_band0_scan_out_0")
    level.model.connect("u_band0", "rst_n", "u_chn_pin0.rst_n")

    # Synchronizers
    level.cell("u_clk_reset.u_sync.stage1$_DFF_PN0_", "sg13g2_sdfrbpq_1", 10, 100, CLK="clk", RESET_B="rst_n",
               D="tie_sync", SCE="scan_en", Q="u_clk_reset.u_sync.stage1")
    level.cell("u_clk_reset.u_sync.stage2$_DFF_PN0_", "sg13g2_sdfrbpq_1", 30, 100, CLK="clk", RESET_B="rst_n",
               D="u_clk_reset.u_sync.stage1", SCD="u_clk_reset.u_sync.stage1", SCE="scan_en",
               Q="u_clk_reset.released")
    level.cell("tie_sync_cell", "sg13g2_tiehi", 50, 100, L_HI="tie_sync")
    level.cell("_100_", "sg13g2_mux2_1", 60, 104, A0="u_clk_reset.released", A1="rst_n", S="scan_mode",
               X="clk_rst_n")
    level.cell("u_reg_reset.u_sync.stage1$_DFF_PN0_", "sg13g2_sdfrbpq_1", 10, 180, CLK="reg_clk",
               RESET_B="reg_rst_n", D="tie_sync", SCD="scan_in[1]", SCE="scan_en", Q="u_reg_reset.u_sync.stage1")
    level.cell("u_reg_reset.u_sync.stage2$_DFF_PN0_", "sg13g2_sdfrbpq_1", 30, 180, CLK="reg_clk",
               RESET_B="reg_rst_n", D="u_reg_reset.u_sync.stage1", SCD="u_reg_reset.u_sync.stage1",
               SCE="scan_en", Q="u_reg_reset.released")
    level.cell("_101_", "sg13g2_mux2_1", 60, 180, A0="u_reg_reset.released", A1="reg_rst_n", S="scan_mode",
               X="reg_clk_rst_n")

    # Release stages
    for stage, net, x in (("u_release0", "u_chn_pin0.rst_n", 340), ("u_release_control", "control_rst_n", 100)):
        level.cell(f"{stage}/released$_DFF_PN0_", "sg13g2_sdfrbpq_1", x, 30, CLK="clk", RESET_B="clk_rst_n",
                   D="tie_sync", SCE="scan_en", Q=f"{stage}/released")
        level.cell(f"{stage}/_7_", "sg13g2_nand2_2", x + 20, 30, A=f"{stage}/released", B="scan_mode", Y=net)

    # Chains: scan_in[0] through the partition and the clk flops, scan_in[1] through reg_clk
    net = "u_band0_scan_out_0"
    level.model.connect("u_clk_reset.u_sync.stage1$_DFF_PN0_", "SCD", net)
    net = "u_clk_reset.released"
    level.model.connect("u_release_control/released$_DFF_PN0_", "SCD", net)
    net = "u_release_control/released"
    level.model.connect("u_release0/released$_DFF_PN0_", "SCD", net)
    net = "u_release0/released"
    net = level.flops("control", 8, 80, 60, "clk", "control_rst_n", net, "scan_en")
    net = level.group("spare_g00", 100, 80, "clk", "control_rst_n", net, "scan_en")
    net = level.flops("strip", 8, 360, 60, "clk", "u_chn_pin0.rst_n", net, "scan_en")
    net = level.group("spare_g01", 380, 80, "clk", "u_chn_pin0.rst_n", net, "scan_en")
    level.cell("scan_out_buffer_clk_0", "sg13g2_buf_4", 450, 20, A=net, X="net")
    net = "u_reg_reset.released"
    net = level.flops("port", 3, 20, 150, "reg_clk", "reg_clk_rst_n", net, "scan_en")
    net = level.group("spare_g02", 40, 130, "reg_clk", "reg_clk_rst_n", net, "scan_en")
    level.cell("scan_out_buffer_reg_clk_0", "sg13g2_buf_4", 100, 190, A=net, X="net1")
    return level.finish()


def case_targets(folder):
    lines = []
    ranges = {("irc_band", "groups"): "2 2", ("irc_band", "domain"): "clk 2 2",
              ("irc_top", "groups"): "3 3", ("irc_top", "domain"): ""}
    for line in TARGETS.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and (words[0], words[1]) in ranges:
            if words[1] == "domain" and words[0] == "irc_top":
                line = f"irc_top domain {words[2]} {'2 2' if words[2] == 'clk' else '1 1'}"
            else:
                line = f"{words[0]} {words[1]} {ranges[(words[0], words[1])]}"
        lines.append(line)
    (folder / "targets.txt").write_text("\n".join(lines) + "\n")


def synthetic_cases():
    band = band_case(tree=True)
    placed = band_case(tree=False)
    top = top_case()
    groups = groups_of(band)
    g00, g01 = groups["g00"], groups["g01"]
    cases = [("good_band_tree", band, "pass", "-"), ("good_band_placed", placed, "pass", "-"),
             ("good_top", top, "pass", "-")]

    def case(name, base, item):
        model = base.copy()
        cases.append((name, model, "fail", item))
        return model

    remove_group(case("group_removed", band, "names"), g00)
    remove_group(case("too_few_groups", band, "count"), g01)
    model = case("no_spares", band, "count")
    for cells in groups.values():
        remove_group(model, cells)

    case("gated_leaf", band, "g00/clock").connect(g00["flop_0"], "CLK", "gated_clk")
    # A leaf of the spares' own is part of the tree; a net above the leaves is not.
    model = band.copy()
    cases.append(("good_lone_leaf", model, "pass", "-"))
    model.add("clkbuf_leaf_2_clk", "sg13g2_buf_8", 270, 100, A="clknet_0_clk", X="clknet_leaf_2_clk")
    model.connect(g01["flop_0"], "CLK", "clknet_leaf_2_clk")
    model.connect(g01["flop_1"], "CLK", "clknet_leaf_2_clk")
    model = case("above_leaves", band, "g01/clock")
    model.connect(g01["flop_0"], "CLK", "clknet_0_clk")
    case("clock_from_data", band, "g00/clock").connect(g00["flop_1"], "CLK", "west_d_0")
    model = case("clock_from_port", band, "g00/clock")
    model.nets["test_clk"] = [("PIN", "test_clk")]
    model.def_middle = re.sub(r"^PINS (\d+) ;", lambda match: f"PINS {int(match.group(1)) + 1} ;",
                              model.def_middle.replace("END PINS", "    - test_clk + NET test_clk + DIRECTION INPUT "
                                                       "+ USE SIGNAL ;\nEND PINS"), flags=re.M)
    for name in ("west_reg_0", "west_reg_1", "west_reg_2", g00["flop_0"], g00["flop_1"]):
        model.connect(name, "CLK", "test_clk")

    case("floating_input", band, "g00/ties").connect(g00["a21oi"], "B1", None)
    case("flop_data_used", band, "g00/ties").connect(g00["flop_0"], "D", "west_d_0")
    case("foreign_tie", band, "g00/ties").connect(g00["xor2"], "A", g01["tie_2"])
    case("functional_input", band, "g00/ties").connect(g00["o21ai"], "A1", "west_d_1")
    model = case("tie_overload", band, "g01/ties")
    for role in ("nor2_1", "a21oi"):
        for pin in ("A", "B", "A1", "A2", "B1"):
            if (g01[role], pin) in model.pin_net:
                model.connect(g01[role], pin, g01["tie_0"])
    case("tie_on_functional", band, "g00/ties").connect("west_logic_0", "A", g00["tie_3"])

    model = case("output_used", band, "g00/outputs")
    model.connect(g00["nand2_1"], "Y", "west_d_2_spare")
    model.connect("west_reg_2", "D", "west_d_2_spare")
    case("diode_connected", band, "g01/outputs").connect(g01["diode_1"], "A", "rst_buffered")

    model = case("reset_inverted", band, "g00/reset")
    model.add("reset_inverter", "sg13g2_inv_1", 70, 100, A="rst_fanout", Y="rst_inverted")
    model.connect(g00["flop_0"], "RESET_B", "rst_inverted")
    case("reset_from_register", band, "g01/reset").connect(g01["flop_1"], "RESET_B", "east_q_0")
    case("reset_tied", band, "g01/reset").connect(g01["flop_0"], "RESET_B", g01["tie_0"])

    model = case("chain_skipped", band, "g01/chain")
    remove_flop(model, g01["flop_1"])
    model.connect(g01["flop_1"], "SCD", None)
    model.connect(g01["flop_1"], "Q", None)
    case("chain_broken", band, "g00/chain").connect("east_reg_1", "SCD", None)
    case("chain_short", band, "g00/chain").connect("gated_reg_0", "Q", "west_q_0")
    model = case("chain_forked", band, "g00/chain")
    model.add("stray_reg", "sg13g2_sdfrbpq_1", 40, 80, CLK="clknet_leaf_0_clk", RESET_B="rst_fanout",
              SCE="scan_en_buffered", SCD="west_q_0")
    case("scan_enable_tied", band, "g00/chain").connect(g00["flop_0"], "SCE", g00["tie_1"])

    case("far_cell", band, "distance").move("east_logic_2", 395, 195)
    case("group_spread", band, "g01/place").move(g01["diode_1"], 150, 10)
    case("wrong_master", band, "g00/cells").components[g00["inv_0"]][0] = "sg13g2_inv_2"
    case("unknown_master", band, "inputs").components["west_logic_2"][0] = "sg13g2_nand2_9"
    case("missing_cell", band, "g00/cells").remove(g00["delay"])

    model = case("netlist_master", band, "g00/netlist")
    model.verilog_master[g00["mux2"]] = "sg13g2_mux2_2"
    model.changed.add(g00["mux2"])
    model = case("netlist_pin", band, "g01/netlist")
    model.verilog = model.verilog.replace(f".A({g01['tie_2']})", f".A({g01['tie_1']})", 1)
    model = case("netlist_extra", band, "netlist/spares")
    model.verilog = model.verilog.replace("endmodule", " sg13g2_inv_1 spare_g07_inv_0(.A(west_d_0));\nendmodule")
    model = case("netlist_constant", band, "g00/netlist")
    model.verilog = model.verilog.replace(f".A({g00['inv_0'].replace('inv_0', 'tie_3')})", ".A(1'b0)", 1)

    top_groups = groups_of(top)
    t00, t01, t02 = top_groups["g00"], top_groups["g01"], top_groups["g02"]
    case("reset_synchronizer", top, "g00/reset").connect(t00["flop_0"], "RESET_B", "clk_rst_n")
    case("reset_release_register", top, "g01/reset").connect(t01["flop_1"], "RESET_B", "u_release0/released")
    case("reset_other_stage", top, "g01/reset").connect(t01["flop_0"], "RESET_B", "control_rst_n")
    case("reset_port", top, "g02/reset").connect(t02["flop_0"], "RESET_B", "reg_rst_n")
    model = case("reg_group_on_clk", top, "domains")
    for flop in ("flop_0", "flop_1"):
        model.connect(t02[flop], "CLK", "clk")
        model.connect(t02[flop], "RESET_B", "control_rst_n")
    model = case("reset_synchronizer_shared", top, "g01/reset")
    for name in [f"strip_reg_{index}" for index in range(8)] + [t01["flop_0"], t01["flop_1"]]:
        model.connect(name, "RESET_B", "clk_rst_n")
    model = case("reset_tie_in_stage", top, "g01/reset")
    model.add("u_release0/one", "sg13g2_tiehi", 340, 40, L_HI="u_release0/one")
    for name in [f"strip_reg_{index}" for index in range(8)] + [t01["flop_0"], t01["flop_1"]]:
        model.connect(name, "RESET_B", "u_release0/one")
    model = case("group_two_domains", top, "g02/clock")
    model.connect(t02["flop_1"], "CLK", "clk")
    model.connect(t02["flop_1"], "RESET_B", "control_rst_n")
    model = case("reset_stage_register", top, "g01/reset")
    for index in range(8):
        model.connect(f"strip_reg_{index}", "RESET_B", "u_release0/released")
    for flop in ("flop_0", "flop_1"):
        model.connect(t01[flop], "RESET_B", "u_release0/released")
    model = case("chain_other_domain", top, "g02/chain")
    remove_flop(model, t02["flop_0"])
    remove_flop(model, t02["flop_1"])
    model.connect(t02["flop_0"], "SCD", "strip_q_7")
    model.connect(t02["flop_0"], "Q", "moved_q_0")
    model.connect(t02["flop_1"], "SCD", "moved_q_0")
    model.connect(t02["flop_1"], "Q", "moved_q_1")
    model.connect(t01["flop_0"], "SCD", "moved_q_1")

    # A minority of the nearest flops on another release stage, with one
    # spare flop, and an even split and a majority of them, which pass.
    model = case("reset_minority", top, "g01/reset")
    for name in ["strip_reg_0", "strip_reg_1", "strip_reg_2", t01["flop_0"]]:
        model.connect(name, "RESET_B", "control_rst_n")
    model = top.copy()
    cases.append(("good_reset_even_split", model, "pass", "-"))
    for name in ["strip_reg_0", "strip_reg_1", "strip_reg_2", "strip_reg_3", t01["flop_0"]]:
        model.connect(name, "RESET_B", "control_rst_n")
    model = top.copy()
    cases.append(("good_reset_majority", model, "pass", "-"))
    for name in ["strip_reg_0", "strip_reg_1", "strip_reg_2"]:
        model.connect(name, "RESET_B", "control_rst_n")

    model = case("reg_group_off_port", top, "g02/port")
    for name in t02.values():
        model.move(name, model.components[name][2] + 120, model.components[name][3])
    model = case("reg_pin_unplaced", top, "g02/port")
    model.def_middle = re.sub(r"(- reg_req \+ .*?) \+ PLACED \( \d+ \d+ \) N", r"\1", model.def_middle)
    model = case("reg_group_far", top, "g02/clock")
    for name in t02.values():
        model.move(name, model.components[name][2] + 440, model.components[name][3] - 60)
    model = case("partition_not_crossed", top, "g00/chain")
    model.connect("u_band0", "scan_out[0]", None)
    return cases


def damaged_cases(folder, cases):
    """Cases whose files are cut, garbled or missing, made from the good partition case."""
    good = folder / "good_band_tree"
    damaged = []
    text = (good / "irc_band.def").read_text()
    folder_of = {}
    nets = text.index("\nNETS ")
    folder_of["cut_statement"] = (text[:nets + 200], None, "inputs")
    whole = text.index(" ;\n", nets + 200) + 3
    folder_of["truncated_def"] = (text[:whole], None, "inputs")
    garbled = re.sub(r"(- spare_g00_nand2_0 sg13g2_nand2_1 \+ PLACED \( \d+) \d+ \)", r"\1 )", text)
    folder_of["garbled_component"] = (garbled, None, "def")
    wrong_count = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, flags=re.M)
    folder_of["component_count"] = (wrong_count, None, "inputs")
    netlist = (good / "irc_band.v").read_text()
    folder_of["garbled_netlist"] = (None, netlist.replace(" sg13g2_xor2_1 spare_g01_xor2(", " sg13g2_xor2_1 spare_g01_xor2 .(", 1),
                                    "inputs")
    folder_of["missing_netlist"] = (None, "", "inputs")
    folder_of["other_design"] = (text.replace("DESIGN irc_band ;", "DESIGN irc_top ;"), None, "def")
    for name, (def_text, verilog_text, item) in folder_of.items():
        target = folder / name
        target.mkdir(parents=True, exist_ok=True)
        (target / "irc_band.def").write_text(def_text if def_text is not None else text)
        if verilog_text == "":
            (target / "irc_band.v").unlink(missing_ok=True)
        else:
            (target / "irc_band.v").write_text(verilog_text if verilog_text is not None else netlist)
        damaged.append((name, "irc_band", "fail", item))
    return damaged


# MAIN
def main(arguments):
    if len(arguments) == 2 and arguments[0] == "cases":
        folder = Path(arguments[1])
        folder.mkdir(parents=True, exist_ok=True)
        case_targets(folder)
        listing = []
        for name, model, verdict, item in synthetic_cases():
            model.write(folder / name, model.design)
            listing.append((name, model.design, verdict, item))
        listing += damaged_cases(folder, listing)
        (folder / "expected.txt").write_text("".join(f"{' '.join(entry)}\n" for entry in listing))
        print(f"make_cases: {len(listing)} cases in {folder}")
    elif len(arguments) in (4, 5) and arguments[0] == "faults":
        folder = Path(arguments[3])
        folder.mkdir(parents=True, exist_ok=True)
        model = read_level(arguments[1], arguments[2])
        if model.design == "irc_top" and len(arguments) < 5:
            sys.exit("make_cases: the top's faults need the level's group listing")
        faults = top_faults(model, arguments[4]) if model.design == "irc_top" else level_faults(model)
        with open(folder / "expected.txt", "w") as listing:
            for name, fault, expected in faults:
                fault.write(folder / name, model.design)
                listing.write(f"{name}|{expected}\n")
        print(f"make_cases: faults of {arguments[1]} in {folder}")
    else:
        sys.exit("usage: make_cases.py cases FOLDER | make_cases.py faults DEF NETLIST FOLDER [GROUPS]")


if __name__ == "__main__":
    main(sys.argv[1:])
