#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def cone(name):
    """Register or port name without bit indices, cell suffix and pin."""
    name = name.replace("\\", "")
    name = re.sub(r"/(D|Q|SCD|SCE|RESET_B|CLK|[A-Z][A-Z0-9_]*)$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def level(name, own):
    match = re.match(r"(u_band\d+)/(.*)", name)
    if match:
        return "irc_band", match.group(2)
    return own, name


def main():
    parser = argparse.ArgumentParser(description="Groups the setup endpoints under a margin by cone.")
    parser.add_argument("endpoints", help="margin_endpoints.txt of a flat timing run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="irc_top", help="level of the names without a partition prefix")
    args = parser.parse_args()

    path = Path(args.endpoints)
    if not path.is_file():
        print(f"margin cones: no file {path}")
        return 1
    groups = defaultdict(lambda: [0, None, set()])
    copies = defaultdict(set)
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            print(f"margin cones: {path}:{number} unparsed: {line}")
            return 1
        slack = float(fields[0])
        start_level, start = level(fields[1], args.level)
        end_level, end = level(fields[2], args.level)
        key = (end_level, cone(start), cone(end))
        entry = groups[key]
        entry[0] += 1
        entry[1] = slack if entry[1] is None else min(entry[1], slack)
        if re.match(r"u_band\d+/", fields[2]):
            entry[2].add(fields[2].split("/")[0])

    rows = sorted(groups.items(), key=lambda item: item[1][1])
    with open(args.out, "w") as out:
        out.write(f"{'level':9} {'worst ns':>9} {'endpoints':>9}  start -> end (copies)\n")
        for (end_level, start, end), (count, worst, bands) in rows:
            where = f" ({len(bands)} copies)" if bands else ""
            out.write(f"{end_level:9} {worst:9.3f} {count:9d}  {start} -> {end}{where}\n")
    print(Path(args.out).read_text(), end="")
    print(f"margin cones: {len(lines)} endpoints in {len(rows)} cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
