# Spare cell mix, DEF and LEF reading
import re

PREFIX = "spare_"

# The mix of one group: kind, cell, count, and the net that each input pin takes.
# "tie" is the group's tie cell; "scan_en" and "clock" are the block's scan enable and the group's
# clock root. Pins not listed (the flops' SI, every output) are left to the flow: SI is stitched into a
# chain, and every output stays open but a flop's QN, which carries the chain.
MIX = [
    # kind      cell                      count  inputs
    ("sdfh",   "SDFHx1_ASAP7_75t_R",     2, {"D": "tie", "SE": "scan_en", "CLK": "clock"}),
    ("tie",    "TIELOx1_ASAP7_75t_L",    1, {}),
    ("nand2",  "NAND2x1_ASAP7_75t_L",    2, {"A": "tie", "B": "tie"}),
    ("nor2",   "NOR2x1_ASAP7_75t_L",     2, {"A": "tie", "B": "tie"}),
    ("inv",    "INVx2_ASAP7_75t_L",      2, {"A": "tie"}),
    ("aoi22",  "AOI22x1_ASAP7_75t_L",    1, {"A1": "tie", "A2": "tie", "B1": "tie", "B2": "tie"}),
    ("oai22",  "OAI22x1_ASAP7_75t_L",    1, {"A1": "tie", "A2": "tie", "B1": "tie", "B2": "tie"}),
    ("xor2",   "XOR2x2_ASAP7_75t_L",     1, {"A": "tie", "B": "tie"}),
    ("ao22",   "AO22x1_ASAP7_75t_L",     1, {"A1": "tie", "A2": "tie", "B1": "tie", "B2": "tie"}),
    ("buf",    "BUFx4f_ASAP7_75t_L",     1, {"A": "tie"}),
    ("hold",   "HB4xp67_ASAP7_75t_R",    4, {"A": "tie"}),
]
# The kinds whose reach is judged: every kind but the tie cell, which only holds the group's inputs
REACH_KINDS = [kind for kind, _, _, _ in MIX if kind != "tie"]
# Output pins of the mix
OUTPUTS = {"SDFHx1_ASAP7_75t_R": "QN", "TIELOx1_ASAP7_75t_L": "L"}
REACH_LIMIT_UM = 30.0


def instance_names(group):
    """Names, kinds and cells of one group's spares, in the order in which they are placed."""
    names = []
    for kind, cell, count, _ in MIX:
        for index in range(count):
            suffix = f"_{index}" if count > 1 else ""
            names.append((f"{PREFIX}{group}_{kind}{suffix}", kind, cell))
    return names


def parse_name(name):
    """(group, kind) of a spare's name, or None."""
    match = re.fullmatch(PREFIX + r"([gr]\d+)_([a-z0-9]+?)(?:_\d+)?", name)
    return (match.group(1), match.group(2)) if match else None


def read_lef_sizes(paths):
    """Cell sizes in um and pin directions of the LEF files: {cell: (w, h)}, {cell: {pin: direction}}."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def def_unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the spare plan and report read."""

    def __init__(self, path, nets=False):
        self.units = None
        self.rows = []          # (name, x, y, orient, count, step) in dbu
        self.components = {}    # name: (cell, status, x, y, orient), unplaced as status None
        self.pins = {}          # port: (x, y) of its first placed shape
        self.nets = {}          # name: [(inst, pin)], a port as ("PIN", port)
        self.die = None
        section = None
        current = []
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                        self.die = numbers[:4]
                    elif text.startswith("ROW "):
                        words = text.split()
                        self.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                          int(words[7]), int(words[11])))
                    elif text.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    elif text.startswith("PINS "):
                        section = "PINS"
                    elif text.startswith("NETS ") and nets:
                        section = "NETS"
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                if not text:
                    continue
                current.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(current)
                current = []
                if section == "COMPONENTS":
                    self._component(statement)
                elif section == "PINS":
                    self._pin(statement)
                else:
                    self._net(statement)
        if self.units is None:
            raise ValueError(f"{path}: no UNITS line")

    def _component(self, statement):
        words = statement.split()
        name, cell = def_unescape(words[1]), words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            self.components[name] = (cell, match.group(1), int(match.group(2)), int(match.group(3)),
                                     match.group(4))
        else:
            self.components[name] = (cell, None, 0, 0, None)

    def _pin(self, statement):
        words = statement.split()
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            self.pins[def_unescape(words[1])] = (int(match.group(1)), int(match.group(2)))

    def _net(self, statement):
        head = statement.split("+", 1)[0]
        words = head.split()
        name = def_unescape(words[1])
        self.nets[name] = [(def_unescape(inst), pin) for inst, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    def um(self, value):
        return value / self.units


def row_segments(layout):
    """Rows as (y centre, x0, x1, y0, orient, step) in um, each the span of its sites."""
    segments = []
    for _, x, y, orient, count, step in layout.rows:
        x0 = layout.um(x)
        x1 = layout.um(x + count * step)
        segments.append((layout.um(y) + 0.135, x0, x1, layout.um(y), orient, layout.um(step)))
    return segments


def worst_reach(segments, points):
    """Largest Manhattan distance, in um, from any row site to the nearest of the points.

    Over one row the distance to the nearest point is the lower envelope of V shapes; between two
    neighbouring points in x it is min(x + A, B - x), whose top lies where both branches meet. Sites are
    taken as the continuous span of the row, which can only overstate the distance.
    Returns (distance, x, y) of the worst spot.
    """
    if not points:
        return float("inf"), None, None
    ordered = sorted(points)
    worst = (-1.0, None, None)
    by_y = {}
    for y, x0, x1, _, _, _ in segments:
        by_y.setdefault(y, []).append((x0, x1))
    for y, spans in by_y.items():
        offsets = [(px, abs(py - y)) for px, py in ordered]
        count = len(offsets)
        # A[i] = min over points left of or at i of (d - px); B[i] = min over points at or right of i of (px + d)
        left = []
        best = float("inf")
        for px, d in offsets:
            best = min(best, d - px)
            left.append(best)
        right = [0.0] * count
        best = float("inf")
        for index in range(count - 1, -1, -1):
            px, d = offsets[index]
            best = min(best, px + d)
            right[index] = best
        # Intervals: (-inf, p0], [p0, p1], ..., [p_last, inf), clipped to the row
        bounds = [-float("inf")] + [px for px, _ in offsets] + [float("inf")]
        for index in range(count + 1):
            a = left[index - 1] if index > 0 else None
            b = right[index] if index < count else None
            for x0, x1 in spans:
                lo = max(x0, bounds[index])
                hi = min(x1, bounds[index + 1])
                if lo > hi:
                    continue
                if a is None:
                    x = lo
                    value = b - x
                elif b is None:
                    x = hi
                    value = x + a
                else:
                    x = min(hi, max(lo, (b - a) / 2.0))
                    value = min(x + a, b - x)
                if value > worst[0]:
                    worst = (value, x, y)
    return worst
