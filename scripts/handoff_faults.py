#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil

# FAULTS
# Each fault is put into its own copy of a level's views, and the view
# check must fail on every item listed with it. The timing fault needs a
# timing session on its copy before the check.
FAULTS = {
    "lef_outline": ["lef/outline"],
    "lef_direction": ["lef/pins"],
    "netlist_module": ["netlist/modules"],
    "netlist_cell": ["netlist/cells"],
    "netlist_fill": ["gds/instances"],
    "gds_instance": ["gds/instances", "gds/provenance"],
    "gds_empty": ["gds/cells"],
    "liberty_direction": ["liberty/slow/pins"],
    "liberty_supply": ["liberty/slow/supplies"],
    "liberty_corner": ["liberty/corners"],
    "spef_name": ["spef/slow/names"],
    "spef_missing": ["spef/slow/coverage"],
    "spef_corner": ["spef/corners"],
    "sdc_source": ["sdc/func/slow/self-contained"],
    "sdc_object": ["sdc/func/fast/objects"],
    "sdc_mode": ["sdc/modes"],
    "report_database": ["provenance/database"],
    "timing_period": ["timing/func/slow"],
}


def edit(path, pattern, replacement, count=1, flags=0):
    with open(path) as stream:
        text = stream.read()
    text, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if made == 0:
        raise SystemExit(f"fault not placed: no match for {pattern!r} in {path}")
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def own_copy(path):
    source = os.path.realpath(path)
    os.remove(path)
    shutil.copyfile(source, path)


def edit_gds(path, change):
    import klayout.db as kdb
    own_copy(path)
    layout = kdb.Layout()
    layout.read(path)
    change(layout)
    layout.write(path)


def drop_instance(layout):
    top = layout.top_cell()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("sg13g2_"):
            instance.delete()
            return
    raise SystemExit("fault not placed: no kit cell in the top cell")


def clear_cell(layout):
    cell = layout.cell("sg13g2_buf_4")
    if cell is None:
        raise SystemExit("fault not placed: no cell sg13g2_buf_4")
    cell.clear_shapes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    views = os.path.abspath(arguments.views)

    for fault in FAULTS:
        folder = os.path.join(arguments.out, fault, level)
        os.makedirs(os.path.join(folder, "checks"))
        for name in os.listdir(views):
            if os.path.isfile(os.path.join(views, name)):
                os.symlink(os.path.join(views, name), os.path.join(folder, name))
        for name in os.listdir(os.path.join(views, "checks")):
            if name.startswith("timing_"):
                os.symlink(os.path.join(views, "checks", name), os.path.join(folder, "checks", name))
        report = os.path.join(arguments.out, fault, "report.json")
        os.symlink(os.path.abspath(arguments.report), report)
        view = lambda suffix: os.path.join(folder, level + suffix)

        if fault == "lef_outline":
            edit(view(".lef"), r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.48:.3f} BY")
        elif fault == "lef_direction":
            edit(view(".lef"), r"DIRECTION INPUT", "DIRECTION OUTPUT")
        elif fault == "netlist_module":
            edit(view(".v"), r"\Z", "module stray (a);\n input a;\nendmodule\n")
        elif fault == "netlist_cell":
            edit(view(".v"), r"\n sg13g2_buf_4 ", "\n sg13g2_buf_5 ")
        elif fault == "netlist_fill":
            edit(view(".pg.v"), r"\n sg13g2_fill_2 [^;]*;", "")
        elif fault == "gds_instance":
            edit_gds(view(".gds"), drop_instance)
        elif fault == "gds_empty":
            edit_gds(view(".gds"), clear_cell)
        elif fault == "liberty_direction":
            edit(view("_slow.lib"), r"direction : input;", "direction : output;")
        elif fault == "liberty_supply":
            edit(view("_slow.lib"), r'pg_pin\("VDD"\) \{[^}]*\}', 'pin("VDD") {\n      direction : input;\n    }')
        elif fault == "liberty_corner":
            os.remove(view("_fast.lib"))
            shutil.copyfile(os.path.realpath(view("_slow.lib")), view("_fast.lib"))
            edit(view("_fast.lib"), rf"library \({level}_slow\)", f"library ({level}_fast)")
        elif fault == "spef_name":
            edit(view("_slow.spef"), r"(\*NAME_MAP\s+\*\d+ )(\S+)", r"\1\2_stray")
        elif fault == "spef_missing":
            edit(view("_slow.spef"), r"\*D_NET .*?\*END\n", "", flags=re.S)
        elif fault == "spef_corner":
            os.remove(view("_typ.spef"))
            os.symlink(os.path.realpath(view("_slow.spef")), view("_typ.spef"))
        elif fault == "sdc_source":
            edit(view("_func_slow.sdc"), r"\A", "source /opt/signoff/sdc.tcl\n")
        elif fault == "sdc_object":
            edit(view("_func_fast.sdc"), r"\[get_ports \{(\w+)\}\]", r"[get_ports {\1_stray}]")
        elif fault == "sdc_mode":
            edit(view("_shift_typ.sdc"), r"set_case_analysis 1 \[get_ports \{scan_en\}\]",
                 "set_case_analysis 0 [get_ports {scan_en}]")
        elif fault == "report_database":
            with open(arguments.report) as stream:
                signoff = json.load(stream)
            key = next(k for k in signoff["inputs"] if k.endswith("/6_final.odb"))
            signoff["inputs"][key] = "0" * 64
            os.remove(report)
            with open(report, "w") as stream:
                json.dump(signoff, stream)
        elif fault == "timing_period":
            edit(view("_func_slow.sdc"), r"create_clock -name clk -period 10\.0+ ", "create_clock -name clk -period 9.500000 ")
            os.remove(os.path.join(folder, "checks", "timing_func_slow.txt"))

    with open(os.path.join(arguments.out, "expected.txt"), "w") as stream:
        for fault, items in FAULTS.items():
            for item in items:
                stream.write(f"{fault} {item}\n")


if __name__ == "__main__":
    main()
