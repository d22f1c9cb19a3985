#!/usr/bin/env python3
# ============================================================================
# run_record.py  Figures of the last layout run for runs/runs.csv
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys

COLUMNS = ["run", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
           "area_um2", "cells", "synth_cells", "commit", "note"]


def first(pattern, path, default=""):
    if not os.path.exists(path):
        return default
    found = re.findall(pattern, open(path).read())
    return found[-1] if found else default


def figures(build):
    reports = os.path.join(build, "reports")
    logs = os.path.join(build, "logs")
    wns_file = os.path.join(reports, "3_place_wns.txt")
    row = {
        "stage": "place" if os.path.exists(os.path.join(build, "3_place.def")) else "none",
        "wns_ps": first(r"worst slack max (-?[\d.]+)", wns_file),
        "tns_ps": first(r"tns max (-?[\d.]+)", wns_file),
        "hold_ps": first(r"worst slack min (-?[\d.]+)", wns_file),
        "overflow": first(r"GPL-1019\] Final overflow: ([\d.]+)", os.path.join(logs, "3_place.log")),
        "drc": "",
        "area_um2": first(r"Design area (\d+) um", os.path.join(reports, "3_place_area.txt")),
        "cells": first(r"place: (\d+) cells", os.path.join(logs, "3_place.log")),
        "synth_cells": first(r"^cells (\d+)", os.path.join(logs, "1_synth.log")),
    }
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--table", default="runs/runs.csv")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--note", default="")
    parser.add_argument("--commit", help="commit of the sources, default HEAD")
    args = parser.parse_args()

    row = figures(args.build)
    row["run"] = args.run
    row["note"] = args.note
    row["commit"] = args.commit or subprocess.run(
        ["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    fresh = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        if fresh:
            writer.writeheader()
        writer.writerow(row)
    print(", ".join(f"{key}={row[key]}" for key in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
