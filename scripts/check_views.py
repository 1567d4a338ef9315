#!/usr/bin/env python3
"""Judge the block's hand-off views against each other and against the project's limits.

The abstract (LEF), the timing view of each corner (Liberty) and, where given, the netlist, the
constraints as timed (SDC), the parasitics of each corner (SPEF) and the GDS are read, and:

- every view gives the same ports, with the same directions and bus widths;
- the abstract has the die's size, the power pins, blockages, and signal pins inside the die on
  routing layers, with no two pins overlapping on one layer;
- each timing view is in the units of the kit and at its corner's voltage and temperature, marks
  exactly the design's clocks as clocks, times every input against a clock, and every output from one;
- at every arc that the three corners share, the delays of the fast corner lie below the typical
  ones and those below the slow ones (a view written with several corners loaded fails this), and
  each corner's minimum period is within the clock's period;
- the constraints of each mode stand alone, without sourcing another file, define the design's clocks
  at that mode's periods and hold the specification's port budgets of that mode;
- each SPEF names the design and lists every port;
- the GDS has one top cell of the die's size and a label for every pin, placed on that pin.

Any view that can't be read, or that lacks what is checked, fails the check. Prints one line per
finding and a verdict; exits 1 on any failure and 2 on bad arguments.
"""

import argparse
import fnmatch
import gzip
import json
import math
import re
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
FAST_TO_SLOW = ("FF", "TT", "SS")


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"check_views: FAIL {text}")

    def note(self, text):
        print(f"check_views: {text}")


# ---------------------------------------------------------------- Liberty

LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def sub(self, kind):
        return [g for g in self.groups if g.kind == kind]


def lib_tokens(text):
    pos = 0
    for match in LIB_TOKEN.finditer(text):
        if match.start() != pos:
            raise ValueError(f"unreadable text at offset {pos}")
        pos = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if pos != len(text):
        raise ValueError(f"unreadable text at offset {pos}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = list(lib_tokens(text))
    pos = 0

    def expect(value):
        nonlocal pos
        if pos >= len(tokens) or tokens[pos] != value:
            got = tokens[pos] if pos < len(tokens) else "end of file"
            raise ValueError(f"expected '{value}', found '{got}' at token {pos}")
        pos += 1

    def statement(parent):
        nonlocal pos
        name = tokens[pos]
        pos += 1
        if tokens[pos] == ":":
            pos += 1
            value = tokens[pos]
            pos += 1
            while tokens[pos] != ";" and tokens[pos] != "}" and tokens[pos - 1] != ";":
                # expressions such as 'a + b' stay as one value
                value += " " + tokens[pos]
                pos += 1
            if tokens[pos] == ";":
                pos += 1
            parent.attrs[name] = unquote(value)
            return
        expect("(")
        args = []
        while tokens[pos] != ")":
            if tokens[pos] != ",":
                args.append(unquote(tokens[pos]))
            pos += 1
        pos += 1
        if pos < len(tokens) and tokens[pos] == "{":
            pos += 1
            group = Group(name, args)
            while tokens[pos] != "}":
                statement(group)
            pos += 1
            parent.groups.append(group)
            return
        if pos < len(tokens) and tokens[pos] == ";":
            pos += 1
        parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while pos < len(tokens):
        statement(root)
    return root


def table_values(group):
    rows = group.complex.get("values")
    if not rows:
        return []
    values = []
    for row in rows[0]:
        values.extend(float(v) for v in row.replace("\\", "").split(",") if v.strip())
    return values


class TimingView:
    """Ports, clocks and arcs of one corner's timing view."""

    def __init__(self, path, top):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            root = parse_liberty(handle.read())
        libraries = root.sub("library")
        if len(libraries) != 1:
            raise ValueError(f"{len(libraries)} library groups, expected one")
        self.library = libraries[0]
        cells = [c for c in self.library.sub("cell") if c.args == [top]]
        if len(cells) != 1:
            raise ValueError(f"no single cell named {top}")
        self.cell = cells[0]
        widths = {}
        for bus_type in self.library.sub("type"):
            width = int(bus_type.attrs.get("bit_width", "0"))
            start = int(bus_type.attrs.get("bit_from", "0"))
            end = int(bus_type.attrs.get("bit_to", str(width - 1)))
            widths[bus_type.args[0]] = (start, end)
        self.ports = {}
        self.clocks = set()
        self.arcs = {}
        self.pin_arcs = {}
        for pin in self.cell.sub("pin"):
            self.add_pin(pin.args[0], pin, pin.attrs.get("direction"))
        for bus in self.cell.sub("bus"):
            name = bus.args[0]
            bus_type = bus.attrs.get("bus_type")
            if bus_type not in widths:
                raise ValueError(f"bus {name} has no known bus_type")
            start, end = widths[bus_type]
            step = 1 if end >= start else -1
            bits = [f"{name}[{i}]" for i in range(start, end + step, step)]
            direction = bus.attrs.get("direction")
            for bit in bits:
                self.ports[bit] = direction
            for pin in bus.sub("pin"):
                for bit in self.expand(name, pin.args[0]):
                    self.add_pin(bit, pin, pin.attrs.get("direction", direction))
            # arcs on the bus itself apply to every bit
            for timing in bus.sub("timing"):
                for bit in bits:
                    self.add_arc(bit, timing)

    @staticmethod
    def expand(bus, name):
        match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", name)
        if not match:
            return [name]
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) else first
        step = 1 if last >= first else -1
        return [f"{bus}[{i}]" for i in range(first, last + step, step)]

    def add_pin(self, name, pin, direction):
        self.ports[name] = direction
        if pin.attrs.get("clock") == "true":
            self.clocks.add(name)
        for timing in pin.sub("timing"):
            self.add_arc(name, timing)

    def add_arc(self, name, timing):
        kind = timing.attrs.get("timing_type", "combinational")
        related = timing.attrs.get("related_pin", "")
        early = "sdf_cond" in timing.attrs
        self.pin_arcs.setdefault(name, set()).add((kind, related))
        for table in timing.groups:
            key = (name, related, kind, early, table.kind)
            self.arcs.setdefault(key, []).append(table_values(table))


def liberty_header(path):
    """nom_voltage and nom_temperature from the head of a kit Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 2000:
                break
    if len(found) != 2:
        raise ValueError(f"no nom_voltage and nom_temperature in {path}")
    return found


# ---------------------------------------------------------------- LEF

def parse_lef(path, top):
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {top}")
    body = match.group(1)
    lef = {"size": None, "class": None, "foreign": None, "pins": {}, "obs_layers": set()}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size:
        lef["size"] = (float(size.group(1)), float(size.group(2)))
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    lef["class"] = klass.group(1) if klass else None
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, re.M)
    lef["foreign"] = foreign.group(1) if foreign else None
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rects.append((layer, tuple(float(w) for w in words[1:5])))
        lef["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        lef["obs_layers"] = set(re.findall(r"LAYER\s+(\S+)", obs.group(1)))
    return lef


# ---------------------------------------------------------------- netlist, SDC, SPEF, GDS

def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                direction = match.group(1)
                for name in match.group(4).split(","):
                    name = name.strip()
                    if match.group(2) is None:
                        ports[name] = direction
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"no ports of module {top}")
    return ports


def sdc_commands(path):
    """Each command of the SDC on one line, with continuations joined."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line.strip() and not line.lstrip().startswith("#"):
                commands.append(line.strip())
    return commands


def get_ports_names(command):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command):
        names.extend(group.strip("{}").split())
    return names


def spef_ports(path):
    name_map = {}
    ports = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
                continue
            elif line.startswith("*PORTS"):
                section = "ports"
                continue
            elif line.startswith("*D_NET"):
                break
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    name_map[words[0]] = words[1]
                elif words:
                    section = None
            elif section == "ports":
                words = line.split()
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports[name_map.get(words[0], words[0]).replace("\\", "")] = words[1]
                elif words:
                    section = None
    return design, ports


# ---------------------------------------------------------------- checks

def check_lef(lef, top, die, routing_layers, out):
    if lef["class"] != "BLOCK":
        out.fail(f"abstract: CLASS is {lef['class']}, expected BLOCK")
    if lef["foreign"] != top:
        out.fail(f"abstract: FOREIGN is {lef['foreign']}, expected {top}")
    if lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], die)):
        out.fail(f"abstract: SIZE {lef['size']} differs from the die {die}")
    uses = {name: pin["use"] for name, pin in lef["pins"].items()}
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if uses.get(supply) != use:
            out.fail(f"abstract: no {supply} pin with USE {use}")
    if not lef["obs_layers"]:
        out.fail("abstract: no blockage (OBS) over the block")
    shapes = {}
    edge_pins = 0
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            out.fail(f"abstract: pin {name} has no shape")
            continue
        on_edge = False
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            if layer not in routing_layers:
                out.fail(f"abstract: pin {name} is on {layer}, outside the routing layers")
            if min(x1, y1) < -0.0005 or x2 > die[0] + 0.0005 or y2 > die[1] + 0.0005:
                out.fail(f"abstract: pin {name} lies outside the die")
            if x1 <= 0.0005 or y1 <= 0.0005 or x2 >= die[0] - 0.0005 or y2 >= die[1] - 0.0005:
                on_edge = True
            shapes.setdefault(layer, []).append((x1, y1, x2, y2, name))
        edge_pins += on_edge
    for layer, rects in shapes.items():
        rects.sort()
        for i, (x1, y1, x2, y2, name) in enumerate(rects):
            for ox1, oy1, ox2, oy2, other in rects[i + 1:]:
                if ox1 >= x2:
                    break
                if other != name and oy1 < y2 and oy2 > y1:
                    out.fail(f"abstract: pins {name} and {other} overlap on {layer}")
    signal = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    out.note(f"abstract: {signal} signal pins, {edge_pins} of them on the die's edge; blockages on "
             f"{', '.join(sorted(lef['obs_layers']))}")


def compare_ports(reference, ports, what, out):
    lef_dir = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        out.fail(f"{what}: {len(missing)} ports of the abstract missing, first {missing[:3]}")
    if extra:
        out.fail(f"{what}: {len(extra)} ports not in the abstract, first {extra[:3]}")
    wrong = [name for name in set(reference) & set(ports)
             if lef_dir.get(reference[name], reference[name]) != lef_dir.get(ports[name], ports[name])]
    if wrong:
        name = sorted(wrong)[0]
        out.fail(f"{what}: {len(wrong)} ports with another direction, first {name} "
                 f"({ports[name]} against {reference[name]})")


def check_timing_views(views, kit_pvt, clocks, periods, unread, constant, out):
    for corner, view in views.items():
        units = (view.library.attrs.get("time_unit"), view.library.complex.get("capacitive_load_unit"))
        if units[0] != "1ps" or units[1] != [["1", "fF"]]:
            out.fail(f"timing view {corner}: units {units}, expected 1ps and (1,fF)")
        for key in ("nom_voltage", "nom_temperature"):
            value = view.library.attrs.get(key)
            if value is None or abs(float(value) - kit_pvt[corner][key]) > 1e-6:
                out.fail(f"timing view {corner}: {key} is {value}, the kit's {corner} cells give {kit_pvt[corner][key]:g}")
        if view.clocks != set(clocks):
            out.fail(f"timing view {corner}: clock pins {sorted(view.clocks)}, the design's clocks are {sorted(clocks)}")
        untimed_in = []
        untimed_out = []
        for name, direction in view.ports.items():
            kinds = view.pin_arcs.get(name, set())
            if name in clocks or name in unread or name in constant:
                continue
            if direction == "input":
                if not any(k.startswith(("setup", "recovery")) and r in clocks for k, r in kinds):
                    untimed_in.append(name)
            elif direction == "output":
                if not any(k in ("rising_edge", "falling_edge") and r in clocks for k, r in kinds):
                    untimed_out.append(name)
        if untimed_in:
            out.fail(f"timing view {corner}: {len(untimed_in)} inputs without a setup or recovery check, first {sorted(untimed_in)[:3]}")
        if untimed_out:
            out.fail(f"timing view {corner}: {len(untimed_out)} outputs without a clock-to-output arc, first {sorted(untimed_out)[:3]}")
        for clock in clocks:
            tables = [t for (name, _, kind, _, _), values in view.arcs.items()
                      if name == clock and kind == "minimum_period" for t in values if t]
            if not tables:
                out.fail(f"timing view {corner}: no minimum period for {clock}")
                continue
            worst = max(max(t) for t in tables)
            if worst > periods[clock]:
                out.fail(f"timing view {corner}: minimum period of {clock} is {worst:.1f} ps, above its {periods[clock]:.1f} ps")
            else:
                out.note(f"timing view {corner}: minimum period of {clock} {worst:.1f} ps, within its {periods[clock]:.1f} ps")
    # delays must fall from the slow corner to the fast one at every shared arc
    delay_kinds = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
    shared = set.intersection(*(set(view.arcs) for view in views.values()))
    compared = 0
    for key in sorted(shared):
        name, related, kind, early, table = key
        if kind not in delay_kinds or table not in ("cell_rise", "cell_fall"):
            continue
        figures = {}
        for corner, view in views.items():
            tables = view.arcs[key]
            if not tables or not all(tables):
                out.fail(f"timing view {corner}: arc {related} -> {name} {kind} {table} has no values")
                break
            figures[corner] = (min(min(t) for t in tables), max(max(t) for t in tables))
        else:
            compared += 1
            for fast, slow in zip(FAST_TO_SLOW, FAST_TO_SLOW[1:]):
                if not (figures[fast][0] < figures[slow][0] and figures[fast][1] < figures[slow][1]):
                    arc = f"{related} -> {name}" if related else name
                    out.fail(f"timing views: {arc} {kind} {table} is not faster at {fast} "
                             f"({figures[fast][0]:.1f}..{figures[fast][1]:.1f} ps) than at {slow} "
                             f"({figures[slow][0]:.1f}..{figures[slow][1]:.1f} ps)")
    if compared == 0:
        out.fail("timing views: no delay arc is shared by the three corners")
    else:
        out.note(f"timing views: {compared} delay tables compared over FF, TT and SS")


def check_sdc(path, ports, clocks_ns, port_budgets, out, mode="func"):
    label = "constraints" if mode == "func" else f"constraints {mode}"
    commands = sdc_commands(path)
    # a hand-off file must stand alone, so it may not source another file
    for command in commands:
        if re.match(r"source\b", command):
            out.fail(f"{label}: sources another file ({command})")
    clocks = {}
    unknown = set()
    for command in commands:
        if command.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", command)
            period = re.search(r"-period\s+([\d.]+)", command)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
        for port in get_ports_names(command):
            if port not in ports and port not in unknown:
                unknown.add(port)
                out.fail(f"{label}: {port} is not a port of the abstract")
    for clock, period_ns in clocks_ns.items():
        if clock not in clocks:
            out.fail(f"{label}: no create_clock for {clock}")
        elif abs(clocks[clock] - 1000 * period_ns) > 0.01:
            out.fail(f"{label}: {clock} has a period of {clocks[clock]} ps, the design's is {1000 * period_ns:g} ns")
    found = {}
    for command in commands:
        match = re.match(r"set_(input|output)_delay\s+([-\d.]+)\s+(.*)", command)
        if not match:
            continue
        kind, value, rest = match.group(1), float(match.group(2)), match.group(3)
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?(\S+?)\}?\]|(\S+))", rest)
        clock = (clock.group(1) or clock.group(2)) if clock else None
        sides = ["min"] if "-min" in rest.split() else ["max"] if "-max" in rest.split() else ["min", "max"]
        for port in get_ports_names(rest):
            for side in sides:
                found.setdefault((kind, port, side), []).append((value, clock))
    checked = 0
    for budget in port_budgets:
        names = budget["name"] if isinstance(budget["name"], list) else [budget["name"]]
        if mode not in budget.get("modes", ["func"]):
            continue
        for kind in ("input", "output"):
            for unit in ("ns", "pct"):
                key = f"{kind}_{unit}"
                if key not in budget:
                    continue
                for port, direction in ports.items():
                    if direction.lower() not in (kind, kind.upper()) or port in clocks_ns:
                        continue
                    if not any(fnmatch.fnmatchcase(port, pattern) for pattern in names):
                        continue
                    for side, limit in zip(("min", "max"), budget[key]):
                        entries = found.get((kind, port, side))
                        if not entries:
                            out.fail(f"{label}: no {side} {kind} delay on {port}")
                            continue
                        # with -add_delay every entry counts: the largest maximum and the smallest minimum
                        values = [value for value, _ in entries]
                        value = max(values) if side == "max" else min(values)
                        clock = entries[values.index(value)][1]
                        if unit == "ns":
                            want = 1000 * limit
                        else:
                            want = clocks.get(clock, math.nan) * limit / 100
                        if not abs(value - want) <= 0.01:
                            out.fail(f"{label}: {side} {kind} delay on {port} is {value} ps, the specification's "
                                     f"budget gives {want} ps")
                        checked += 1
    if checked == 0:
        out.fail("constraints: no port budget was found to check")
    else:
        out.note(f"{label}: clocks {', '.join(sorted(clocks))}; {checked} port delays compared with the specification's budgets")


def mode_periods(limits, clocks_ns, mode):
    """Period of each design clock in a mode, from the first clock entry of the limits that names it."""
    periods = {}
    for clock in clocks_ns:
        for entry in limits.get("timing", {}).get("clock", []):
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(clock, name) for name in names) \
                    and "period_ns" in entry:
                periods[clock] = entry["period_ns"]
                break
    return periods


def check_gds(path, top, die, lef, out):
    try:
        import klayout.db as kdb
    except ImportError:
        out.fail("gds: the klayout module is not available to read the GDS")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        out.fail(f"gds: top cells {tops}, expected [{top}]")
        return
    cell = layout.top_cells()[0]
    box = cell.dbbox()
    if any(abs(a - b) > 0.0005 for a, b in zip((box.left, box.bottom, box.right, box.top), (0, 0, die[0], die[1]))):
        out.fail(f"gds: top cell spans {box}, the die is 0,0 to {die[0]},{die[1]}")
    labels = {}
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            point = shape.dtext.position()
            labels.setdefault(shape.text_string, []).append((point.x, point.y))
    missing = sorted(set(lef["pins"]) - set(labels))
    if missing:
        out.fail(f"gds: {len(missing)} pins without a label, first {missing[:3]}")
    misplaced = []
    for name, pin in lef["pins"].items():
        if name not in labels or pin["use"] in ("POWER", "GROUND"):
            continue
        inside = any(x1 - 0.0005 <= x <= x2 + 0.0005 and y1 - 0.0005 <= y <= y2 + 0.0005
                     for x, y in labels[name] for _, (x1, y1, x2, y2) in pin["rects"])
        if not inside:
            misplaced.append(name)
    if misplaced:
        out.fail(f"gds: {len(misplaced)} labels off their pin in the abstract, first {sorted(misplaced)[:3]}")
    out.note(f"gds: top cell {top}, {box.width():.3f} x {box.height():.3f} um, {len(labels)} labels")


def pairs(values, what):
    result = {}
    for value in values or []:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            raise SystemExit(f"check_views: bad {what} '{value}', expected CORNER=PATH with CORNER one of {CORNERS}")
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description, for the clocks")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the port budgets and layers")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration, for the unread inputs, constant outputs and held ports that it allows")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH of a timing view")
    parser.add_argument("--kit-lib", action="append", required=True, help="CORNER=PATH of a kit cell library")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=PATH",
                        help="the constraints of another mode as timed")
    parser.add_argument("--spef", action="append", help="CORNER=PATH")
    parser.add_argument("--gds")
    args = parser.parse_args()
    libs = pairs(args.lib, "--lib")
    kit_libs = pairs(args.kit_lib, "--kit-lib")
    spefs = pairs(args.spef, "--spef")
    out = Failures()

    design = json.load(open(args.design))
    config = tomllib.load(open(args.config, "rb"))
    allowed = {}
    for entry in config.get("allow", []):
        allowed.setdefault(entry.get("what"), set()).update(entry.get("names", []))
    # ports held by case analysis in the functional mode, such as the scan enable, have no arcs there
    held = set()
    for entry in config.get("inserted", []):
        held.update(entry.get("hold", {}))
    unread = allowed.get("unread_input", set()) | held
    limits = tomllib.load(open(args.limits, "rb"))
    clocks_ns = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    top_layer = limits.get("routing", {}).get("top_layer", "M7")
    routing_layers = {f"M{i}" for i in range(1, int(top_layer[1:]) + 1)}
    die = tuple(args.die)

    try:
        lef = parse_lef(args.lef, args.top)
    except (OSError, ValueError) as error:
        out.fail(f"abstract: can't be read: {error}")
        lef = None
    if lef:
        check_lef(lef, args.top, die, routing_layers, out)
        reference = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        area = die[0] * die[1]
        for goal in limits.get("goal", []):
            if goal.get("figure") == "die_area_um2" and "max" in goal and area > goal["max"]:
                out.fail(f"abstract: die area {area:.1f} um2 above the outline goal {goal['max']}")

    for corner in CORNERS:
        if corner not in libs or corner not in kit_libs:
            out.fail(f"timing view {corner}: not given, with the kit library of its corner")
    views = {}
    kit_pvt = {}
    for corner in CORNERS:
        if corner not in libs or corner not in kit_libs:
            continue
        try:
            views[corner] = TimingView(libs[corner], args.top)
            kit_pvt[corner] = liberty_header(kit_libs[corner])
        except (OSError, ValueError, IndexError) as error:
            out.fail(f"timing view {corner}: can't be read: {error}")
    if lef:
        for corner, view in views.items():
            compare_ports(reference, view.ports, f"timing view {corner}", out)
    if len(views) == len(CORNERS):
        check_timing_views(views, kit_pvt, list(clocks_ns), {c: 1000 * p for c, p in clocks_ns.items()},
                           unread, allowed.get("constant_output", set()), out)

    if args.netlist and lef:
        try:
            compare_ports(reference, netlist_ports(args.netlist, args.top), "netlist", out)
        except (OSError, ValueError) as error:
            out.fail(f"netlist: can't be read: {error}")
    if args.sdc and lef:
        try:
            check_sdc(args.sdc, reference, clocks_ns, limits.get("timing", {}).get("port", []), out)
        except OSError as error:
            out.fail(f"constraints: can't be read: {error}")
    mode_sdcs = []
    for value in args.mode_sdc:
        mode, _, path = value.partition("=")
        if not mode or not path or mode == "func":
            raise SystemExit(f"check_views: bad --mode-sdc '{value}', expected MODE=PATH for a mode other than func")
        mode_sdcs.append((mode, path))
    for mode, path in mode_sdcs:
        if not lef:
            break
        periods = mode_periods(limits, clocks_ns, mode)
        missing = sorted(set(clocks_ns) - set(periods))
        if missing:
            out.fail(f"constraints {mode}: the limits give no period in this mode for {', '.join(missing)}")
        try:
            check_sdc(path, reference, periods, limits.get("timing", {}).get("port", []), out, mode)
        except OSError as error:
            out.fail(f"constraints {mode}: can't be read: {error}")
    if lef:
        for corner, path in sorted(spefs.items()):
            try:
                design_name, ports = spef_ports(path)
            except OSError as error:
                out.fail(f"parasitics {corner}: can't be read: {error}")
                continue
            if design_name != args.top:
                out.fail(f"parasitics {corner}: *DESIGN is {design_name}, expected {args.top}")
            compare_ports(reference, ports, f"parasitics {corner}", out)
    if args.gds and lef:
        try:
            check_gds(args.gds, args.top, die, lef, out)
        except (OSError, RuntimeError) as error:
            out.fail(f"gds: can't be read: {error}")

    given = ["abstract", f"timing views {','.join(sorted(libs))}"]
    given += ["netlist"] * bool(args.netlist) + ["constraints"] * bool(args.sdc)
    given += [f"constraints {mode}" for mode, _ in mode_sdcs]
    given += [f"parasitics {','.join(sorted(spefs))}"] * bool(spefs) + ["gds"] * bool(args.gds)
    if out.items:
        print(f"check_views: FAIL, {len(out.items)} findings in: {'; '.join(given)}")
        return 1
    print(f"check_views: PASS ({'; '.join(given)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
