#!/usr/bin/env python3
# Spare group plan
import sys

from spare_common import (MIX, REACH_KINDS, REACH_LIMIT_UM, Def, instance_names, read_lef_sizes,
                          row_segments, worst_reach)

# Lattice of core groups
# Of steps of 24, 26 and 28 um, each from 16 starting points, this one needed the fewest groups on this
# floorplan (38 against up to 45 with two hold cells a group).
LATTICE_UM = 28.0
LATTICE_X0_UM = 13.0
LATTICE_Y0_UM = 13.0

# Groups are added until every kind's cells are within 29 um of every site, which leaves 1 um of the
# 30 um bar for the distance from a cell's centre to its pins.
TOPUP_UM = REACH_LIMIT_UM - 1.0
RING_INSET_UM = 20.0
SPAN_UM = 6.0
SEARCH_UM = 40.0
# Cells of the first row; the rest go to the second
FIRST_ROW_KINDS = {"sdfh", "tie", "nand2", "hold"}


class Rows:
    """Free sites of the rows, row by row, in site indexes."""

    def __init__(self, layout, sizes):
        self.layout = layout
        self.segments = []   # (y dbu, x0 dbu, site count, step dbu, orient)
        self.by_y = {}
        for _, x, y, orient, count, step in layout.rows:
            segment = (y, x, count, step, orient)
            self.segments.append(segment)
            self.by_y.setdefault(y, []).append(segment)
        self.row_pitch = sorted({y for y in self.by_y})
        self.pitch = min(b - a for a, b in zip(self.row_pitch, self.row_pitch[1:]))
        self.busy = {}       # y: list of (x0, x1) dbu
        for name, (cell, status, x, y, orient) in layout.components.items():
            if status is None or cell not in sizes:
                continue
            width = round(sizes[cell][0] * layout.units)
            height = round(sizes[cell][1] * layout.units)
            for row_y in self.row_pitch:
                if y <= row_y < y + height:
                    self.busy.setdefault(row_y, []).append((x, x + width))

    def segment_at(self, y, x):
        for segment in self.by_y.get(y, []):
            _, x0, count, step, _ = segment
            if x0 <= x < x0 + count * step:
                return segment
        return None

    def free(self, y, x0, x1):
        return all(b <= x0 or a >= x1 for a, b in self.busy.get(y, []))

    def fit(self, y, start, widths):
        """Positions of cells of the given widths in row y from x start, a site apart, or None."""
        segment = self.segment_at(y, start)
        if segment is None:
            return None
        _, seg_x0, count, step, orient = segment
        seg_x1 = seg_x0 + count * step
        limit = start + round(SPAN_UM * self.layout.units)
        positions = []
        cursor = start
        for width in widths:
            while True:
                if cursor + width > min(seg_x1, limit):
                    return None
                if self.free(y, cursor - step, cursor + width + step):
                    break
                cursor += step
            positions.append(cursor)
            cursor += width + step
        return positions, orient

    def take(self, y, x0, x1):
        self.busy.setdefault(y, []).append((x0, x1))


def place_group(rows, sizes, group, anchor, layout):
    """Place one group's cells near the anchor (um); returns [(name, cell, x, y, orient, kind)]."""
    units = layout.units
    cells = instance_names(group)
    first = [(name, kind, cell) for name, kind, cell in cells if kind in FIRST_ROW_KINDS]
    second = [(name, kind, cell) for name, kind, cell in cells if kind not in FIRST_ROW_KINDS]
    widths_first = [round(sizes[cell][0] * units) for _, _, cell in first]
    widths_second = [round(sizes[cell][0] * units) for _, _, cell in second]
    span = max(sum(widths_first), sum(widths_second))
    ax = round(anchor[0] * units) - span // 2
    ay = round(anchor[1] * units)
    reach = round(SEARCH_UM * units)
    candidates = []
    for y in rows.row_pitch:
        if abs(y - ay) > reach or y + rows.pitch not in rows.by_y:
            continue
        for segment in rows.by_y[y]:
            _, x0, count, step, _ = segment
            lo = max(x0, ax - reach)
            hi = min(x0 + count * step, ax + reach)
            if lo >= hi:
                continue
            first_site = x0 + -(-(lo - x0) // step) * step
            for x in range(first_site, hi, step):
                candidates.append((abs(x - ax) + abs(y - ay), y, x))
    candidates.sort()
    for _, y, x in candidates:
        fitted_first = rows.fit(y, x, widths_first)
        if fitted_first is None:
            continue
        fitted_second = rows.fit(y + rows.pitch, x, widths_second)
        if fitted_second is None:
            continue
        placed = []
        for (positions, orient), row_y, members, widths in ((fitted_first, y, first, widths_first),
                                                            (fitted_second, y + rows.pitch, second,
                                                             widths_second)):
            for position, (name, kind, cell), width in zip(positions, members, widths):
                rows.take(row_y, position, position + width)
                placed.append((name, cell, position, row_y, orient, kind))
        return placed
    raise SystemExit(f"spare_plan: no room for group {group} within {SEARCH_UM} um of {anchor}")


def reach_points(plan, sizes, units):
    """Centres (um) of the planned spares by kind, flops of the core domain only."""
    points = {kind: [] for kind in REACH_KINDS}
    for name, cell, x, y, orient, kind, group, domain in plan:
        if kind not in points or (kind == "sdfh" and domain != "core"):
            continue
        width, height = sizes[cell]
        points[kind].append((x / units + width / 2.0, y / units + height / 2.0))
    return points


def worst_kind(segments, plan, sizes, units):
    points = reach_points(plan, sizes, units)
    worst = (-1.0, None, None, None)
    for kind in REACH_KINDS:
        distance, x, y = worst_reach(segments, points[kind])
        if distance > worst[0]:
            worst = (distance, x, y, kind)
    return worst


def main():
    if len(sys.argv) < 4:
        print("usage: spare_plan.py FLOORPLAN.def PLAN.txt LEF...", file=sys.stderr)
        return 2
    layout = Def(sys.argv[1])
    sizes, _ = read_lef_sizes(sys.argv[3:])
    for _, cell, _, _ in MIX:
        if cell not in sizes:
            raise SystemExit(f"spare_plan: no LEF gives {cell}")
    units = layout.units
    rows = Rows(layout, sizes)
    segments = row_segments(layout)
    core_x0 = min(layout.um(x) for _, x, _, _, _, _ in layout.rows)
    core_y0 = min(layout.um(y) for _, _, y, _, _, _ in layout.rows)
    core_x1 = max(layout.um(x + count * step) for _, x, _, _, count, step in layout.rows)
    core_y1 = max(layout.um(y) for _, _, y, _, _, _ in layout.rows) + rows.pitch / units

    anchors = []   # (group, domain, (x, y), why)
    # 1. Bank channels: the gaps between neighbouring map banks of the row
    banks = sorted((layout.um(x), layout.um(y), name) for name, (cell, status, x, y, _) in
                   layout.components.items() if cell == "fakeram7_64x256" and status)
    if len(banks) != 4:
        raise SystemExit(f"spare_plan: expected 4 map banks, found {len(banks)}")
    bank_w, bank_h = sizes["fakeram7_64x256"]
    channel_boxes = []
    for (xa, ya, _), (xb, yb, _) in zip(banks, banks[1:]):
        gap = xb - (xa + bank_w)
        if gap > 1.0:
            anchors.append(("core", ((xa + bank_w + xb) / 2.0, ya + bank_h / 2.0), "channel"))
            channel_boxes.append((xa + bank_w, ya, xb, ya + bank_h))
    channels = len(anchors)
    if channels != 2:
        raise SystemExit(f"spare_plan: expected 2 bank channels, found {channels}")
    # 2. Ring node: a third and two thirds along the ring pins on the west edge
    ring_ys = [layout.um(y) for port, (x, y) in layout.pins.items() if port.startswith("ring_")]
    if not ring_ys:
        raise SystemExit("spare_plan: no ring pins in the DEF")
    low, high = min(ring_ys), max(ring_ys)
    for fraction in (1.0 / 3.0, 2.0 / 3.0):
        anchors.append(("ring", (core_x0 + RING_INSET_UM, low + fraction * (high - low)), "ring node"))
    # 3. Diamond lattice over the core
    step = LATTICE_UM
    n_y = int((core_y1 - core_y0) / step) + 3
    n_x = int((core_x1 - core_x0) / step) + 3
    lattice = []
    for j in range(n_y):
        for i in range(n_x):
            if (i + j) % 2:
                continue
            x = core_x0 + LATTICE_X0_UM + i * step
            y = core_y0 + LATTICE_Y0_UM + j * step
            if x > core_x1 + step / 2.0 or y > core_y1 + step / 2.0:
                continue
            x = min(max(x, core_x0 + 3.0), core_x1 - 3.0)
            y = min(max(y, core_y0 + 0.5), core_y1 - 1.0)
            lattice.append((x, y))
    for x, y in lattice:
        # A channel has its own group
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channel_boxes):
            continue
        if any(domain == "core" and abs(x - ax) + abs(y - ay) < step / 2.0 for domain, (ax, ay), _ in anchors):
            continue
        anchors.append(("core", (x, y), "lattice"))

    plan = []
    core_index = 0
    ring_index = 0

    def add_group(domain, anchor):
        nonlocal core_index, ring_index
        if domain == "core":
            group = f"g{core_index:02d}"
            core_index += 1
        else:
            group = f"r{ring_index}"
            ring_index += 1
        for name, cell, x, y, orient, kind in place_group(rows, sizes, group, anchor, layout):
            plan.append((name, cell, x, y, orient, kind, group, domain))
        return group

    for domain, anchor, why in anchors:
        group = add_group(domain, anchor)
        print(f"spare_plan: group {group} ({why}) near {anchor[0]:.1f} {anchor[1]:.1f} um")
    # 4. Fill the worst spots
    while True:
        distance, x, y, kind = worst_kind(segments, plan, sizes, units)
        if distance <= TOPUP_UM:
            break
        group = add_group("core", (x, y))
        print(f"spare_plan: group {group} (reach of {kind} {distance:.1f} um) at {x:.1f} {y:.1f} um")
        if core_index > 200:
            raise SystemExit("spare_plan: more than 200 groups; the plan does not converge")
    distance, x, y, kind = worst_kind(segments, plan, sizes, units)
    print(f"spare_plan: {core_index} core and {ring_index} ring groups, {len(plan)} cells; worst reach "
          f"{distance:.1f} um ({kind}) at {x:.1f} {y:.1f} um")
    with open(sys.argv[2], "w") as handle:
        handle.write("# Spare cells planned by scripts/spare_plan.py: name cell x y orient group domain"
                     " kind (DEF units)\n")
        for name, cell, x, y, orient, kind, group, domain in plan:
            handle.write(f"{name} {cell} {x} {y} {orient} {group} {domain} {kind}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
