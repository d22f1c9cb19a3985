#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.01
HALF_EDGE_SLACK = 1.0


# ============================================================================
# Readers
# ============================================================================

def read_settings(paths):
    """Variables of make settings files; later files override earlier ones."""
    values = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    """Size and class of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"size": None, "class": ""}
            elif name and words[0] == "SIZE":
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not sizes[name]["class"]:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_def(path):
    """Die, components, pins and special-net layers of a DEF."""
    layout = {"units": 1000.0, "die": None, "components": [], "pins": {},
              "signal_layers": set(), "special_layers": defaultdict(set), "nets": {}}
    text = open(path).read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout["units"] = float(units.group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    layout["die"] = tuple(float(value) / scale for value in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        layout["components"].append({
            "name": name.replace("\\", ""), "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None})

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layout["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        layout["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
        layout["nets"] = {}
        for entry in re.split(r"\n\s*- ", section.group(1)):
            words = entry.split(None, 1)
            if len(words) == 2:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[1].split("+")[0])
                layout["nets"][words[0]] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for entry in (re.split(r"\n\s*- ", section.group(1)) if section else []):
        name = entry.split()[0] if entry.split() else ""
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
            layout["special_layers"][name].add(layer)
    return layout


# ============================================================================
# Geometry
# ============================================================================

def box(component, sizes):
    width, height = sizes[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pin_side(orient):
    """Edge that holds a fakeram's pins, which its LEF puts on the left."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient)


def channel_in_front(rect, side, width):
    if side == "west":
        return (rect[0] - width, rect[1], rect[0], rect[3])
    return (rect[2], rect[1], rect[2] + width, rect[3])


class Connectivity:
    """Nets of each port and instance, and each instance's master."""

    def __init__(self, layout):
        self.layout = layout
        self.masters = {c["name"]: c["master"] for c in layout["components"]}
        self.nets_of = defaultdict(list)
        self.port_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.nets_of[inst].append(net)

    def registers(self, port, levels=2):
        """Registers that a port reaches through up to two buffers or inverters."""
        frontier = [self.port_net[port]] if port in self.port_net else []
        seen, found = set(frontier), set()
        for _ in range(levels + 1):
            following = []
            for net in frontier:
                for inst, pin in self.layout["nets"][net]:
                    master = self.masters.get(inst, "")
                    if re.match(r"(SDF|DFF)", master):
                        found.add(inst)
                    elif re.match(r"(BUF|INV)", master):
                        following += [n for n in self.nets_of[inst] if n not in seen]
            seen.update(following)
            frontier = following
        return found


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def plain(pattern):
    return re.compile(pattern.strip().strip("{}"))


# ============================================================================
# Rules
# ============================================================================

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def utilization(layout, sizes, margin):
    die = layout["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    for component in layout["components"]:
        size = sizes.get(component["master"])
        if size and size["size"] and "FILL" not in component["master"] \
                and not component["master"].startswith("DECAP"):
            used += size["size"][0] * size["size"][1]
    return 100.0 * used / core


def check(args):
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    checker = Checker()
    number = lambda key: float(settings[key])

    missing = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    checker.rule("views", not missing, f"masters without a LEF size: {missing[:5]}" if missing
                 else f"{len(layout['components'])} components, all with a LEF size")
    if missing:
        return checker

    die = layout["die"]
    margin = number("CORE_MARGIN")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    macros = [c for c in layout["components"] if sizes[c["master"]]["class"].startswith("BLOCK")]
    cells = [c for c in layout["components"] if not sizes[c["master"]]["class"].startswith("BLOCK")]

    # Outline and utilization
    aspect = core_width / core_height
    checker.rule("outline", abs(aspect - number("CORE_ASPECT")) <= 0.02 and core_width > core_height,
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
                 f"long sides north and south")
    target = number("CORE_UTILIZATION")
    if args.start_def:
        start = utilization(read_def(args.start_def), sizes, margin)
        checker.rule("start utilization", abs(start - target) <= 1.0,
                     f"{start:.2f}% at the floorplan against {target:.0f}% (cells, taps and macros)")
    placed = utilization(layout, sizes, margin)
    checker.rule("placed utilization", placed <= target + 5.0,
                 f"{placed:.2f}% placed, at most {target + 5.0:.0f}%")

    # Macros: inside the core, on the grid, not overlapping, pins facing channels
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    checker.rule("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}"
                 if unplaced else "every instance placed")
    outside = [m["name"] for m in macros
               if not (core[0] - TOLERANCE <= box(m, sizes)[0] and box(m, sizes)[2] <= core[2] + TOLERANCE
                       and core[1] - TOLERANCE <= box(m, sizes)[1] and box(m, sizes)[3] <= core[3] + TOLERANCE)]
    off_grid = [m["name"] for m in macros
                if abs(m["x"] * 1000 - round(m["x"] * 1000)) > 1e-6 or abs(m["y"] * 1000 - round(m["y"] * 1000)) > 1e-6]
    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
               if overlaps(box(a, sizes), box(b, sizes))]
    checker.rule("macro legality", not (outside or off_grid or clashes),
                 f"{len(macros)} macros; outside core {outside[:3]}, off grid {off_grid[:3]}, "
                 f"overlapping {clashes[:2]}")

    halo = number("MACRO_HALO")
    halo_boxes = [grow(box(m, sizes), halo - TOLERANCE) for m in macros]
    intruders = []
    for cell in cells:
        if cell["x"] is None:
            continue
        rect = box(cell, sizes)
        if any(overlaps(rect, keep_out) for keep_out in halo_boxes):
            intruders.append(cell["name"])
    checker.rule("keep-outs", not intruders,
                 f"{len(intruders)} cells inside a {halo} um macro halo, such as {intruders[:3]}"
                 if intruders else f"no cell within {halo} um of a macro")

    facing = []
    data_way = plain(settings["DATA_WAY_PATTERN"])
    data_half = plain(settings["DATA_HALF_PATTERN"])
    tag_way = plain(settings["TAG_WAY_PATTERN"])
    data = {}
    tags = {}
    for macro in macros:
        way = data_way.search(macro["name"])
        half = data_half.search(macro["name"])
        tag = tag_way.search(macro["name"])
        if way and half:
            data[(half.group(1), int(way.group(1)))] = macro
        elif tag:
            tags[int(tag.group(1))] = macro

    # A column carries one half of six ways from the south up; the west half
    # fills the two columns west of the station channel. A tile holds ways
    # 2k (west, pins east) and 2k+1 (east, pins west) of one half.
    west_half = settings["DATA_WEST_HALF"]
    channel = number("WAY_CHANNEL")
    columns = int(number("FIELD_COLUMNS"))
    column_ways = 2 * int(number("FIELD_ROWS"))
    xs = sorted({round(m["x"], 2) for (half, way), m in data.items() if way % 2 == 0})
    ys = sorted({round(m["y"], 2) for m in data.values()})
    for (half, way), macro in sorted(data.items()):
        column = (0 if half == west_half else columns // 2) + way // column_ways
        row = (way % column_ways) // 2
        if way % 2 == 0:
            partner = data.get((half, way + 1))
            if not partner:
                facing.append(f"{half} half of way {way} has no partner")
                continue
            gap = partner["x"] - box(macro, sizes)[2]
            if pin_side(macro["orient"]) != "east" or pin_side(partner["orient"]) != "west" \
                    or abs(gap - channel) > TOLERANCE or abs(macro["y"] - partner["y"]) > TOLERANCE:
                facing.append(f"{half} halves of ways {way}/{way + 1}: "
                              f"{macro['orient']}/{partner['orient']}, channel {gap:.2f} um")
            place = (xs.index(round(macro["x"], 2)), ys.index(round(macro["y"], 2)))
            if place != (column, row):
                facing.append(f"{half} half of way {way} in column {place[0]}, row {place[1]}, "
                              f"not {column}, {row}")
    tag_channel = number("TAG_CHANNEL")
    for way in range(0, len(tags), 2):
        west, east = tags.get(way), tags.get(way + 1)
        if not west or not east:
            facing.append(f"tag pair {way} incomplete")
            continue
        gap = east["x"] - box(west, sizes)[2]
        if pin_side(west["orient"]) != "east" or pin_side(east["orient"]) != "west" \
                or abs(gap - tag_channel) > TOLERANCE:
            facing.append(f"tags {way}/{way + 1}: {west['orient']}/{east['orient']}, channel {gap:.2f} um")
    for macro in macros:
        side = pin_side(macro["orient"])
        front = channel_in_front(box(macro, sizes), side, min(channel, tag_channel) - TOLERANCE)
        blocked = [m["name"] for m in macros if m is not macro and overlaps(front, box(m, sizes))]
        if blocked or front[0] < core[0] - TOLERANCE or front[2] > core[2] + TOLERANCE:
            facing.append(f"{macro['name']} pins face {blocked[:1] or 'the core edge'}")
    checker.rule("macro orientation", not facing and len(data) == 24 and len(tags) == 12,
                 f"{len(data)} data and {len(tags)} tag macros with pins facing their channels"
                 if not facing else f"{len(facing)} faults, such as {facing[:3]}")

    # Pins by interface
    pins = layout["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def side_of(pin):
        if abs(pin["y"] - die[3]) <= HALF_EDGE_SLACK:
            return "north"
        if abs(pin["y"] - die[1]) <= HALF_EDGE_SLACK:
            return "south"
        if abs(pin["x"] - die[0]) <= HALF_EDGE_SLACK:
            return "west"
        if abs(pin["x"] - die[2]) <= HALF_EDGE_SLACK:
            return "east"
        return "inside"

    mid_x = (die[0] + die[2]) / 2
    mid_y = (die[1] + die[3]) / 2
    groups = [
        ("link", r"lnk_", lambda p: side_of(p) == "north" and p["x"] <= mid_x),
        ("clock and reset", r"(clk|rst_n)$", lambda p: side_of(p) == "north" and abs(p["x"] - mid_x) <= 0.05 * core_width),
        ("ring stop", r"rs_", lambda p: side_of(p) == "west" and p["y"] >= mid_y),
        ("ring west", r"ring_(e_in|w_out)", lambda p: side_of(p) == "west" and p["y"] < mid_y),
        ("ring east", r"ring_(w_in|e_out)", lambda p: side_of(p) == "east" and p["y"] < mid_y),
        ("scan", r"scan_", lambda p: side_of(p) == "south"),
    ]
    for label, prefix, rule in groups:
        members = {n: p for n, p in signal_pins.items() if re.match(prefix, n)}
        wrong = [n for n, p in members.items() if p["x"] is None or not rule(p)]
        checker.rule(f"pins {label}", members and not wrong,
                     f"{len(members)} pins, {len(wrong)} off their edge, such as {wrong[:3]}" if wrong
                     else f"{len(members)} pins on their edge")
    uneven = []
    for direction, into, out in (("e", "ring_e_in", "ring_e_out"), ("w", "ring_w_in", "ring_w_out")):
        for name, pin in signal_pins.items():
            if name.startswith(into + "["):
                partner = signal_pins.get(name.replace(into, out))
                if not partner or abs(partner["y"] - pin["y"]) > 0.1:
                    uneven.append(name)
    checker.rule("ring heights", not uneven,
                 f"{len(uneven)} through-bus bits leave at another height, such as {uneven[:3]}"
                 if uneven else "every through-bus bit leaves at the height at which it enters")

    # Port registers of the link and the ring stop stand near their pins.
    reach = number("PORT_REGISTER_REACH") + margin + 2.0
    centres = {c["name"]: c for c in cells}
    connectivity = Connectivity(layout)
    far = []
    counted = 0
    for name, pin in signal_pins.items():
        if not re.match(r"(lnk_|rs_)", name) or pin["x"] is None:
            continue
        for register in connectivity.registers(name):
            cell = centres[register]
            x0, y0, x1, y1 = box(cell, sizes)
            distance = ((pin["x"] - (x0 + x1) / 2) ** 2 + (pin["y"] - (y0 + y1) / 2) ** 2) ** 0.5
            counted += 1
            if distance > reach:
                far.append(f"{name} {register} {distance:.1f} um")
    checker.rule("port registers", counted and not far,
                 f"{len(far)} of {counted} link and ring-stop port registers beyond {reach:.1f} um "
                 f"of their pins, such as {far[:3]}" if far or not counted
                 else f"{counted} link and ring-stop port registers within {reach:.1f} um of their pins")

    # Routing layers
    top_signal = max(layer_number(settings[key].split("-")[-1]) for key in ("ROUTING_LAYERS", "CLOCK_LAYERS"))
    high_pins = [n for n, p in signal_pins.items() if (layer_number(p["layer"]) or 0) > 7]
    high_wires = sorted(l for l in layout["signal_layers"] if layer_number(l) > 7)
    supply_pins = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
    checker.rule("routing layers", top_signal <= 7 and not high_pins and not high_wires and supply_pins == {"M9"},
                 f"signals up to M{top_signal}, pins above M7 {high_pins[:3]}, wires above M7 {high_wires}, "
                 f"supply pins on {sorted(supply_pins)}")
    mesh = {name: layers for name, layers in layout["special_layers"].items()}
    missing_mesh = [name for name in ("VDD", "VSS") if not {"M8", "M9"} <= mesh.get(name, set())]
    checker.rule("power mesh", not missing_mesh,
                 f"supply nets without M8 and M9 straps: {missing_mesh}" if missing_mesh
                 else "VDD and VSS have straps on M8 and M9")

    # Scan
    scan_in = [n for n in pins if re.fullmatch(r"scan_in\[\d+\]", n)]
    scan_out = [n for n in pins if re.fullmatch(r"scan_out\[\d+\]", n)]
    chains = int(settings.get("SCAN_CHAINS", "32"))
    checker.rule("scan ports", len(scan_in) == chains and len(scan_out) == chains and "scan_en" in pins,
                 f"{len(scan_in)} scan inputs, {len(scan_out)} scan outputs, scan_en "
                 f"{'present' if 'scan_en' in pins else 'missing'}, for {chains} chains")
    plain_flops = [c["name"] for c in cells if re.match(r"DFF|DHL|DLL", c["master"])]
    scan_flops = sum(1 for c in cells if c["master"].startswith("SDF"))
    checker.rule("scan flops", not plain_flops and scan_flops > 0,
                 f"{len(plain_flops)} plain registers, such as {plain_flops[:3]}" if plain_flops
                 else f"{scan_flops} scan flip-flops and no plain one")
    return checker


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the floorplan with the scan cells in")
    parser.add_argument("--settings", nargs="+", required=True, help="make settings, later ones override")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    try:
        checker = check(args)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  check could not run: {error!r}")
        print("0 passed, 1 failed")
        return 1
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
