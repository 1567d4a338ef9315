#!/usr/bin/env python3
# Spare cell report
import argparse
import sys

from spare_common import (MIX, OUTPUTS, PREFIX, REACH_KINDS, REACH_LIMIT_UM, Def, parse_name,
                          read_lef_sizes, row_segments, worst_reach)

# Cell area of release 2.0's final layout, the base of the area bar
BASE_CELL_AREA_UM2 = 10981.8
AREA_SHARE_LIMIT = 0.02
INPUTS = {kind: inputs for kind, _, _, inputs in MIX}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(f"spare_report: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"spare_report: {text}")


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, cell, x, y, orient, group, domain, kind = line.split()
            plan[name] = (cell, int(x), int(y), orient, group, domain, kind)
    if not plan:
        raise ValueError(f"{path} lists no spare")
    return plan


class Netlist:
    """Drivers and loads of the DEF's nets, with pin directions from the LEFs."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions
        self.net_of = {}    # (inst, pin): net
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        cell = self.layout.components[inst][0]
        return self.directions.get(cell, {}).get(pin)

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                return inst, pin
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def ports(self, net):
        return [pin for inst, pin in self.layout.nets.get(net, []) if inst == "PIN"]

    def trace_up(self, net, through):
        """Port that drives a net through cells whose names start with one of 'through'.

        Buffers, hold cells and inverters (repair uses clock inverters too) are passed through their
        input A and clock gates through
        CLK; an odd number of inverters is refused. Returns (port, cells passed) or (None, reason).
        """
        passed = 0
        inverted = False
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None, f"net {net} has no driver"
            inst, pin = driver
            if inst == "PIN":
                if inverted:
                    return None, f"{pin} reaches {net} inverted"
                return pin, passed
            cell = self.layout.components[inst][0]
            if not cell.startswith(through):
                return None, f"{inst} ({cell}) drives {net}"
            if cell.startswith(("INV", "CKINV")):
                inverted = not inverted
            upstream = self.net_of.get((inst, "CLK" if cell.startswith("ICG") else "A"))
            if upstream is None:
                return None, f"{inst} has no input net"
            net = upstream
            passed += 1
        return None, "deeper than 64 cells"

    def feeds_chain_only(self, net, depth=0):
        """Whether a net reaches only SI pins and scan_out ports, through buffers and hold cells."""
        if depth > 16:
            return False
        for port in self.ports(net):
            if not port.startswith("scan_out"):
                return False
        for inst, pin in self.loads(net):
            if pin == "SI":
                continue
            cell = self.layout.components[inst][0]
            if pin == "A" and cell.startswith(("BUF", "HB")):
                out = self.net_of.get((inst, "Y"))
                if out is None or not self.feeds_chain_only(out, depth + 1):
                    return False
                continue
            return False
        return True


def check_plan(report, layout, plan):
    """Every planned spare stands as planned, and no other cell carries the prefix."""
    moved = []
    for name, (cell, x, y, orient, group, domain, kind) in sorted(plan.items()):
        found = layout.components.get(name)
        if found is None:
            moved.append(f"{name} is missing")
            continue
        f_cell, status, f_x, f_y, f_orient = found
        if f_cell != cell:
            moved.append(f"{name} is {f_cell}, planned {cell}")
        if status not in ("FIXED", "FIRM", "LOCKED") or (f_x, f_y, f_orient) != (x, y, orient):
            moved.append(f"{name} at {f_x} {f_y} {f_orient} {status}, planned {x} {y} {orient} FIXED")
    extra = sorted(name for name in layout.components if name.startswith(PREFIX) and name not in plan)
    report.item(not moved, f"{len(plan)} planned spares keep their cell, place and orientation, fixed"
                + (f": {len(moved)} do not, first {moved[:3]}" if moved else ""))
    report.item(not extra, "no cell outside the plan carries the spare prefix"
                + (f": {len(extra)} do, first {extra[:3]}" if extra else ""))


def check_connections(report, layout, netlist, plan, stage):
    """Inputs held, outputs open, flops on their clock and scan enable."""
    problems = []
    tie_of = {}
    for name, (cell, x, y, orient, group, domain, kind) in plan.items():
        if kind == "tie":
            net = netlist.net_of.get((name, "L"))
            if net is None:
                problems.append(f"{name} drives no net")
            tie_of[group] = net
    expected_loads = {}
    for name, (cell, x, y, orient, group, domain, kind) in plan.items():
        for pin, source in INPUTS[kind].items():
            if source == "tie":
                expected_loads.setdefault(group, set()).add((name, pin))
    for name, (cell, x, y, orient, group, domain, kind) in sorted(plan.items()):
        if name not in layout.components:
            continue
        for pin, source in INPUTS[kind].items():
            net = netlist.net_of.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is open")
                continue
            if source == "tie":
                if net != tie_of.get(group):
                    problems.append(f"{name}/{pin} is on {net}, not its group's tie net")
            elif source == "scan_en":
                if stage == "floorplan":
                    port, why = (netlist.ports(net) or [None])[0], "not on the port's net"
                else:
                    port, why = netlist.trace_up(net, ("BUF", "HB", "INV", "CKINV"))
                if port != "scan_en":
                    problems.append(f"{name}/{pin} does not come from scan_en ({why})")
            elif source == "clock":
                root = {"core": "core_clk", "ring": "ring_clk"}[domain]
                if stage == "floorplan":
                    port, why = (netlist.ports(net) or [None])[0], "not on the port's net"
                else:
                    port, why = netlist.trace_up(net, ("BUF", "INV"))
                if port != root:
                    problems.append(f"{name}/{pin} is not clocked from {root} ungated ({why})")
        # Outputs
        out_pin = OUTPUTS.get(cell, "Y")
        net = netlist.net_of.get((name, out_pin))
        if kind == "sdfh":
            if stage == "final":
                if netlist.net_of.get((name, "SI")) is None:
                    problems.append(f"{name}/SI is in no chain")
                if net is None or not netlist.feeds_chain_only(net):
                    problems.append(f"{name}/QN feeds more than the scan chain")
            elif net is not None and netlist.loads(net):
                problems.append(f"{name}/QN drives {netlist.loads(net)[:2]} before the stitch")
        elif kind == "tie":
            loads = set(netlist.loads(net)) if net else set()
            if netlist.ports(net) if net else False:
                problems.append(f"{name} drives a port")
            if loads != expected_loads.get(group, set()) and name in layout.components:
                extra = sorted(loads - expected_loads.get(group, set()))
                if extra:
                    problems.append(f"{name} also holds {extra[:2]}")
        elif net is not None and (netlist.loads(net) or netlist.ports(net)):
            problems.append(f"{name}/{out_pin} drives {(netlist.loads(net) + netlist.ports(net))[:2]}")
    for group, loads in expected_loads.items():
        net = tie_of.get(group)
        held = set(netlist.loads(net)) if net else set()
        missing = loads - held
        if missing:
            problems.append(f"group {group}: {len(missing)} inputs not on the tie net")
    report.item(not problems, "every spare input is held by its group's tie cell (flops: D tied, SE on "
                "scan_en, CLK on its domain's clock), every output is open but the flops' chain links"
                + (f": {len(problems)} problems, first {problems[:4]}" if problems else ""))


def ring_figures(report, layout, netlist, sizes, spares):
    """Where the ring-domain spare flops stand against the design's ring-domain flops."""
    ring_spares = [(name, layout.components[name]) for name, (group, kind) in spares.items()
                   if kind == "sdfh" and group.startswith("r")]
    if not ring_spares:
        report.item(False, "ring-domain spare flops: none found")
        return
    units = layout.units
    root_of = {}

    def root(net):
        if net not in root_of:
            root_of[net] = netlist.trace_up(net, ("BUF", "INV", "ICG"))[0] if net else None
        return root_of[net]

    ring_flops = []
    for name, (cell, status, x, y, orient) in layout.components.items():
        if not cell.startswith("SDFH") or name.startswith(PREFIX) or status is None:
            continue
        if root(netlist.net_of.get((name, "CLK"))) == "ring_clk":
            w, h = sizes[cell]
            ring_flops.append((x / units + w / 2, y / units + h / 2))
    points = []
    for name, (cell, status, x, y, orient) in ring_spares:
        w, h = sizes[cell]
        points.append((x / units + w / 2, y / units + h / 2))
    if not ring_flops:
        report.item(False, "ring-domain flops of the design: none traced to ring_clk")
        return
    cx = sum(x for x, _ in ring_flops) / len(ring_flops)
    cy = sum(y for _, y in ring_flops) / len(ring_flops)
    xs = sorted(x for x, _ in ring_flops)
    ys = sorted(y for _, y in ring_flops)
    distances = sorted(min(abs(x - px) + abs(y - py) for px, py in points) for x, y in ring_flops)
    report.note(f"ring node: {len(ring_flops)} ring-domain flops, centre {cx:.1f} {cy:.1f} um, "
                f"middle half x {xs[len(xs) // 4]:.1f}-{xs[3 * len(xs) // 4]:.1f}, "
                f"y {ys[len(ys) // 4]:.1f}-{ys[3 * len(ys) // 4]:.1f} um")
    for (name, _), (px, py) in zip(ring_spares, points):
        report.note(f"ring spare {name} at {px:.1f} {py:.1f} um, {abs(px - cx) + abs(py - cy):.1f} um "
                    "from the ring node's centre")
    report.note(f"distance from a ring-domain flop to the nearest ring spare flop: median "
                f"{distances[len(distances) // 2]:.1f} um, 90% {distances[9 * len(distances) // 10]:.1f} um,"
                f" largest {distances[-1]:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=["floorplan", "final", "reach"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--plan")
    args = parser.parse_args()
    report = Report()
    try:
        sizes, directions = read_lef_sizes(args.lefs.split())
        layout = Def(args.def_file, nets=args.stage != "reach")
        plan = read_plan(args.plan) if args.stage != "reach" else None
    except (OSError, ValueError) as error:
        print(f"spare_report: FAIL cannot read the inputs: {error}")
        return 1
    report.note(f"{args.def_file}, stage {args.stage}")
    units = layout.units

    spares = {}
    for name in layout.components:
        parsed = parse_name(name)
        if parsed and layout.components[name][1] is not None:
            spares[name] = parsed
    if not spares:
        report.item(False, "the DEF holds no placed spare")
        return 1
    if not layout.rows:
        report.item(False, "the DEF has no rows")
        return 1

    # By kind and domain
    table = {}
    area = 0.0
    missing_cells = set()
    for name, (group, kind) in spares.items():
        cell = layout.components[name][0]
        if cell not in sizes:
            missing_cells.add(cell)
            continue
        w, h = sizes[cell]
        domain = "ring" if group.startswith("r") else "core"
        entry = table.setdefault((kind, domain), [cell, 0, 0.0])
        entry[1] += 1
        entry[2] += w * h
        area += w * h
    report.item(not missing_cells, "every spare's cell is in the LEFs"
                + (f": {sorted(missing_cells)} are not" if missing_cells else ""))
    groups = sorted({group for group, _ in spares.values()})
    report.note(f"{len(spares)} spares in {len(groups)} groups "
                f"({sum(1 for g in groups if g.startswith('g'))} core, "
                f"{sum(1 for g in groups if g.startswith('r'))} ring)")
    report.note(f"{'kind':6} {'domain':6} {'cell':22} {'count':>5} {'area um2':>9}")
    for (kind, domain), (cell, count, kind_area) in sorted(table.items()):
        report.note(f"{kind:6} {domain:6} {cell:22} {count:5d} {kind_area:9.2f}")
    share = area / BASE_CELL_AREA_UM2
    report.item(share <= AREA_SHARE_LIMIT, f"spare cell area {area:.1f} um2, {100 * share:.2f}% of "
                f"release 2.0's cell area ({BASE_CELL_AREA_UM2} um2; bar {100 * AREA_SHARE_LIMIT:.0f}%)")
    if layout.die:
        segments = row_segments(layout)
        core_x0 = min(s[1] for s in segments)
        core_x1 = max(s[2] for s in segments)
        core_y0 = min(s[3] for s in segments)
        core_y1 = max(s[3] for s in segments) + 0.27
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
        report.note(f"spares' share of utilization: {100 * area / core_area:.2f} points "
                    f"of the core's {core_area:.0f} um2")
    flops = {domain: sum(count for (kind, d), (_, count, _) in table.items() if kind == "sdfh" and d == domain)
             for domain in ("core", "ring")}
    report.note(f"clock sinks and scan flops added: {flops['core']} on core_clk, {flops['ring']} on ring_clk")

    # Reach
    segments = row_segments(layout)
    for kind in REACH_KINDS:
        points = []
        for name, (group, k) in spares.items():
            if k != kind or (kind == "sdfh" and not group.startswith("g")):
                continue
            cell, status, x, y, orient = layout.components[name]
            w, h = sizes.get(cell, (0.0, 0.0))
            points.append((x / units + w / 2, y / units + h / 2))
        distance, wx, wy = worst_reach(segments, points)
        where = f" at {wx:.1f} {wy:.1f} um" if wx is not None else ""
        domain = " (core domain)" if kind == "sdfh" else ""
        report.item(distance <= REACH_LIMIT_UM,
                    f"reach {kind}{domain}: {distance:.1f} um{where} (bar {REACH_LIMIT_UM:.0f} um, "
                    f"{len(points)} cells)")
    ring_groups = [g for g in groups if g.startswith("r")]
    report.item(len(ring_groups) in (1, 2), f"{len(ring_groups)} ring-domain groups")

    if args.stage != "reach":
        netlist = Netlist(layout, directions)
        check_plan(report, layout, plan)
        check_connections(report, layout, netlist, plan, args.stage)
        if args.stage == "final":
            ring_figures(report, layout, netlist, sizes, spares)

    if report.failures:
        print(f"spare_report: FAIL ({report.failures} items)")
        return 1
    print("spare_report: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
