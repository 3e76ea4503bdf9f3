import os
import re
import sys

import odb

PARTITION_DB = os.environ["PARTITION_DB"]
PARTITION_LEF = os.environ["PARTITION_LEF"]
ANTENNA_LEF = os.environ["ANTENNA_LEF"]
PARTITION = os.environ.get("PARTITION_NAME", "irc_band")
TECH_LEF = os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_tech.lef")


def fail(message):
    print("partition antennas: " + message, file=sys.stderr)
    sys.exit(1)


def total(entries):
    return sum(area for area, _ in entries)


# AREAS OF THE PARTITION'S PIN NETS
# Gate area is that of every cell input on the pin's net, memory inputs
# included; the search stops there. The metal is the routed segments' area
# by layer, via pads left out. The abstract claims no diffusion on any pin:
# a driver or diode counts only from the metal that joins it to a gate, and
# inside the partition that may be a metal above the pin's, so the level
# above gives each gate on a partition pin's net a diode of its own.
def wire_areas(net, microns):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer()
            area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / microns**2
            areas[layer.getName()] = areas.get(layer.getName(), 0.0) + area
    return areas


db = odb.dbDatabase.create()
if odb.read_db(db, PARTITION_DB) is None:
    fail("cannot read " + PARTITION_DB)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
levels = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers()}

values = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    net = bterm.getNet()
    if net is None:
        fail("pin %s has no net" % bterm.getName())
    gate = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += total(mterm.getDefaultAntennaModel().getGateArea())
    if bterm.getIoType() == "INPUT" and gate == 0.0:
        fail("input pin %s reaches no gate with an antenna value" % bterm.getName())
    values[bterm.getName()] = (gate, wire_areas(net, microns))

# ABSTRACT WITH ANTENNA VALUES
# The lines go after each signal pin's USE statement. Every signal pin of
# the abstract must be a pin of the database, and the reverse.
def antenna_lines(name):
    gate, metal = values[name]
    lines = []
    if gate > 0:
        lines.append("    ANTENNAGATEAREA %.4f ;" % gate)
    for layer in sorted(metal, key=levels.get):
        lines.append("    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" % (metal[layer], layer))
    return lines


text = open(PARTITION_LEF).read().split("\n")
output = []
pin = None
written = set()
for line in text:
    match = re.match(r"\s*PIN (\S+)\s*$", line)
    if match:
        pin = match.group(1)
    if "ANTENNA" in line:
        fail("the abstract already carries antenna values: " + line.strip())
    output.append(line)
    if pin is not None and re.match(r"\s*USE (SIGNAL|CLOCK) ;", line):
        if pin not in values:
            fail("abstract pin %s is no signal pin of the database" % pin)
        output.extend(antenna_lines(pin))
        written.add(pin)
    if pin is not None and re.match(r"\s*END %s\s*$" % re.escape(pin), line):
        pin = None
missing = sorted(set(values) - written)
if missing:
    fail("database pins without a signal pin in the abstract: " + " ".join(missing))

os.makedirs(os.path.dirname(ANTENNA_LEF) or ".", exist_ok=True)
with open(ANTENNA_LEF, "w") as out:
    out.write("\n".join(output))

# READ BACK
# The new abstract is read into an empty database with the kit's
# technology, and every value must come back as written.
check = odb.dbDatabase.create()
odb.read_lef(check, TECH_LEF)
library = odb.read_lef(check, ANTENNA_LEF)
if library is None:
    fail("cannot read back " + ANTENNA_LEF)
master = check.findMaster(PARTITION)
if master is None:
    fail("%s has no macro %s" % (ANTENNA_LEF, PARTITION))
for name, (gate, metal) in values.items():
    mterm = master.findMTerm(name)
    read_gate = total(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    read_diffusion = total(mterm.getDiffArea())
    if abs(read_gate - gate) > 1e-4 or read_diffusion != 0.0:
        fail("pin %s reads back gate %.4f diffusion %.4f" % (name, read_gate, read_diffusion))

inputs = [name for name in values if values[name][0] > 0]
print("partition pins with antenna values: %d" % len(values))
print("pins that reach a gate: %d, largest gate area %.4f um2" % (
    len(inputs), max(values[name][0] for name in inputs)))
worst = max(values, key=lambda name: sum(values[name][1].values()))
print("largest partition metal: %s, %.1f um2" % (worst, sum(values[worst][1].values())))
print("written: " + ANTENNA_LEF)
