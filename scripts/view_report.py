#!/usr/bin/env python3
# ============================================================================
# view_report.py  Hand-off views read back against the block
# ============================================================================

import argparse
import collections
import mmap
import re
import sys
import tomllib

from check_floorplan import read_settings

TOLERANCE_PS = 1.0
EDGE_TOLERANCE = 0.005
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M9"
CLOCK = "clk"


# ============================================================================
# Readers
# ============================================================================

def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def read_rtl_ports(path):
    """Bit-blasted ports of the top module, with their directions."""
    declaration = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", re.M)
    ports = {}
    for direction, high, low, name in declaration.findall(open(path).read()):
        for bit in bits(name, high or None, low or None):
            ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: no port declarations")
    return ports


def read_lef(path):
    """Size, pins and obstructions of the one macro of a LEF abstract."""
    lef = {"size": None, "pins": {}, "obstructions": collections.defaultdict(list), "antenna": 0}
    pin = None
    layer = None
    inside_obstructions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword.startswith("ANTENNA"):
            lef["antenna"] += 1
        if keyword == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif keyword == "OBS":
            inside_obstructions = True
        elif keyword == "END" and (pin is not None or inside_obstructions):
            if len(words) == 1 and inside_obstructions:
                inside_obstructions = False
            elif pin is not None and len(words) == 2 and words[1] in lef["pins"]:
                pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if inside_obstructions:
                lef["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    if lef["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return lef


def read_def_die(path):
    """Die area of a DEF, from its header alone."""
    units = 1000.0
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return tuple(int(value) / units for value in match.groups())
            if number > 10000:
                break
    raise ValueError(f"{path}: no DIEAREA in its header")


def read_allowed(path):
    """Ports that the sign-off configuration allows to stay unread or constant."""
    allowed = {}
    for entry in tomllib.load(open(path, "rb")).get("allow", []):
        for name in entry["names"]:
            allowed[name] = (entry["what"], entry["reason"])
    return allowed


def read_case_analysis(path):
    """Ports held constant by set_case_analysis in a constraints file."""
    held = {}
    pattern = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", re.M)
    for value, names in pattern.findall(open(path).read()):
        for name in names.split():
            held[name] = value
    return held


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "complex", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not (token[0].isspace() or token.startswith("/*") or token == "\\\n")]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = unquote(" ".join(tokens[position + 1:end]))
                position = end + 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
            end = tokens.index(")", position)
            arguments = [unquote(token) for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                statements(child)
                position += 1
                group.groups.append(child)
            else:
                group.complex[name].append(arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1

    root = Group("root", [])
    statements(root)
    libraries = root.each("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    """A timing table with its axes named by role: clock, data or load."""

    ROLES = {"related_pin_transition": "clock", "input_net_transition": "clock",
             "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            index = group.complex.get(f"index_{number}") or template.get(f"index_{number}")
            if variable:
                self.axes.append((self.ROLES.get(variable, variable), numbers(index[0][0])))
        self.rows = [numbers(row) for row in group.complex["values"][0]]

    def first_and_middle(self):
        """Points at the first and the middle index of every axis."""
        points = []
        for position in ("first", "middle"):
            point = {}
            for role, index in self.axes:
                point[role] = index[0] if position == "first" else index[len(index) // 2]
            points.append(point)
        return points

    def at(self, point):
        """The table's own value at a point of its grid, or None off the grid."""
        places = []
        for role, index in self.axes:
            matches = [place for place, value in enumerate(index) if abs(value - point.get(role, -1)) < 1e-4]
            if not matches:
                return None
            places.append(matches[0])
        if len(places) == 1:
            return self.rows[0][places[0]] if len(self.rows) == 1 else self.rows[places[0]][0]
        return self.rows[places[0]][places[1]]


def read_liberty(path):
    """Ports of the one cell of a timing model, with their arcs."""
    library = parse_liberty(path)
    templates = {}
    for template in library.each("lu_table_template"):
        entry = dict(template.attributes)
        for key in ("index_1", "index_2"):
            if key in template.complex:
                entry[key] = template.complex[key]
        templates[template.arguments[0]] = entry
    cells = library.each("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]

    pins = list(cell.each("pin"))
    for bus in cell.each("bus"):
        pins += bus.each("pin")
    ports = {}
    for pin in pins:
        arcs = []
        for timing in pin.each("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups if "values" in group.complex}
            arcs.append({"related": timing.attributes.get("related_pin"),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes,
                         "tables": tables})
        ports[pin.arguments[0]] = {"direction": pin.attributes.get("direction"),
                                   "clock": pin.attributes.get("clock") == "true",
                                   "capacitance": float(pin.attributes.get("capacitance", "0")),
                                   "arcs": arcs}
    return {"name": library.arguments[0], "attributes": library.attributes,
            "area": float(cell.attributes.get("area", "0")), "ports": ports,
            "power_groups": sum(1 for pin in pins for group in pin.groups if group.kind == "internal_power")
            + len(cell.each("leakage_power"))}


# ----------------------------------------------------------------------------
# Netlist, parasitics, constraints and layout
# ----------------------------------------------------------------------------

def read_verilog(path, top):
    """Ports of the top module and the count of each master instantiated."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    ports = {}
    masters = collections.Counter()
    module = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if module != top:
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                for bit in bits(name, high, low):
                    ports[bit] = direction
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "wire", "assign"):
                masters[match.group(1)] += 1
    if not ports:
        raise ValueError(f"{path}: no module {top}")
    return {"ports": ports, "masters": masters}


def read_spef(path):
    """Header, ports and net count of a SPEF file."""
    spef = {"header": {}, "ports": set(), "nets": 0, "coupling": 0}
    names = {}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                spef["nets"] += 1
                section = "net"
                continue
            if section == "net":
                if line.startswith("*CAP"):
                    section = "cap"
                continue
            if section == "cap":
                if line.startswith("*"):
                    section = "net"
                elif len(line.split()) == 4:
                    spef["coupling"] += 1
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                spef["ports"].add(names.get(words[0], words[0]))
            elif words[0].startswith("*") and len(words) > 1 and section is None:
                spef["header"][words[0][1:]] = " ".join(words[1:]).strip('"')
    return spef


def name_of(match):
    return match.group(1) or match.group(2)


def read_sdc(path):
    """Clock, case analysis, derates and port constraints of a written SDC."""
    sdc = {"period": None, "uncertainty": {}, "case": {}, "derates": [], "inputs": collections.defaultdict(set),
           "outputs": collections.defaultdict(set), "reference_pins": collections.Counter(),
           "driving_libraries": collections.Counter(), "loads": collections.Counter()}
    port = re.compile(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]")
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            sdc["period"] = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            sdc["uncertainty"][words[1].lstrip("-")] = float(words[2])
        elif command == "set_case_analysis":
            sdc["case"][name_of(port.search(line))] = words[1]
        elif command == "set_timing_derate":
            sdc["derates"].append(" ".join(words[1:]))
        elif command in ("set_input_delay", "set_output_delay"):
            bound = "max" if "-max" in words else "min" if "-min" in words else "both"
            target = sdc["inputs"] if command == "set_input_delay" else sdc["outputs"]
            target[name_of(port.search(line))].add(bound)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            if reference:
                sdc["reference_pins"][reference.group(1)] += 1
        elif command == "set_driving_cell":
            sdc["driving_libraries"][words[words.index("-library") + 1]] += 1
        elif command == "set_load":
            sdc["loads"][words[-3]] += 1
    return sdc


def read_gds(path):
    """Cells of a GDS file: defined ones, references and the top cell's labels."""
    defined = {}
    references = collections.defaultdict(collections.Counter)
    labels = collections.defaultdict(set)
    current = None
    in_text = False
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size = len(data)
        position = 0
        while position + 4 <= size:
            length = (data[position] << 8) | data[position + 1]
            record = data[position + 2]
            if length < 4:
                break
            if record == 0x06:
                current = data[position + 4:position + length].rstrip(b"\0").decode()
                defined[current] = 0
            elif record in (0x08, 0x09, 0x0C, 0x15, 0x2D) and current is not None:
                defined[current] += 1
                in_text = record == 0x0C
            elif record == 0x12 and current is not None:
                references[current][data[position + 4:position + length].rstrip(b"\0").decode()] += 1
            elif record == 0x19 and in_text:
                labels[current].add(data[position + 4:position + length].rstrip(b"\0").decode())
            elif record == 0x11:
                in_text = False
            position += length
    referenced = set()
    for counts in references.values():
        referenced.update(counts)
    tops = [name for name in defined if name not in referenced]
    return {"defined": defined, "references": references, "labels": labels, "tops": tops}


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def say(self, text=""):
        self.lines.append(text)

    def rule(self, name, ok, detail):
        self.say(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def title(self, text):
        self.say()
        self.say(text)
        self.say("=" * len(text))


def some(names, count=4):
    names = sorted(names)
    if not names:
        return "none"
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return None


INTERFACES = [
    ("link", r"lnk_"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("ring stop", r"rs_"),
    ("ring west", r"ring_(e_in|w_out)\["),
    ("ring east", r"ring_(w_in|e_out)\["),
    ("scan", r"scan_"),
]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(report, lef, rtl, settings, die):
    report.title("1. LEF abstract")
    width, height = lef["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.rule("lef outline", abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001,
                f"{width:.3f} x {height:.3f} um, routed die {die_width:.3f} x {die_height:.3f} um")

    # Signal pins against the RTL ports
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(rtl) - set(signals)
    extra = set(signals) - set(rtl)
    turned = [name for name in set(rtl) & set(signals) if signals[name]["direction"] != rtl[name]]
    report.rule("lef pins", not (missing or extra or turned),
                f"{len(signals)} signal pins for {len(rtl)} RTL port bits; missing {len(missing)} "
                f"({some(missing)}), extra {len(extra)} ({some(extra)}), wrong direction {len(turned)} "
                f"({some(turned)})" if missing or extra or turned
                else f"{len(signals)} signal pins, one per RTL port bit, directions as in the RTL")

    # Edges and layers against the floorplan's pin plan
    def edge_of(rect):
        x0, y0, x1, y1 = rect
        if abs(y1 - height) <= EDGE_TOLERANCE:
            return "north"
        if abs(y0) <= EDGE_TOLERANCE:
            return "south"
        if abs(x0) <= EDGE_TOLERANCE:
            return "west"
        if abs(x1 - width) <= EDGE_TOLERANCE:
            return "east"
        return "inside"

    north_south = settings["PIN_LAYERS_NS"].split()
    east_west = settings["PIN_LAYERS_EW"].split()
    ring = settings["RING_PIN_LAYER"].split()
    middle_x, middle_y = width / 2, height / 2
    plan = {
        "link":            ("north", north_south, lambda x, y: x <= middle_x, "west half"),
        "clock and reset": ("north", north_south, lambda x, y: abs(x - middle_x) <= 1.0, "within 1 um of the centre"),
        "ring stop":       ("west", east_west, lambda x, y: y >= middle_y, "upper half"),
        "ring west":       ("west", ring, lambda x, y: y < middle_y, "lower half"),
        "ring east":       ("east", ring, lambda x, y: y < middle_y, "lower half"),
        "scan":            ("south", north_south, lambda x, y: x <= middle_x, "west half"),
    }
    placed = {}
    shapes = collections.defaultdict(list)
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            placed[name] = None
            continue
        layer, rect = pin["shapes"][0]
        placed[name] = (edge_of(rect), layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        shapes[layer].append((rect[2] - rect[0], rect[3] - rect[1]) if placed[name][0] in ("north", "south")
                             else (rect[3] - rect[1], rect[2] - rect[0]))
    loose = [name for name in signals if interface_of(name) is None]
    report.rule("lef interfaces", not loose, f"pins of no interface: {some(loose)}" if loose
                else f"every signal pin belongs to one of {len(plan)} interface groups")
    report.say(f"{'':6}{'group':<18} {'pins':>5}  {'edge':<6} {'span':<26} {'layers':<10} found")
    for label, (edge, layers, span, span_text) in plan.items():
        members = [name for name in signals if interface_of(name) == label]
        wrong = [name for name in members if placed[name] is None or placed[name][0] != edge
                 or placed[name][1] not in layers or not span(placed[name][2], placed[name][3])]
        found = collections.Counter(placed[name][0] for name in members if placed[name])
        found_layers = sorted({placed[name][1] for name in members if placed[name]})
        report.say(f"{'':6}{label:<18} {len(members):>5}  {edge:<6} {span_text:<26} {' '.join(layers):<10} "
                   f"{', '.join(f'{count} {side}' for side, count in found.items())} on {' '.join(found_layers)}")
        report.rule(f"lef pins {label}", members and not wrong,
                    f"{len(wrong)} of {len(members)} pins off their edge, span or layers: "
                    + ", ".join(f"{name} ({placed[name][0]}, {placed[name][1]})" if placed[name]
                                else f"{name} (not one shape)" for name in sorted(wrong)[:4])
                    if wrong or not members else f"{len(members)} pins on the {edge} edge, {span_text}, "
                    f"on {' or '.join(layers)}")
    uneven = []
    for entry, leave in (("ring_e_in", "ring_e_out"), ("ring_w_in", "ring_w_out")):
        for name in signals:
            if name.startswith(entry + "["):
                partner = placed.get(name.replace(entry, leave))
                if not placed[name] or not partner or abs(partner[3] - placed[name][3]) > 0.1:
                    uneven.append(name)
    report.rule("lef ring heights", not uneven,
                f"{len(uneven)} through-bus bits leave at another height: {some(uneven)}" if uneven
                else "every through-bus bit leaves at the height at which it enters")
    for layer, sizes in sorted(shapes.items()):
        across = sorted({round(size[0], 3) for size in sizes})
        depth = sorted({round(size[1], 3) for size in sizes})
        report.say(f"{'':6}pin shapes on {layer}: {len(sizes)}, {'/'.join(map(str, across))} um along the edge, "
                   f"{'/'.join(map(str, depth))} um deep")

    # Obstructions
    report.say(f"{'':6}obstructed layers: {' '.join(sorted(lef['obstructions'], key=str))}")
    gaps = []
    for layer in SIGNAL_LAYERS:
        rects = [(max(r[0], 0.0), max(r[1], 0.0), min(r[2], width), min(r[3], height))
                 for r in lef["obstructions"].get(layer, [])]
        covered = union_area([r for r in rects if r[2] > r[0] and r[3] > r[1]])
        share = covered / (width * height)
        if share < 1 - 1e-9:
            gaps.append(f"{layer} {100 * share:.1f}%")
    report.rule("lef obstructions", not gaps,
                f"outline not covered on {', '.join(gaps)}" if gaps
                else f"M1 to M7 each blocked over the whole outline {width:.2f} x {height:.2f} um")

    # Supply pins
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        if not pin:
            faults.append(f"{name} missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use or layers != {SUPPLY_LAYER}:
            faults.append(f"{name} {pin['use']} on {sorted(layers)}")
    faults += [f"{name} unexpected" for name in supplies if name not in ("VDD", "VSS")]
    counts = {name: len(pin["shapes"]) for name, pin in supplies.items()}
    report.rule("lef supply pins", not faults and counts.get("VDD") and counts.get("VSS"),
                "; ".join(faults) if faults else
                f"VDD {counts['VDD']} and VSS {counts['VSS']} straps, all on {SUPPLY_LAYER}")
    return signals


def check_liberty(report, number, corner, liberty, rtl, allowed, held):
    label = f"liberty {corner}"
    ports = liberty["ports"]
    report.say()
    report.say(f"{number} {corner.upper()} ({liberty['name']})")
    attributes = liberty["attributes"]
    report.say(f"{'':6}{attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C, "
               f"time unit {attributes.get('time_unit')}, cell area {liberty['area']:.0f} um2")
    missing = set(rtl) - set(ports)
    extra = set(ports) - set(rtl)
    turned = [name for name in set(rtl) & set(ports) if ports[name]["direction"] != rtl[name]]
    report.rule(f"{label} ports", not (missing or extra or turned),
                f"{len(ports)} pins for {len(rtl)} RTL port bits; missing {some(missing)}, extra {some(extra)}, "
                f"wrong direction {some(turned)}" if missing or extra or turned
                else f"{len(ports)} pins, one per RTL port bit, directions as in the RTL")

    # Arcs of every port
    kinds = collections.Counter()
    bare = {}
    partial = []
    for name, port in sorted(ports.items()):
        types = {(arc["type"], arc["early"]) for arc in port["arcs"] if arc["related"] == CLOCK}
        if name == CLOCK:
            kinds["clock"] += 1
            continue
        if not port["arcs"]:
            bare[name] = port["direction"]
        elif port["direction"] == "input":
            if {("setup_rising", False), ("hold_rising", False)} <= types:
                kinds["input"] += 1
            else:
                partial.append(name)
        elif {("rising_edge", True), ("rising_edge", False)} <= types:
            kinds["output"] += 1
        else:
            partial.append(name)
    reasons = {}
    for name, direction in bare.items():
        what = allowed.get(name, (None, None))
        if what[0] == ("unread_input" if direction == "input" else "constant_output"):
            reasons[name] = what[1]
        elif name in held:
            reasons[name] = f"held at {held[name]} by the functional mode's case analysis, so the view has no arc"
    unexplained = sorted(set(bare) - set(reasons))
    report.rule(f"{label} arcs", not unexplained and not partial,
                f"without arcs and not allowed: {some(unexplained)}; incomplete: {some(partial)}"
                if unexplained or partial else
                f"{kinds['input']} inputs with setup and hold against {CLOCK}, {kinds['output']} outputs with "
                f"early and late clock-to-output from {CLOCK}, {len(bare)} ports without arcs, each allowed")
    for name in sorted(bare):
        report.say(f"{'':6}no arc  {name:<18} {reasons.get(name, 'NOT ALLOWED')}")
    stale = sorted(name for name, (what, _) in allowed.items() if name in ports and name not in bare)
    if stale:
        report.say(f"{'':6}note: allowed as unread or constant, yet timed in the view: {some(stale)}")
    return reasons


def first_point_figures(port):
    """Worst figures of a port at each table's first point."""
    figures = {}
    for arc in port["arcs"]:
        if arc["related"] != CLOCK:
            continue
        figure = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
        if arc["type"] == "rising_edge":
            figure = "early" if arc["early"] else "late"
        if not figure:
            continue
        for table_name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            table = arc["tables"].get(table_name)
            if table:
                value = table.at(table.first_and_middle()[0])
                keep = min if figure == "early" else max
                figures[figure] = keep(figures.get(figure, value), value)
    return figures


def interface_summary(report, liberty):
    report.say(f"{'':6}Worst figures of each interface at the tables' first point (zero slew, no load "
               f"beyond the port's own net), in ps:")
    report.say(f"{'':6}{'interface':<18} {'inputs':>6} {'setup':>8} {'hold':>8} {'outputs':>7} "
               f"{'early':>8} {'late':>8}")
    groups = collections.defaultdict(lambda: {"input": 0, "output": 0, "figures": {}})
    for name, port in liberty["ports"].items():
        if name == CLOCK or not port["arcs"]:
            continue
        label = interface_of(name) or "other"
        label = "ring through" if label.startswith("ring ") and label != "ring stop" else label
        group = groups[label]
        group[port["direction"]] += 1
        for figure, value in first_point_figures(port).items():
            keep = min if figure == "early" else max
            group["figures"][figure] = keep(group["figures"].get(figure, value), value)
    for label in ("link", "ring stop", "ring through", "scan", "clock and reset", "other"):
        if label not in groups:
            continue
        group = groups[label]
        figures = group["figures"]
        cells = [f"{figures[key]:8.1f}" if key in figures else f"{'-':>8}" for key in ("setup", "hold")]
        outputs = [f"{figures[key]:8.1f}" if key in figures else f"{'-':>8}" for key in ("early", "late")]
        report.say(f"{'':6}{label:<18} {group['input']:>6} {' '.join(cells)} {group['output']:>7} {' '.join(outputs)}")


# ----------------------------------------------------------------------------
# Sample ports against the block's own timing
# ----------------------------------------------------------------------------
VERDICTS = {"agrees": "agrees", "derate": "derate left out", "net": "own net at a step", "FAULT": "FAULT"}
FIGURES = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
           "early": ("rising_edge", True), "late": ("rising_edge", False)}
EDGE_TABLES = {"input": {"rise": "rise_constraint", "fall": "fall_constraint"},
               "output": {"rise": "cell_rise", "fall": "cell_fall"}}


def sample_points(port):
    points = []
    for arc in port["arcs"]:
        for table in arc["tables"].values():
            if "clock" not in [role for role, _ in table.axes] or len(table.axes) != 2:
                continue
            for point in table.first_and_middle():
                if point not in points:
                    points.append(point)
    return points


def write_points(arguments):
    liberty = read_liberty(arguments.liberty)
    lines = []
    for name in arguments.ports:
        port = liberty["ports"].get(name)
        if port is None:
            sys.exit(f"view_report: {name} is no pin of {arguments.liberty}")
        for point in sample_points(port):
            second = point.get("data", point.get("load"))
            lines.append(f"{name} {port['direction']} {point['clock']:g} {second:g}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    return 0


def read_measured(path):
    """Figures of the layout session, and each input's own net delay at a step and a ramp."""
    rows = []
    growth = {}
    value = lambda word: None if word == "-" else float(word)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "port_net":
            growth[words[1]] = float(words[3]) - float(words[2])
            continue
        rows.append({"port": words[0], "figure": words[1], "edge": words[2], "clock": float(words[3]),
                     "second": float(words[4]), "block": value(words[5]), "plain": value(words[6]),
                     "own_load": value(words[7]), "port_net": value(words[8]), "via": words[9]})
    return rows, growth


def check_samples(report, corner, liberty, measured, samples, reasons):
    label = f"liberty {corner}"
    ports = liberty["ports"]
    rows, growth = measured
    report.say()
    report.say(f"{'':6}Sample ports at {corner.upper()}: Liberty against the block's timing in ps. "
               f"'block' keeps the constraints' derates, 'plain' has every derate at 1.0.")
    report.say(f"{'':6}'net' is the growth of an input's own net delay from a step to the table's data slew.")
    report.say(f"{'':6}{'port':<17} {'figure':<6} {'edge':<4} {'clk_ps':>6} {'data_ps':>7} {'load_fF':>7} "
               f"{'liberty':>8} {'block':>8} {'diff':>6} {'plain':>8} {'diff':>6} {'net':>5}  verdict")
    step_net = {(row["port"], row["edge"]): row["port_net"] for row in rows
                if row["figure"] == "setup" and row["second"] == 0}
    faults = []
    verdicts = collections.defaultdict(list)
    own_loads = []
    covered = collections.Counter()
    for row in rows:
        port = ports.get(row["port"])
        if port is None:
            faults.append(f"{row['port']} not in the view")
            continue
        direction = port["direction"]
        arc_type, early = FIGURES[row["figure"]]
        arcs = [arc for arc in port["arcs"] if arc["type"] == arc_type and arc["early"] == early
                and arc["related"] == CLOCK]
        table = arcs[0]["tables"].get(EDGE_TABLES[direction][row["edge"]]) if arcs else None
        point = {"clock": row["clock"], "data" if direction == "input" else "load": row["second"]}
        value = table.at(point) if table else None
        covered[(row["port"], row["figure"])] += 0
        if value is None:
            continue
        covered[(row["port"], row["figure"])] += 1
        if row["block"] is None or row["plain"] is None:
            faults.append(f"{row['port']} {row['figure']} {row['edge']}: no path in the block")
            continue
        if direction == "output":
            own_loads.append((row["port"], port["capacitance"], row["own_load"]))
        block_diff = value - row["block"]
        plain_diff = value - row["plain"]
        wire_growth = None
        if row["figure"] == "setup" and step_net.get((row["port"], row["edge"])) is not None:
            wire_growth = row["port_net"] - step_net[(row["port"], row["edge"])]
        if abs(block_diff) <= TOLERANCE_PS:
            verdict = "agrees"
        elif direction == "output" and abs(plain_diff) <= TOLERANCE_PS:
            verdict = "derate"
        elif wire_growth is not None and abs(block_diff + wire_growth) <= TOLERANCE_PS:
            verdict = "net"
        else:
            verdict = "FAULT"
            faults.append(f"{row['port']} {row['figure']} {row['edge']} at {row['clock']:g}/{row['second']:g}: "
                          f"{block_diff:+.2f} ps")
        verdicts[verdict].append(abs(block_diff))
        net = f"{wire_growth:5.2f}" if wire_growth is not None else f"{'':5}"
        data = f"{row['second']:7g}" if direction == "input" else f"{'':7}"
        load = f"{row['second']:7g}" if direction == "output" else f"{'':7}"
        report.say(f"{'':6}{row['port']:<17} {row['figure']:<6} {row['edge']:<4} {row['clock']:6g} {data} {load} "
                   f"{value:8.2f} {row['block']:8.2f} {block_diff:+6.2f} {row['plain']:8.2f} {plain_diff:+6.2f} "
                   f"{net}  {VERDICTS[verdict]}")
    faults += [f"{name} {figure}: no table of the view at the measured points"
               for (name, figure), count in sorted(covered.items()) if not count]
    for name in samples:
        if name in ports and not any(row["port"] == name for row in rows):
            report.say(f"{'':6}{name:<17} no arc: {reasons.get(name, 'none in the view')}")

    # Explanations
    report.say(f"{'':6}The clock-to-output arcs carry no derate and agree with the plain figures. The setup")
    report.say(f"{'':6}tables keep the delay of an input's own net at its value for a step, while the block's")
    report.say(f"{'':6}timing lengthens that delay once the input ramps, so setup at a ramp is optimistic by")
    report.say(f"{'':6}the net's growth.")
    if growth:
        ranked = sorted(growth.items(), key=lambda item: -item[1])
        report.say(f"{'':6}Growth of the own net's delay at the samples' data slew, over all {len(growth)} inputs: "
                   f"largest " + ", ".join(f"{name} {delay:.2f} ps" for name, delay in ranked[:3])
                   + f"; {sum(1 for _, delay in ranked if delay > TOLERANCE_PS)} inputs above {TOLERANCE_PS:g} ps.")
    wrong_loads = [f"{name} {index:.4f}/{own:.4f} fF" for name, index, own in own_loads
                   if own is None or abs(index - own) > 0.001]
    report.rule(f"{label} load index", own_loads and not wrong_loads,
                f"first load index is not the port net's own capacitance: {some(wrong_loads)}" if wrong_loads
                else "the first load index of every sample output is its own net's capacitance, "
                     "so an index is the whole load on the net")
    compared = sum(len(values) for values in verdicts.values())
    explained = [f"{len(values)} {VERDICTS[key]} ({min(values):.1f} to {max(values):.1f} ps)"
                 for key, values in verdicts.items() if key not in ("agrees", "FAULT")]
    report.rule(f"{label} samples", compared and not faults,
                f"{len(faults)} of {compared} figures unexplained: {'; '.join(faults[:4])}" if faults or not compared
                else f"{compared} figures of {len(samples)} ports: {len(verdicts['agrees'])} agree within "
                     f"{TOLERANCE_PS:g} ps; " + ("; ".join(explained) if explained else "none differ"))


# ----------------------------------------------------------------------------
# The other views
# ----------------------------------------------------------------------------

def check_netlist(report, netlist, rtl, macros):
    missing = set(rtl) - set(netlist["ports"])
    extra = set(netlist["ports"]) - set(rtl)
    counts = {name: netlist["masters"].get(name, 0) for name in macros}
    physical = sum(count for name, count in netlist["masters"].items() if re.match(r"(FILLER|TAPCELL|DECAP)", name))
    report.rule("netlist", not (missing or extra) and all(counts.values()),
                (f"{len(netlist['ports'])} ports for {len(rtl)} RTL port bits (missing {some(missing)}, extra "
                 f"{some(extra)})" if missing or extra else f"{len(netlist['ports'])} ports as in the RTL")
                + f"; {sum(netlist['masters'].values())} instances, macros "
                + ", ".join(f"{name} {count}" for name, count in counts.items())
                + f"; {physical} fill, tap or decap cells")
    return counts


def check_gds(report, gds, design, rtl, macro_counts):
    tops = gds["tops"]
    undefined = {}
    for counts in gds["references"].values():
        for name, count in counts.items():
            if name not in gds["defined"]:
                undefined[name] = undefined.get(name, 0) + count
    unlabelled = set(rtl) - gds["labels"].get(design, set())
    expected = {name: count for name, count in macro_counts.items() if count}
    report.rule("gds cells", tops == [design] and undefined == expected,
                f"top {tops}, {len(gds['defined'])} cells defined; referenced but not defined: "
                + ", ".join(f"{name} x{count}" for name, count in sorted(undefined.items())))
    report.rule("gds labels", not unlabelled,
                f"{len(unlabelled)} ports without a label in {design}: {some(unlabelled)}" if unlabelled
                else f"every port bit has a label in {design}; supplies labelled: "
                     f"{', '.join(sorted({'VDD', 'VSS'} & gds['labels'].get(design, set()))) or 'none'}")
    return undefined


def check_spef(report, spef, rtl, design):
    missing = set(rtl) - spef["ports"]
    header = spef["header"]
    report.rule("spef", header.get("DESIGN") == design and not missing,
                f"design {header.get('DESIGN')}, units {header.get('T_UNIT')} {header.get('C_UNIT')} "
                f"{header.get('R_UNIT')}, {len(spef['ports'])} ports (missing {some(missing)}), "
                f"{spef['nets']} nets, {spef['coupling']} coupling capacitances")


def check_sdc(report, mode, sdc, rtl, expected_case):
    inputs = {name for name, direction in rtl.items() if direction == "input" and name != CLOCK}
    outputs = {name for name, direction in rtl.items() if direction == "output"}
    loose_in = sorted(name for name in inputs if {"min", "max"} - sdc["inputs"].get(name, set())
                      and "both" not in sdc["inputs"].get(name, set()))
    loose_out = sorted(name for name in outputs if {"min", "max"} - sdc["outputs"].get(name, set())
                       and "both" not in sdc["outputs"].get(name, set()))
    case_ok = sdc["case"] == expected_case
    report.rule(f"sdc {mode}", sdc["period"] and case_ok and not loose_in and not loose_out,
                f"period {sdc['period']:g} ps, uncertainty {sdc['uncertainty']}, case analysis {sdc['case']}; "
                f"{len(inputs) - len(loose_in)} of {len(inputs)} inputs and {len(outputs) - len(loose_out)} of "
                f"{len(outputs)} outputs with min and max delays; reference pins "
                + ", ".join(f"{pin} ({count})" for pin, count in sdc["reference_pins"].items())
                + f"; loads " + ", ".join(f"{load} fF on {count}" for load, count in sdc["loads"].items())
                + f"; driving cells from {', '.join(sdc['driving_libraries']) or 'none'}")


# ============================================================================
# Report
# ============================================================================

def report_views(arguments):
    report = Report()
    settings = read_settings(arguments.settings)
    rtl = read_rtl_ports(arguments.rtl)
    design = arguments.design
    report.say(f"View report of {design}, views in {arguments.views}, scripts at {arguments.commit}")
    report.say(f"RTL {arguments.rtl}: {len(rtl)} port bits, "
               f"{sum(1 for d in rtl.values() if d == 'input')} inputs and "
               f"{sum(1 for d in rtl.values() if d == 'output')} outputs")

    lef = read_lef(arguments.lef)
    check_lef(report, lef, rtl, settings, read_def_die(arguments.routed_def))

    # Arcs of every port
    allowed = read_allowed(arguments.allow)
    held = read_case_analysis(arguments.view_sdc)
    report.title("2. Liberty arcs")
    report.say("Setup and hold stand in rise_constraint and fall_constraint (edge of the data), the")
    report.say("clock-to-output in cell_rise and cell_fall (edge of the output). The early clock-to-output")
    report.say("is the timing group with an sdf_cond, the late one the group without.")
    libraries = {}
    reasons = {}
    for number, entry in enumerate(arguments.liberty, 1):
        corner, path = entry.split("=", 1)
        libraries[corner] = read_liberty(path)
        reasons[corner] = check_liberty(report, f"2.{number}", corner, libraries[corner], rtl, allowed, held)
        interface_summary(report, libraries[corner])

    # Samples against the block
    report.title("3. Liberty against the routed block")
    for line in MEASUREMENT:
        report.say(line)
    measured = {}
    for entry in arguments.measured or []:
        corner, path = entry.split("=", 1)
        measured[corner] = read_measured(path)
    for number, (corner, liberty) in enumerate(libraries.items(), 1):
        report.say()
        report.say(f"3.{number} {corner.upper()}")
        if corner not in measured:
            report.rule(f"liberty {corner} samples", False, "no measurement of the block at this corner")
            continue
        check_samples(report, corner, liberty, measured[corner], arguments.samples, reasons[corner])

    # The other views
    report.title("4. Netlist, GDS, parasitics and constraints")
    netlist = read_verilog(arguments.verilog, design)
    macro_counts = check_netlist(report, netlist, rtl, settings["MACROS"].split())
    undefined = check_gds(report, read_gds(arguments.gds), design, rtl, macro_counts)
    spef = read_spef(arguments.spef)
    check_spef(report, spef, rtl, design)
    sdc = read_sdc(arguments.sdc)
    check_sdc(report, "func", sdc, rtl, {"scan_en": "0"})
    check_sdc(report, "shift", read_sdc(arguments.shift_sdc), rtl, {"scan_en": "1"})

    report.title("5. What each view leaves out")
    for line in left_out(lef, libraries, undefined, spef, sdc, held):
        report.say(line)

    report.say()
    report.say(f"{report.passed} passed, {report.failed} failed")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


MEASUREMENT = [
    "Each figure of a sample port is measured in a layout session of its own corner, with that",
    "corner's libraries alone, on the routed database and its parasitics, under the same",
    "constraints as the view (no driving cell). The clock uncertainty is set to 0, since a model",
    "holds none, and the clk port is given the table's clock slew, so the clock edge counts from",
    "the clk port. An input is given the table's data slew and an input delay of 0 from clk in",
    "place of its budget. Its setup is then the period less the worst setup slack from that edge",
    "of the port, and its hold the worst hold slack negated. An output is first read without a",
    "load, which gives the capacitance of its own net, and is then loaded with the table's index",
    "less that. Its early and late figures are the earliest and the latest arrival of that edge",
    "at the port. Every figure is taken under the constraints' derates (block) and again with",
    "every derate at 1.0 (plain). The points are the first and the middle index of each table.",
]


def left_out(lef, libraries, undefined, spef, sdc, held):
    lines = []
    macros = ", ".join(f"{name} ({count})" for name, count in sorted(undefined.items()))
    lines.append(f"GDS      The SRAM macros have no layout. {macros} are referenced by the")
    lines.append("         top cell and not defined in the file, so the top level must merge their layouts.")

    covered = 0
    supplies = [rect for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
    for rect in supplies:
        if any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3]
               for o in lef["obstructions"].get(SUPPLY_LAYER, [])):
            covered += 1
    lines.append(f"LEF      The outline, the pins and the obstructions of {len(lef['obstructions'])} layers, "
                 f"with no wiring,")
    lines.append(f"         no antenna figures ({lef['antenna']} ANTENNA statements) and no pin shapes "
                 f"beyond the edges.")
    lines.append(f"         {covered} of the {len(supplies)} supply straps on {SUPPLY_LAYER} lie under "
                 f"the {SUPPLY_LAYER} obstruction.")

    late = [float(word) for entry in sdc["derates"] if "-late" in entry and "get_lib_cells" not in entry
            for word in entry.split() if re.fullmatch(r"\d+\.\d+", word)]
    derate = f"{100 * (late[0] - 1):.0f}%" if late else "no"
    for corner, liberty in libraries.items():
        lines.append(f"Liberty  {corner.upper()}: {liberty['power_groups']} power groups, no noise or "
                     f"current-source data, and an area of {liberty['area']:.0f} um2,")
        lines.append(f"         against the outline's {lef['size'][0] * lef['size'][1]:.0f} um2.")
    lines.append("         The views time the functional mode alone: "
                 + ", ".join(f"{name} is held at {value}" for name, value in held.items())
                 + ", so the shift mode has no model.")
    lines.append(f"         They hold no clock uncertainty. Setup and hold include the block's {derate} derate,")
    lines.append("         the clock-to-output arcs leave it to the integrating level.")
    lines.append("         The SRAM timing underneath is typical only, so every figure is an estimate.")
    lines.append(f"Netlist  No parasitics and no fill or tap cells. The {len(undefined)} SRAM masters are "
                 f"instantiated with no model.")
    lines.append(f"SPEF     Units {spef['header'].get('T_UNIT')}, {spef['header'].get('C_UNIT')}, "
                 f"{spef['header'].get('R_UNIT')}, extracted once for both corners.")
    pins = ", ".join(sdc["reference_pins"])
    lines.append(f"SDC      The budgets count from the clock pin of {pins}, an internal register that the")
    lines.append("         top level does not see, and the driving cells come from "
                 + ", ".join(sdc["driving_libraries"]) + ".")
    return lines


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views read back against the block.")
    commands = parser.add_subparsers(dest="command", required=True)

    points = commands.add_parser("points", help="table points of sample ports for the layout session")
    points.add_argument("--liberty", required=True)
    points.add_argument("--ports", nargs="+", required=True)
    points.add_argument("--out", required=True)

    views = commands.add_parser("report", help="read every view back and compare")
    views.add_argument("--design", required=True)
    views.add_argument("--views", required=True, help="folder of the views, for the heading")
    views.add_argument("--commit", default="unknown", help="revision of the scripts, for the heading")
    views.add_argument("--rtl", required=True)
    views.add_argument("--settings", nargs="+", required=True)
    views.add_argument("--routed-def", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE")
    views.add_argument("--measured", nargs="*", help="CORNER=FILE from the layout session")
    views.add_argument("--samples", nargs="+", required=True)
    views.add_argument("--allow", required=True, help="sign-off configuration with [[allow]] entries")
    views.add_argument("--view-sdc", required=True, help="constraints the Liberty views were written from")
    views.add_argument("--verilog", required=True)
    views.add_argument("--gds", required=True)
    views.add_argument("--spef", required=True)
    views.add_argument("--sdc", required=True)
    views.add_argument("--shift-sdc", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "points":
            return write_points(arguments)
        return report_views(arguments)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  report could not run: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
