#!/usr/bin/env python3
# Mask cost of a metal-only change
import argparse
import re
import sys
from collections import Counter

from layout_digest import digest, statements

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
LISTED_NETS = 40


def read_lef_layers(paths):
    """Routing and cut layers in stack order, and the layers of each via: [layer], {via: (layers)}."""
    layers = []
    vias = {}
    for path in paths:
        layer = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1].rstrip(";") in ("ROUTING", "CUT") \
                        and layer not in layers:
                    layers.append(layer)
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "LAYER" and via:
                    vias[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
    return layers, {name: tuple(found) for name, found in vias.items()}


def def_vias(records):
    """Layers of the vias that a DEF's VIAS section defines."""
    vias = {}
    for record in records:
        words = record.split()
        name = words[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", record)
        if match:
            vias[name] = match.groups()
        else:
            vias[name] = tuple(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", record)))
        if not vias[name]:
            raise ValueError(f"via {name} of the VIAS section names no layer")
    return vias


class Shapes:
    """Routed shapes of one net statement, each a tuple whose second item holds its layers."""

    def __init__(self, record, via_layers):
        self.tokens = record.replace(";", " ; ").split()
        self.via_layers = via_layers
        self.shapes = Counter()
        self.pins = []
        self.via_shape = None
        self.position = 2
        try:
            self._connections()
            while self._peek() != ";":
                self._property()
        except IndexError:
            raise ValueError(f"net {self.tokens[1]}: the statement ends early") from None

    def _peek(self, ahead=0):
        return self.tokens[self.position + ahead]

    def _take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def _expect(self, token):
        found = self._take()
        if found != token:
            raise ValueError(f"net {self.tokens[1]}: '{token}' expected, '{found}' found")

    def _connections(self):
        while self._peek() == "(":
            self._take()
            words = []
            while self._peek() != ")":
                words.append(self._take())
            self._take()
            self.pins.append(" ".join(words))

    def _property(self):
        self._expect("+")
        keyword = self._take()
        if keyword in WIRING:
            self._wiring()
        elif keyword == "SHIELD":
            self._take()
            self._wiring()
        elif keyword == "RECT":
            layer = self._take()
            (x0, y0, _), (x1, y1, _) = self._point(None), self._point(None)
            self.shapes[("rect", (layer,), (), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] += 1
        elif keyword == "POLYGON":
            layer = self._take()
            points = []
            while self._peek() == "(":
                points.append(self._point(points[-1] if points else None)[:2])
            self.shapes[("polygon", (layer,), (), tuple(points))] += 1
        elif keyword == "VIA":
            name = self._take()
            orient = self._take() if self._peek() in ORIENTS else "N"
            while self._peek() == "(":
                x, y, _ = self._point(None)
                self.shapes[("via", self._layers_of(name), name, orient, x, y, ())] += 1
        else:
            while self._peek() not in ("+", ";"):
                self._take()

    def _layers_of(self, via):
        if via not in self.via_layers:
            raise ValueError(f"net {self.tokens[1]}: via {via} is defined neither in the DEF nor in the LEFs")
        return self.via_layers[via]

    def _point(self, last):
        tokens = self.tokens
        at = self.position
        try:
            if tokens[at] != "(":
                raise ValueError
            size = 2 if tokens[at + 3] == ")" else 3
            if size == 3 and tokens[at + 4] != ")":
                raise ValueError
            x = last[0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = last[1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            extension = int(tokens[at + 3]) if size == 3 else None
        except (IndexError, ValueError, TypeError):
            raise ValueError(f"net {tokens[1]}: no point at '{' '.join(tokens[at:at + 5])}'") from None
        self.position = at + size + 2
        return x, y, extension

    def _wiring(self):
        """One wiring statement and its NEW parts, up to the next property or the end."""
        while True:
            layer = self._take()
            width = self._take() if self._peek().isdigit() else None
            attributes = []
            while True:
                token = self._peek()
                if token == "TAPER":
                    attributes.append((self._take(),))
                elif token in ("TAPERRULE", "STYLE"):
                    attributes.append((self._take(), self._take()))
                elif token == "+" and self._peek(1) in ("SHAPE", "STYLE"):
                    self._take()
                    attributes.append((self._take(), self._take()))
                else:
                    break
            attributes = tuple(attributes)
            last = None
            made = 0
            mask = ()
            tokens = self.tokens
            while tokens[self.position] not in ("NEW", "+", ";"):
                token = tokens[self.position]
                if token == "(":
                    point = self._point(last)
                    if last is not None:
                        ends = (last, point) if last[:2] <= point[:2] else (point, last)
                        self.shapes[("wire", (layer,), width, attributes + mask, ends)] += 1
                        made += 1
                    last = point
                    mask = ()
                elif token == "VIRTUAL":
                    self._take()
                    last = self._point(last)
                elif token == "MASK":
                    self._take()
                    mask = (("MASK", self._take()),)
                elif token == "RECT":
                    self._take()
                    self._expect("(")
                    offsets = [int(self._take()) for _ in range(4)]
                    self._expect(")")
                    if last is None:
                        raise ValueError(f"net {self.tokens[1]}: RECT before any point")
                    x, y = last[0], last[1]
                    self.shapes[("rect", (layer,), attributes + mask, x + offsets[0], y + offsets[1],
                                 x + offsets[2], y + offsets[3])] += 1
                    made += 1
                    mask = ()
                elif token == "DO":
                    # A via array of a special net: the array replaces the single via just counted
                    self._take()
                    columns, _, rows, _, step_x, step_y = (self._take() for _ in range(6))
                    shape = self.via_shape
                    if shape is None:
                        raise ValueError(f"net {self.tokens[1]}: DO without a via")
                    self.shapes[shape] -= 1
                    if not self.shapes[shape]:
                        del self.shapes[shape]
                    self.shapes[shape + (("DO", columns, rows, step_x, step_y),)] += 1
                else:
                    name = self._take()
                    orient = self._take() if self._peek() in ORIENTS else "N"
                    if last is None:
                        raise ValueError(f"net {self.tokens[1]}: via {name} before any point")
                    layers = self._layers_of(name)
                    self.via_shape = ("via", layers, name, orient, last[0], last[1], mask)
                    self.shapes[self.via_shape] += 1
                    made += 1
                    mask = ()
                    # The path goes on in the via's other metal
                    if layer == layers[0]:
                        layer = layers[-1]
                    elif layer == layers[-1]:
                        layer = layers[0]
            if not made and last is not None:
                self.shapes[("point", (layer,), width, attributes, last)] += 1
            if self._peek() != "NEW":
                return
            self._take()


class Layout:
    """Digests, net pins and routed shapes of a DEF."""

    def __init__(self, path, stack, lef_vias):
        with open(path) as handle:
            lines = handle.readlines()
        self.records = {}
        for label, section in (("components", "COMPONENTS"), ("wires", "NETS"), ("power", "SPECIALNETS")):
            self.records[label] = list(statements(lines, section, section))
        try:
            vias = def_vias(statements(lines, "VIAS", "VIAS"))
        except ValueError as error:
            if not str(error).startswith("no section"):
                raise
            vias = {}
        del lines
        self.via_layers = dict(lef_vias, **vias)
        self.via_layers = {name: tuple(sorted(layers, key=lambda layer: layer_order(layer, stack)))
                           for name, layers in self.via_layers.items()}
        self.digests = {label: digest(records) for label, records in self.records.items()}
        routed = sum(1 for record in self.records["wires"] if " ROUTED " in f" {record} ")
        self.counts = {"components": f"{len(self.records['components'])} components",
                       "wires": f"{len(self.records['wires'])} nets, {routed} routed",
                       "power": f"{len(self.records['power'])} special nets"}

        # Every net is parsed once, so that a statement that cannot be read stops the report here
        self.nets = {}
        self.layer_shapes = Counter()
        for section, label in (("NETS", "wires"), ("SPECIALNETS", "power")):
            for record in self.records[label]:
                net = Shapes(record, self.via_layers)
                name = (section, record.split()[1])
                if name in self.nets:
                    raise ValueError(f"net {name[1]} is given twice in {section}")
                self.nets[name] = (tuple(sorted(net.pins)), record)
                for shape, count in net.shapes.items():
                    for layer in shape[1]:
                        self.layer_shapes[layer] += count

    def shapes(self, name):
        return Shapes(self.nets[name][1], self.via_layers).shapes


def net_label(name):
    section, net = name
    return net.replace("\\", "") + (" (special)" if section == "SPECIALNETS" else "")


def name_list(names):
    labels = [net_label(name) for name in sorted(names)]
    more = f" and {len(labels) - LISTED_NETS} more" if len(labels) > LISTED_NETS else ""
    return " ".join(labels[:LISTED_NETS]) + more


def layer_order(layer, stack):
    if layer in stack:
        return (stack.index(layer), layer)
    digits = re.findall(r"\d+", layer)
    return (len(stack) + 2 * int(digits[0]) + (1 if layer.startswith("V") else 0) if digits else 10 ** 6, layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lefs", default="", help="LEF files that define the vias and the layer stack")
    args = parser.parse_args()

    path = "the LEFs"
    try:
        stack, lef_vias = read_lef_layers(args.lefs.split())
        layouts = {}
        for label, path in (("start", args.start_def), ("eco", args.eco_def)):
            print(f"eco_masks: reading {path}", flush=True)
            layouts[label] = Layout(path, stack, lef_vias)
    except (OSError, ValueError) as error:
        print(f"eco_masks: FAIL cannot read {path}: {error}")
        return 1
    start, eco = layouts["start"], layouts["eco"]

    # Digests
    for label, layout in layouts.items():
        for part in ("components", "wires", "power"):
            print(f"eco_masks: {label:5} {part:10} {layout.digests[part]} ({layout.counts[part]})")
    for part in ("components", "wires", "power"):
        print(f"eco_masks: {part} digest {'equal' if start.digests[part] == eco.digests[part] else 'differs'}")

    # Nets
    print(f"eco_masks: comparing {len(start.nets)} and {len(eco.nets)} nets", flush=True)
    new = set(eco.nets) - set(start.nets)
    removed = set(start.nets) - set(eco.nets)
    common = set(start.nets) & set(eco.nets)
    rerouted = {name for name in common
                if start.nets[name][1] != eco.nets[name][1] and start.shapes(name) != eco.shapes(name)}
    repinned = {name for name in common if start.nets[name][0] != eco.nets[name][0]}
    print(f"eco_masks: nets rerouted: {len(rerouted)}, new nets: {len(new)}, nets removed: {len(removed)}")

    # Shapes added and removed, by net and by layer
    added = Counter()
    taken = Counter()
    rows = []
    for name in sorted(rerouted | new | removed, key=net_label):
        before = start.shapes(name) if name in start.nets else Counter()
        after = eco.shapes(name) if name in eco.nets else Counter()
        net_layers = set()
        for shapes, total in ((after - before, added), (before - after, taken)):
            for shape, count in shapes.items():
                for layer in shape[1]:
                    total[layer] += count
                    net_layers.add(layer)
        state = "new" if name in new else "removed" if name in removed else "rerouted"
        rows.append((net_label(name), state, sum((after - before).values()), sum((before - after).values()),
                     net_layers))
    layers = sorted(set(start.layer_shapes) | set(eco.layer_shapes) | set(stack),
                    key=lambda layer: layer_order(layer, stack))
    if rows:
        width = max(len(row[0]) for row in rows)
        print(f"eco_masks: {'net':{width}} {'state':8} {'added':>6} {'removed':>7}  layers")
        for label, state, plus, minus, net_layers in rows[:LISTED_NETS]:
            print(f"eco_masks: {label:{width}} {state:8} {plus:6d} {minus:7d}  "
                  f"{' '.join(layer for layer in layers if layer in net_layers)}")
        if len(rows) > LISTED_NETS:
            print(f"eco_masks: and {len(rows) - LISTED_NETS} more nets")
    print(f"eco_masks: nets whose pins changed: {len(repinned)}" + (f": {name_list(repinned)}" if repinned else ""))

    print(f"eco_masks: {'layer':6} {'start':>9} {'eco':>9} {'added':>7} {'removed':>7}")
    for layer in layers:
        mark = "  changed" if added[layer] or taken[layer] else ""
        print(f"eco_masks: {layer:6} {start.layer_shapes[layer]:9d} {eco.layer_shapes[layer]:9d} "
              f"{added[layer]:7d} {taken[layer]:7d}{mark}")
    changed = [layer for layer in layers if added[layer] or taken[layer]]
    print(f"eco_masks: layers changed: {len(changed)} of {len(layers)}"
          + (f": {' '.join(changed)}" if changed else ""))

    if start.digests["components"] != eco.digests["components"]:
        print("eco_masks: FAIL components digest differs")
        return 1
    print("eco_masks: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
