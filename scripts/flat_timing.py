#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
TOP_SDC = [str(ROOT / "constraints/irc_top" / name) for name in ("clocks.sdc", "ports.sdc", "crossings.sdc")]
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The memories are characterised at -55 C for the fast corner, the cells at -40 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def liberty_files(corner):
    cells, memories = CORNERS[corner]
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("flat timing: FLOW_HOME and PDK_ROOT must be set")
        return []
    files = [Path(flow_home) / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib"]
    files += [Path(pdk_root) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{m}_{memories}.lib" for m in MACROS]
    return files


def escaped_spef(path, out):
    lines = Path(path).read_text().splitlines(keepends=True)
    header = next((index for index, line in enumerate(lines)
                   if line.startswith("*NAME_MAP") or line.startswith("*D_NET")), None)
    divider = [line.split()[1] for line in lines[:header or 0] if line.startswith("*DIVIDER")]
    if header is None or len(divider) != 1:
        fail(f"flat timing: {path} has no *DIVIDER line ahead of its nets")
        return path
    if divider[0] == "/":
        return path
    out.mkdir(parents=True, exist_ok=True)
    copy = out / ("escaped_" + Path(path).name)
    with open(copy, "w") as handle:
        for line in lines[:header]:
            handle.write("*DIVIDER /\n" if line.startswith("*DIVIDER") else line)
        for line in lines[header:]:
            line = re.sub(r"(?<!\\)/", r"\\/", line)
            handle.write(line.replace(divider[0], "/"))
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="Times the top with its partitions linked flat, in sta.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--band-netlist", required=True)
    parser.add_argument("--top-spef", help="the top's parasitics at the corner")
    parser.add_argument("--band-spef", help="the partition's parasitics at the corner, read for every copy")
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", nargs="+", default=TOP_SDC)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.4,
                        help="setup endpoints under this slack (ns) are listed in margin_endpoints.txt")
    parser.add_argument("--dry-run", action="store_true",
                        help="time without parasitics; the run then fails whatever the slack")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    # sta runs from the project's root, as the SDC expects.
    for name in ("top_netlist", "band_netlist", "top_spef", "band_spef"):
        if getattr(args, name):
            setattr(args, name, str(Path(getattr(args, name)).resolve()))
    args.sdc = [str(Path(path).resolve()) for path in args.sdc]

    inputs = [args.top_netlist, args.band_netlist] + args.sdc
    if args.dry_run:
        print("DRY RUN: no parasitics are read, and the run fails whatever the slack")
        if args.top_spef or args.band_spef:
            print("DRY RUN: the SPEFs given are not read")
    else:
        for name, path in (("--top-spef", args.top_spef), ("--band-spef", args.band_spef)):
            if not path:
                fail(f"flat timing: {name} is missing (only --dry-run times without parasitics)")
            else:
                inputs.append(path)
    libraries = liberty_files(args.corner)
    for path in inputs + [str(p) for p in libraries]:
        if not Path(path).is_file():
            fail(f"flat timing: no file {path}")
    if failures:
        return

    # The top's netlist keeps the strip units' names flat, with a slash
    # inside an escaped name. Its SPEF names its divider '|' and writes
    # that slash bare, which sta, whose netlist escapes it, does not match.
    # A copy with the slash escaped and the divider set to '/' is read.
    if not args.dry_run:
        args.top_spef = escaped_spef(args.top_spef, Path(args.out).resolve())
        if failures:
            return

    # Every copy of the partition takes the partition's own parasitics.
    partitions = re.findall(r"^\s*irc_band\s+\\?(\S+)\s*\(", Path(args.top_netlist).read_text(), re.M)
    if not partitions:
        fail(f"flat timing: {args.top_netlist} has no instance of irc_band")
        return
    print(f"flat timing {args.corner}: partitions {' '.join(partitions)}")

    results = []
    for mode in args.modes:
        reports = Path(args.out).resolve() / f"{mode}_{args.corner}"
        reports.mkdir(parents=True, exist_ok=True)
        log = reports / "sta.log"
        environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=args.corner,
                           FLAT_REPORTS=str(reports), FLAT_DRY_RUN="1" if args.dry_run else "0",
                           FLAT_LIBERTY=" ".join(str(p) for p in libraries),
                           FLAT_NETLISTS=f"{args.band_netlist} {args.top_netlist}",
                           FLAT_SDC=" ".join(args.sdc), FLAT_PARTITIONS=" ".join(partitions),
                           FLAT_TOP_SPEF=args.top_spef or "", FLAT_BAND_SPEF=args.band_spef or "",
                           FLAT_MARGIN=str(args.margin))
        try:
            with open(log, "w") as out:
                code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(SCRIPT)],
                                      cwd=ROOT, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"flat timing {mode} {args.corner}: sta timed out after {args.timeout} s (log {log})")
            continue
        except FileNotFoundError:
            fail("flat timing: sta is not installed")
            return

        # A warning from sta is taken as a fault: a name that the SDC or a
        # SPEF can't find leaves paths out of the figures.
        text = log.read_text()
        warnings = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
        for line in warnings[:5]:
            fail(f"flat timing {mode} {args.corner}: sta says {line}")
        if len(warnings) > 5:
            fail(f"flat timing {mode} {args.corner}: {len(warnings) - 5} more warnings in {log}")
        for line in text.splitlines():
            if line.startswith("port reference"):
                print(f"flat timing {mode} {args.corner}: {line}")
            if line.startswith("FAIL"):
                fail(line[5:])
            match = re.match(r"RESULT (\S+) (\S+) (\S+) wns (\S+) tns (\S+)", line)
            if match:
                results.append(match.groups())
        if code != 0:
            fail(f"flat timing {mode} {args.corner}: sta exited with {code} (log {log})")
        for check in ("setup", "hold"):
            if not any(r[0] == mode and r[2] == check for r in results) \
                    and not any(f"{mode} {args.corner} {check}" in f for f in failures):
                fail(f"flat timing {mode} {args.corner} {check}: no result in {log}")
        if f"flat timing {mode} {args.corner} done" not in text and code == 0:
            fail(f"flat timing {mode} {args.corner}: the session stopped early (log {log})")
        elif not (reports / "margin_endpoints.txt").is_file():
            fail(f"flat timing {mode} {args.corner}: no margin_endpoints.txt in {reports}")

    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ns':>9} {'TNS ns':>11}")
    for mode, corner, check, worst, total in results:
        print(f"{mode:6} {corner:6} {check:6} {float(worst):9.3f} {float(total):11.3f}")
    if args.dry_run:
        fail("flat timing: dry run without parasitics")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"flat timing: {type(error).__name__}: {error}")
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} faults")
        sys.exit(1)
    print("FLAT TIMING PASS")
