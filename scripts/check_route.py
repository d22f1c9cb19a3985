#!/usr/bin/env python3
# ============================================================================
# check_route.py  Routed layout against its markers, wiring and slack
# ============================================================================

import argparse
import fnmatch
import re
import sys

# Lines of the routing stage's log and of the wiring check
ANTENNA_LINE = re.compile(r"^[a-z_]+: (\d+) antenna violations\s*$")
WIRING_LINE = re.compile(r"^wiring: (\d+) faults\s*$")

# Lines of the router's DRC report, three for each marker
DRC_TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
DRC_SOURCES = re.compile(r"^\s+srcs:")
DRC_BOX = re.compile(r"^\s+bbox = \(.*\) - \(.*\) on Layer (\S+)\s*$")

# Lines of the final stage's slack report, in ps
SLACK_LINE = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")
TNS_LINE = re.compile(r"^tns (max|min) (-?\d+(?:\.\d+)?)\s*$")

# Each rule's own key in the open items, and the sign-off check that
# judges the same fault in the whole run.
OWN_KEYS = {"drc": "route-drc", "unrouted": "route-unrouted", "open": "route-open",
            "antenna": "route-antenna", "slack": "route-slack"}
SIGNOFF_CHECKS = {"drc": "routing", "unrouted": "routing", "open": "routing",
                  "antenna": "antenna", "slack": "slack"}


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"no {what} ({path}: {error.strerror})")


def read_markers(path):
    """Markers of the router's DRC report, counted by type and layer."""
    counts = {}
    kind = None
    expect = "type"
    for number, line in enumerate(read_lines(path, "DRC report"), 1):
        if not line.strip():
            continue
        if expect == "type":
            match = DRC_TYPE.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            kind = match.group(1)
            expect = "sources"
        elif expect == "sources":
            if not DRC_SOURCES.match(line):
                raise Unreadable(f"{path}:{number}: no srcs line after the violation type")
            expect = "box"
        else:
            match = DRC_BOX.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: no bbox line after srcs")
            key = f"{kind} on {match.group(1)}"
            counts[key] = counts.get(key, 0) + 1
            expect = "type"
    if expect != "type":
        raise Unreadable(f"{path}: report ends inside a marker")
    return counts


def read_log_count(lines, pattern, path, what):
    found = [int(match.group(1)) for match in map(pattern.match, lines) if match]
    if not found:
        raise Unreadable(f"{path}: no line giving the {what}")
    return found[-1]


def read_unrouted(path):
    """Signal nets of a routed DEF with two or more pins and no wire."""
    unrouted = []
    nets = 0
    inside = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"no routed DEF ({path}: {error.strerror})")
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if statement:
                    raise Unreadable(f"{path}: NETS ends inside a net")
                return nets, unrouted
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                nets += 1
                name, pins, wired, use = parse_net(statement, path)
                if pins >= 2 and not wired and use not in ("POWER", "GROUND"):
                    unrouted.append(name)
                statement = []
    raise Unreadable(f"{path}: no complete NETS section")


def parse_net(words, path):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{path}: net not understood: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    pins = 0
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"{path}: pin of net {name} not understood")
        pins += 1
        index += 4
    options = words[index:]
    wired = any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in options)
    use = options[options.index("USE") + 1] if "USE" in options[:-1] else "SIGNAL"
    return name, pins, wired, use


def read_slack(path):
    figures = {}
    for number, line in enumerate(read_lines(path, "slack report"), 1):
        if not line.strip():
            continue
        match = SLACK_LINE.match(line) or TNS_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
        kind = "wns" if line.startswith("worst") else "tns"
        figures[f"{kind} {match.group(1)}"] = float(match.group(2))
    for needed in ("wns max", "wns min"):
        if needed not in figures:
            raise Unreadable(f"{path}: no worst slack {needed.split()[1]}")
    return figures


# ============================================================================
# Open items
# ============================================================================

class Pending:
    def __init__(self, path, design):
        self.design = design
        self.rows = []
        for line in read_lines(path, "list of open items"):
            if line.strip() and not line.lstrip().startswith("#"):
                key = line.split()[0]
                self.rows.append({"key": key, "reason": line[len(key):].strip(), "used": False})

    def names_design(self, name):
        return fnmatch.fnmatchcase(self.design, name) or name.startswith(self.design + "-")

    def covers(self, row, rule, item):
        parts = row["key"].split(":")
        if len(parts) == 1:
            return parts[0] == OWN_KEYS[rule]
        if len(parts) > 3 or not self.names_design(parts[0]) or parts[1] != SIGNOFF_CHECKS[rule]:
            return False
        return len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2])

    def row_for(self, rule, item):
        for row in self.rows:
            if self.covers(row, rule, item):
                row["used"] = True
                return row
        return None

    def idle_own_rows(self):
        own = set(OWN_KEYS.values())
        return [row["key"] for row in self.rows if row["key"] in own and not row["used"]]


# ============================================================================
# Rules
# ============================================================================

class Report:
    def __init__(self, pending):
        self.pending = pending
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def line(self, verdict, rule, detail):
        self.counts[verdict] += 1
        print(f"{verdict:<5} {rule:<12} {detail}")

    def judge(self, rule, label, item, faults, detail):
        if not faults:
            self.line("PASS", label, detail)
            return
        row = self.pending.row_for(rule, item) if self.pending else None
        if row:
            self.line("OPEN", label, f"{detail}; listed as {row['key']}: {row['reason'][:90]}")
        else:
            self.line("FAIL", label, detail)

    def cannot(self, label, error):
        self.line("FAIL", label, f"could not be judged: {error}")


def check(args):
    report = Report(None)
    try:
        report.pending = Pending(args.pending, args.design)
    except Unreadable as error:
        report.cannot("pending", error)
    pending = report.pending

    # Router DRC markers
    try:
        markers = read_markers(args.drc)
        total = sum(markers.values())
        kinds = ", ".join(f"{count} {kind}" for kind, count in
                          sorted(markers.items(), key=lambda entry: -entry[1])[:4])
        report.judge("drc", "drc", "drc", total, f"{total} markers" + (f" ({kinds})" if kinds else ""))
    except Unreadable as error:
        report.cannot("drc", error)

    # Nets left without wire
    try:
        nets, unrouted = read_unrouted(args.def_file)
        if nets == 0:
            raise Unreadable(f"{args.def_file}: NETS section is empty")
        names = " ".join(unrouted[:5]) + (" ..." if len(unrouted) > 5 else "")
        report.judge("unrouted", "unrouted", "unrouted", len(unrouted),
                     f"{len(unrouted)} of {nets} nets without wire" + (f": {names}" if unrouted else ""))
    except Unreadable as error:
        report.cannot("unrouted", error)

    # Opens and dead ends of the wiring, and antennas
    for rule, path, pattern, what in (("open", args.wiring, WIRING_LINE, "wiring faults"),
                                      ("antenna", args.stage_log, ANTENNA_LINE, "antenna violations")):
        try:
            count = read_log_count(read_lines(path, f"count of {what}"), pattern, path, what)
            report.judge(rule, rule, rule, count, f"{count} {what}")
        except Unreadable as error:
            report.cannot(rule, error)

    # Worst setup and hold slack of each mode
    for mode_file in args.slack:
        mode, _, path = mode_file.partition("=")
        label = f"slack {mode}"
        try:
            if not path:
                raise Unreadable(f"no report given for mode {mode}")
            figures = read_slack(path)
            setup, hold = figures["wns max"], figures["wns min"]
            report.judge("slack", label, mode, setup < 0 or hold < 0,
                         f"setup {setup:.1f} ps, hold {hold:.1f} ps")
        except Unreadable as error:
            report.cannot(label, error)

    # A row of the script's own that covers nothing must go.
    if pending:
        idle = pending.idle_own_rows()
        if idle:
            report.line("FAIL", "pending", f"rows that cover no fault: {' '.join(idle)}")
        else:
            report.line("PASS", "pending", "no row of the route's own keys is idle")
    return report


def main():
    parser = argparse.ArgumentParser(description="Judge the routed layout's markers, wiring and slack.")
    parser.add_argument("--drc", required=True, help="router DRC report")
    parser.add_argument("--stage-log", required=True, help="log of the last routing stage")
    parser.add_argument("--wiring", required=True, help="count of opens and dead ends in the wiring")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--slack", action="append", required=True, metavar="MODE=FILE",
                        help="worst slack report of the final stage for one mode")
    parser.add_argument("--pending", required=True, help="list of open items")
    parser.add_argument("--design", required=True, help="design name of the open items' keys")
    args = parser.parse_args()

    report = check(args)
    counts = report.counts
    print(f"{counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
