#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  Share of super-low-Vt cells in a layout or netlist
# ============================================================================

import argparse
import re
import sys

# Cell names end in the threshold flavour: R, L or SL.
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return masters
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"check_slvt: {path}: component line not understood: {line.strip()}")
                masters.append(words[2])
    sys.exit(f"check_slvt: {path}: no complete COMPONENTS section")


def masters_from_verilog(path):
    # One instance a statement: a cell name, an instance name, then '('.
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) != "module":
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="DEF (.def) or netlist (.v)")
    parser.add_argument("--limit", type=float, required=True, help="largest share allowed, in percent")
    arguments = parser.parse_args()

    if arguments.design.endswith(".def"):
        masters = masters_from_def(arguments.design)
    elif arguments.design.endswith(".v"):
        masters = masters_from_verilog(arguments.design)
    else:
        sys.exit(f"check_slvt: {arguments.design}: neither .def nor .v")

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            others += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL  no standard cells found in {arguments.design}")
        sys.exit(1)
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"{physical} taps and fillers and {others} macros and other cells not counted")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% against {arguments.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
