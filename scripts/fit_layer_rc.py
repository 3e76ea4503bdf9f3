#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed level's extraction.

The kit's layer values in the flow's platform (its setRC.tcl) were fitted on
small designs. Where signal nets run densely on Metal5, as along the top's
strip, they understate its capacitance by a factor of about 2.5, so global
routing and the repairs that follow it time long nets far too fast.

This script reads the routed DEF and the nominal (typical) SPEF of one level,
measures each signal net's routed length on each layer and counts its vias,
and fits
    C_net = sum over layers of c_layer * length_layer + c_via * vias
    R_net = sum over layers of r_layer * length_layer + r_via * vias
by least squares over every net longer than 20 um (R over nets longer than
200 um, where wire dominates the via count). It writes a Tcl file with one
set_layer_rc per layer and corner: the slow corner's capacitance is the
nominal fit times 1.12 and the fast corner's times 0.88, as in the flow's own
extraction. Resistance is the same at every corner, as in that extraction.
The fitted resistance of a via is written for Via1 to Via4; a via's small
capacitance is left out.

    python3 scripts/fit_layer_rc.py DEF TYP_SPEF RUN_NAME OUT.tcl

A layer with under 1 mm of routing keeps the platform's value. The script
fails when it reads no signal net or when a fitted value is not positive.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# The thin metals' cuts, which make up nearly all of a signal net's vias.
VIAS = ["Via1", "Via2", "Via3", "Via4"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88, "typ": 1.0}
MIN_TOTAL_UM = 1000.0


def routed_lengths(path):
    """Length in um on each layer of each signal net of a DEF."""
    units = None
    lengths = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                joined = " ".join(text)
                if "+ USE SIGNAL" in joined:
                    per_layer = {}
                    for segment in re.split(r"\b(?:ROUTED|NEW)\b", joined)[1:]:
                        layer = segment.split()[0]
                        # A RECT patch gives offsets, not points.
                        segment = segment.split("RECT")[0]
                        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment)
                        last_x = last_y = None
                        length = 0
                        for x, y in points:
                            x = last_x if x == "*" else int(x)
                            y = last_y if y == "*" else int(y)
                            if last_x is not None:
                                length += abs(x - last_x) + abs(y - last_y)
                            last_x, last_y = x, y
                        per_layer[layer] = per_layer.get(layer, 0.0) + length
                        if re.search(r"\)\s+Via", segment):
                            per_layer["vias"] = per_layer.get("vias", 0.0) + units
                    if per_layer:
                        lengths[name] = per_layer
                name = None
    if units is None:
        raise SystemExit(f"fit_layer_rc: no UNITS DISTANCE in {path}")
    return {net: {layer: value / units for layer, value in per_layer.items()}
            for net, per_layer in lengths.items()}


def spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    caps = {}
    resistance = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                caps[current] = float(fields[2]) * 1000.0
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
            elif current is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return caps, resistance


def fit(lengths, values, shortest):
    """Least squares over the layers' lengths and the net's via count."""
    rows = []
    targets = []
    for net, per_layer in lengths.items():
        wire = sum(per_layer.get(layer, 0.0) for layer in LAYERS)
        if net in values and wire > shortest:
            rows.append([per_layer.get(layer, 0.0) for layer in LAYERS + ["vias"]])
            targets.append(values[net])
    if not rows:
        raise SystemExit("fit_layer_rc: no signal net matched between DEF and SPEF")
    matrix = np.array(rows)
    solution, *_ = np.linalg.lstsq(matrix, np.array(targets), rcond=None)
    return dict(zip(LAYERS + ["vias"], solution)), dict(zip(LAYERS, matrix.sum(axis=0))), len(rows)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, spef_path, run, out = sys.argv[1:]
    lengths = routed_lengths(def_path)
    caps, resistance = spef_totals(spef_path)
    cap_fit, totals, cap_nets = fit(lengths, caps, 20.0)
    res_fit, _, res_nets = fit(lengths, resistance, 200.0)
    used = [layer for layer in LAYERS if totals[layer] >= MIN_TOTAL_UM]
    if res_fit["vias"] <= 0:
        raise SystemExit(f"fit_layer_rc: via resistance fitted to {res_fit['vias']:.2f} ohm")
    for layer in used:
        if cap_fit[layer] <= 0 or res_fit[layer] <= 0:
            raise SystemExit(f"fit_layer_rc: {layer} fitted to C {cap_fit[layer]:.4f} fF/um, "
                             f"R {res_fit[layer]:.4f} ohm/um")
    weight = sum(totals[layer] for layer in used)
    mean_cap = sum(cap_fit[layer] * totals[layer] for layer in used) / weight
    mean_res = sum(res_fit[layer] * totals[layer] for layer in used) / weight
    lines = [
        f"# Generated by scripts/fit_layer_rc.py from the routed DEF and the nominal",
        f"# extraction of run {run} ({cap_nets} nets for capacitance, {res_nets} for",
        f"# resistance); regenerate it rather than edit it.",
        "# Units: kohm and pF per um. The slow corner takes 1.12 times the nominal",
        "# capacitance and the fast corner 0.88, as the flow's extraction does.",
        "# Routed length in this fit, in mm: " + ", ".join(
            f"{layer} {totals[layer] / 1000.0:.1f}" for layer in LAYERS),
    ]
    for corner, scale in CORNER_SCALE.items():
        lines.append(f"if {{[lsearch -exact $::env(CORNERS) {corner}] >= 0}} {{")
        for layer in used:
            lines.append(f"  set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {res_fit[layer] / 1000.0:.5e} "
                         f"-capacitance {cap_fit[layer] * scale / 1000.0:.5e}")
        for via in VIAS:
            lines.append(f"  set_layer_rc -corner {corner} -via {via} "
                         f"-resistance {res_fit['vias'] / 1000.0:.5e}")
        lines.append(f"  set_wire_rc -corner {corner} -signal "
                     f"-resistance {mean_res / 1000.0:.5e} "
                     f"-capacitance {mean_cap * scale / 1000.0:.5e}")
        lines.append("}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"per via     C {cap_fit['vias']:.4f} fF (not written)  R {res_fit['vias']:.2f} ohm")
    for layer in LAYERS:
        print(f"{layer:10s} C {cap_fit[layer]:.4f} fF/um  R {res_fit[layer]:.4f} ohm/um  "
              f"over {totals[layer] / 1000.0:.1f} mm")


if __name__ == "__main__":
    main()
