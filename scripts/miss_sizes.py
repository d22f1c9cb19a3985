#!/usr/bin/env python3
# ============================================================================
# miss_sizes.py  Workload miss bandwidth at each tracker size
# ============================================================================

import argparse
import json
import os
import re
import sys

TARGET = 0.94
SMALLEST = 8
LARGEST = 40
ROUND_TRIP = 128
PENDING_PREFIX = "miss_bandwidth_"

# The parameter line of the top, whose default each size replaces
PARAMETER_LINE = re.compile(r"^(\s*parameter\s+int\s+TRACKER_ENTRIES\s*=\s*)(\d+)(\s*)$")

# Lines of the testbench's workload run
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
ERROR_LINE = re.compile(r"^ERROR \d+: (.*?)\s*$")
RATIO_ERROR = re.compile(r"^sustained miss bandwidth ratio \d+\.\d+ below 0\.94$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL \((\d+) errors\))\s*$")

FIGURES = ("miss_lines", "miss_cycles", "tracker_entries")
TIME_OUT_STATUS = 124


class RunFault(Exception):
    pass


# ============================================================================
# Sources of one size
# ============================================================================

def prepare(arguments):
    if not SMALLEST <= arguments.size <= LARGEST:
        sys.exit(f"miss_sizes: {arguments.size} entries, outside {SMALLEST} to {LARGEST}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # Top with the size as its default
    top_source = next((path for path in design["files"]
                       if os.path.basename(path) == design["top"] + ".sv"), None)
    if top_source is None:
        sys.exit(f"miss_sizes: no file {design['top']}.sv among the RTL files")
    with open(top_source) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if PARAMETER_LINE.match(line)]
    if len(matches) != 1:
        sys.exit(f"miss_sizes: {top_source}: {len(matches)} TRACKER_ENTRIES parameter lines, expected 1")
    line = lines[matches[0]]
    lines[matches[0]] = PARAMETER_LINE.sub(rf"\g<1>{arguments.size}\g<3>", line.rstrip("\n")) + "\n"

    os.makedirs(os.path.join(arguments.dir, "rtl"), exist_ok=True)
    top_copy = os.path.join(arguments.dir, "rtl", os.path.basename(top_source))
    with open(top_copy, "w") as handle:
        handle.writelines(lines)

    # Source list, in the order of the sign-off bench
    folders = (design.get("inc") or []) + (bench.get("inc") or []) + ["rtl", "."]
    sources = list(arguments.model)
    sources += [top_copy if path == top_source else path for path in design["files"]]
    sources += bench["files"]
    with open(os.path.join(arguments.dir, "files.f"), "w") as handle:
        handle.writelines(f"+incdir+{folder}\n" for folder in folders)
        handle.writelines(f"{path}\n" for path in sources)

    # Plusargs of the workload run, with the first clock's period last
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        sys.exit(f"miss_sizes: {len(workload)} workload runs in {arguments.design}, expected 1")
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(arguments.dir, "plusargs"), "w") as handle:
        handle.write(f"{workload[0]} +period_ns={period}\n")
    print(f"miss_sizes: {top_copy} with TRACKER_ENTRIES = {arguments.size}")


# ============================================================================
# Figures of one run
# ============================================================================

def read_run(size, folder):
    status_path = os.path.join(folder, "workload.status")
    log_path = os.path.join(folder, "workload.log")
    try:
        with open(status_path) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        raise RunFault(f"no exit status in {status_path}")
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise RunFault(f"no run log {log_path}")

    if status == TIME_OUT_STATUS:
        raise RunFault("time-out")
    if status != 0:
        raise RunFault(f"crash, exit status {status}")

    figures = {}
    errors = []
    verdicts = []
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match and match.group(1) in FIGURES:
            if match.group(1) in figures:
                raise RunFault(f"figure {match.group(1)} printed twice")
            figures[match.group(1)] = int(match.group(2))
        match = ERROR_LINE.match(line)
        if match:
            errors.append(match.group(1))
        match = VERDICT_LINE.match(line)
        if match:
            verdicts.append(0 if match.group(1) == "PASS" else int(match.group(2)))

    # Exactly one verdict, and every error counted is printed
    if len(verdicts) != 1:
        raise RunFault(f"{len(verdicts)} BENCH verdict lines, expected 1")
    if verdicts[0] != len(errors):
        raise RunFault(f"{verdicts[0]} errors counted, {len(errors)} printed")
    others = [text for text in errors if not RATIO_ERROR.match(text)]
    if others:
        raise RunFault(f"error: {others[0]}")

    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise RunFault(f"no figure {' '.join(missing)}")
    if figures["tracker_entries"] != size:
        raise RunFault(f"ID register reads {figures['tracker_entries']} entries")
    if figures["miss_lines"] <= 0 or figures["miss_cycles"] <= 0:
        raise RunFault("figures of zero")

    lines_count = figures["miss_lines"]
    cycles = figures["miss_cycles"]
    ratio = lines_count * ROUND_TRIP / (cycles * size)
    if (ratio < TARGET) != bool(errors):
        raise RunFault(f"ratio {ratio:.3f} against the testbench's own verdict")
    return lines_count, cycles, ratio


# ============================================================================
# Open items
# ============================================================================

def read_pending(path):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle
                    if line.strip() and not line.lstrip().startswith("#")}
    except OSError as error:
        sys.exit(f"miss_sizes: list of open items unreadable: {error}")


# ============================================================================
# Table
# ============================================================================

def judge(arguments):
    pending = read_pending(arguments.pending)
    counts = {"met": 0, "listed": 0, "failed": 0}
    runs = []
    for entry in arguments.size:
        size_text, _, folder = entry.partition("=")
        if not size_text.isdigit() or not folder:
            sys.exit(f"miss_sizes: --size {entry}: expected SIZE=FOLDER")
        runs.append((int(size_text), folder))

    print(f"{'Entries':<8} {'Lines':>6} {'Cycles':>7} {'Per cycle':>10} {'Ratio':>6}  Result")
    for size, folder in sorted(runs):
        key = f"{PENDING_PREFIX}{size}"
        try:
            lines_count, cycles, ratio = read_run(size, folder)
        except RunFault as fault:
            counts["failed"] += 1
            print(f"{size:<8} {'-':>6} {'-':>7} {'-':>10} {'-':>6}  FAIL run: {fault}")
            continue

        figures = f"{size:<8} {lines_count:>6} {cycles:>7} {lines_count / cycles:>10.4f} {ratio:>6.3f}"
        if ratio >= TARGET and key in pending:
            counts["failed"] += 1
            print(f"{figures}  FAIL met, but {key} is still listed")
        elif ratio >= TARGET:
            counts["met"] += 1
            print(f"{figures}  met")
        elif key in pending:
            counts["listed"] += 1
            print(f"{figures}  missed, listed as {key}")
        else:
            counts["failed"] += 1
            print(f"{figures}  FAIL missed, {key} not listed")

    print(f"miss-sizes: target {TARGET} x entries / {ROUND_TRIP} lines per cycle; "
          f"{counts['met']} met, {counts['listed']} listed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


def main():
    parser = argparse.ArgumentParser(description="Miss bandwidth of the workload run at each tracker size.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="top copy, source list and plusargs of one size")
    setup.add_argument("--design", default="design.json")
    setup.add_argument("--size", type=int, required=True)
    setup.add_argument("--dir", required=True)
    setup.add_argument("--model", action="append", default=[], help="cell or macro model, first in the list")

    table = commands.add_parser("judge", help="table of the runs against the target")
    table.add_argument("--pending", required=True, help="list of open items")
    table.add_argument("--size", action="append", required=True, help="SIZE=FOLDER of workload.log and workload.status")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
