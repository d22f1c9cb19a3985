#!/usr/bin/env python3
# ============================================================================
# bench_sweep.py  Verdicts of the random and stress runs over many seeds
# ============================================================================

import argparse
import os
import re
import sys

PENDING_PREFIX = "sweep_"
TIME_OUT_STATUS = 124

VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL \((\d+) errors\))\s*$")
ERROR_LINE = re.compile(r"^ERROR \d+: (.*?)\s*$")
RUN_NAME = re.compile(r"^(random|stress)_(\d+)$")


def read_pending(path):
    try:
        with open(path) as handle:
            return {line.split()[0] for line in handle
                    if line.strip() and not line.lstrip().startswith("#")}
    except OSError as error:
        sys.exit(f"bench_sweep: list of open items unreadable: {error}")


# A run passes on exit status 0 with one BENCH PASS line and no error line
def read_run(folder, name):
    try:
        with open(os.path.join(folder, name + ".status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return "no exit status"
    try:
        with open(os.path.join(folder, name + ".log"), errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return "no run log"
    if status == TIME_OUT_STATUS:
        return "time-out"
    verdicts = [line for line in lines if VERDICT_LINE.match(line)]
    errors = [ERROR_LINE.match(line).group(1) for line in lines if ERROR_LINE.match(line)]
    if len(verdicts) != 1:
        return f"{len(verdicts)} BENCH verdict lines, exit status {status}"
    if errors:
        return errors[0]
    if status != 0 or not verdicts[0].startswith("BENCH PASS"):
        return f"exit status {status}, {verdicts[0]}"
    return None


def main():
    parser = argparse.ArgumentParser(description="judge a seed sweep of the testbench")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--seeds", type=int, required=True)
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    names = [f"{test}_{seed}" for test in ("random", "stress") for seed in range(1, arguments.seeds + 1)]
    counts = {"passed": 0, "listed": 0, "failed": 0}
    for name in names:
        key = PENDING_PREFIX + name
        fault = read_run(arguments.dir, name)
        if fault is None and key in pending:
            counts["failed"] += 1
            print(f"{name:<12} FAIL passed, but {key} is still listed")
        elif fault is None:
            counts["passed"] += 1
        elif key in pending:
            counts["listed"] += 1
            print(f"{name:<12} missed, listed as {key}: {fault}")
        else:
            counts["failed"] += 1
            print(f"{name:<12} FAIL {fault}")
    listed_elsewhere = sorted(key for key in pending if key.startswith(PENDING_PREFIX)
                              and key[len(PENDING_PREFIX):] not in names)
    for key in listed_elsewhere:
        counts["failed"] += 1
        print(f"{key:<12} FAIL listed, but no such run in the sweep")
    print(f"bench-sweep: {len(names)} runs, {counts['passed']} passed, "
          f"{counts['listed']} listed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
