#!/usr/bin/env python3
# Spare cells of a metal-only change
import argparse
import sys

from spare_common import PREFIX, REACH_KINDS, Def, parse_name, read_lef_sizes, row_segments, worst_reach
from spare_report import INPUTS, MIX, OUTPUTS, Netlist, Report, check_plan, read_plan, ring_figures


def read_changes(path):
    """Lines of a change list: [(line number, action, instance, pin, net)].

    Each line is an action (disconnect or connect), an instance, a pin, a net and a reason.
    """
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 4)
            if len(words) < 5 or words[0] not in ("disconnect", "connect"):
                raise ValueError(f"{path} line {number}: needs an action (disconnect or connect), "
                                 "an instance, a pin, a net and a reason")
            changes.append((number, words[0], words[1], words[2], words[3]))
    if not changes:
        raise ValueError(f"{path} lists no change")
    return changes


def listed_state(changes):
    """Where the change list leaves each pin, and where it finds it.

    Returns {(instance, pin): net or None} after the last line on that pin, and
    {(instance, pin): (action, net)} of the first line on it. Lines on one pin must alternate as the
    list applies them: a disconnect takes the pin off the net it is on, a connect needs a free pin.
    """
    final = {}
    first = {}
    for number, action, inst, pin, net in changes:
        key = (inst, pin)
        if key not in first:
            first[key] = (action, net)
            final[key] = net if action == "disconnect" else None
        current = final[key]
        if action == "disconnect":
            if current != net:
                raise ValueError(f"change list line {number} takes {inst}/{pin} off {net}, but the lines before "
                                 f"leave it on {current or 'no net'}")
            final[key] = None
        else:
            if current is not None:
                raise ValueError(f"change list line {number} connects {inst}/{pin}, which the lines before "
                                 f"leave on {current}")
            final[key] = net
    return final, first


class ChangedNetlist(Netlist):
    """The release's netlist view, with the loads that a change list adds passed over."""

    def feeds_chain_only(self, net, depth=0, listed=frozenset()):
        """Whether a net reaches only SI pins and scan_out ports, through buffers and hold cells.

        Loads in 'listed' are passed over.
        """
        if depth > 16:
            return False
        for port in self.ports(net):
            if not port.startswith("scan_out"):
                return False
        for inst, pin in self.loads(net):
            if pin == "SI" or (inst, pin) in listed:
                continue
            cell = self.layout.components[inst][0]
            if pin == "A" and cell.startswith(("BUF", "HB")):
                out = self.net_of.get((inst, "Y"))
                if out is None or not self.feeds_chain_only(out, depth + 1, listed):
                    return False
                continue
            return False
        return True


def check_unlisted(report, layout, netlist, plan, listed):
    """Inputs held, outputs open, flops on their clock and scan enable, as in the release.

    Pins in 'listed' ({(inst, pin): net}, from a change list) are left to check_changes, and the loads
    that it puts on a spare's output or tie net are not counted against the spare.
    """

    def unlisted(loads, net):
        return [load for load in loads if load not in listed or listed[load] != net]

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
            if source == "tie" and (name, pin) not in listed:
                expected_loads.setdefault(group, set()).add((name, pin))
    for name, (cell, x, y, orient, group, domain, kind) in sorted(plan.items()):
        if name not in layout.components:
            continue
        for pin, source in INPUTS[kind].items():
            if (name, pin) in listed:
                continue
            net = netlist.net_of.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is open")
                continue
            if source == "tie":
                if net != tie_of.get(group):
                    problems.append(f"{name}/{pin} is on {net}, not its group's tie net")
            elif source == "scan_en":
                port, why = netlist.trace_up(net, ("BUF", "HB", "INV", "CKINV"))
                if port != "scan_en":
                    problems.append(f"{name}/{pin} does not come from scan_en ({why})")
            elif source == "clock":
                root = {"core": "core_clk", "ring": "ring_clk"}[domain]
                port, why = netlist.trace_up(net, ("BUF", "INV"))
                if port != root:
                    problems.append(f"{name}/{pin} is not clocked from {root} ungated ({why})")
        # Outputs
        out_pin = OUTPUTS.get(cell, "Y")
        if (name, out_pin) in listed:
            continue
        net = netlist.net_of.get((name, out_pin))
        loads = unlisted(netlist.loads(net), net) if net else []
        if kind == "sdfh":
            if netlist.net_of.get((name, "SI")) is None:
                problems.append(f"{name}/SI is in no chain")
            if net is None or not netlist.feeds_chain_only(net, listed={load for load in listed
                                                                        if listed[load] == net}):
                problems.append(f"{name}/QN feeds more than the scan chain")
        elif kind == "tie":
            if netlist.ports(net) if net else False:
                problems.append(f"{name} drives a port")
            extra = sorted(set(loads) - expected_loads.get(group, set()))
            if extra:
                problems.append(f"{name} also holds {extra[:2]}")
        elif net is not None and (loads or netlist.ports(net)):
            problems.append(f"{name}/{out_pin} drives {(loads + netlist.ports(net))[:2]}")
    for group, loads in expected_loads.items():
        net = tie_of.get(group)
        held = set(netlist.loads(net)) if net else set()
        missing = loads - held
        if missing:
            problems.append(f"group {group}: {len(missing)} inputs not on the tie net")
    text = ("every spare pin that the change list leaves alone is as in release 2.1: inputs held by the "
            "group's tie cell (flops: D tied, SE on scan_en, CLK on its domain's clock), outputs open but "
            "the flops' chain links and the loads that the list adds")
    report.item(not problems, text + (f": {len(problems)} problems, first {problems[:4]}" if problems else ""))


def check_changes(report, layout, netlist, plan, listed, first):
    """Every pin of the change list on the net where the list leaves it, and the list's start as in 2.1."""
    problems = []
    for (inst, pin), net in listed.items():
        if inst not in layout.components:
            problems.append(f"{inst} is not in the layout")
            continue
        if parse_name(inst) and inst not in plan:
            problems.append(f"{inst} carries the spare prefix but is not in the plan")
        cell = layout.components[inst][0]
        if pin not in netlist.directions.get(cell, {}):
            problems.append(f"{inst} ({cell}) has no pin {pin}")
            continue
        found = netlist.net_of.get((inst, pin))
        if found != net:
            problems.append(f"{inst}/{pin} is on {found or 'no net'}, the list gives {net or 'no net'}")
    on_spares = sum(1 for inst, _ in listed if inst in plan)
    report.item(not problems, f"{len(listed)} pins of the change list on their listed nets ({on_spares} on "
                f"spares, {len(listed) - on_spares} on other cells)"
                + (f": {len(problems)} problems, first {problems[:4]}" if problems else ""))

    # Start of each listed spare pin against release 2.1
    problems = []
    for (inst, pin), (action, net) in first.items():
        if inst not in plan or inst not in layout.components:
            continue
        cell, _, _, _, group, _, kind = plan[inst]
        if INPUTS[kind].get(pin) == "tie":
            tie = netlist.net_of.get((f"{PREFIX}{group}_tie", "L"))
            if tie is None:
                problems.append(f"group {group} has no tie net")
                continue
            start = tie
        elif kind not in ("sdfh", "tie") and pin == OUTPUTS.get(cell, "Y"):
            start = None
        else:
            continue
        if action == "disconnect" and net != start:
            problems.append(f"{inst}/{pin} is taken off {net}, but release 2.1 has it on {start or 'no net'}")
        elif action == "connect" and start is not None:
            problems.append(f"{inst}/{pin} is connected without taking it off {start}")
    report.item(not problems, "the change list starts each spare pin that it names from release 2.1's "
                "connection (tie net or open)"
                + (f": {len(problems)} problems, first {problems[:4]}" if problems else ""))


def used_spares(netlist, plan, listed):
    """Spares that the change list names, or whose output drives a net that it connects to."""
    used = {inst for inst, _ in listed if inst in plan}
    for net in set(listed.values()) - {None}:
        driver = netlist.driver(net)
        if driver and driver[0] in plan:
            used.add(driver[0])
    return {name for name in used if plan[name][6] != "tie"}


def kind_points(layout, sizes, spares, kind):
    """Centres in um of the spares of one kind; for the flops the core domain's only."""
    points = []
    for name, (group, k) in spares.items():
        if k != kind or (kind == "sdfh" and not group.startswith("g")):
            continue
        cell, status, x, y, orient = layout.components[name]
        w, h = sizes.get(cell, (0.0, 0.0))
        points.append((layout.um(x) + w / 2, layout.um(y) + h / 2))
    return points


def report_use(report, layout, sizes, spares, used, listed):
    """Spares used by group and kind, the groups used, and the pool left with its reach."""
    report.note(f"spares used: {len(used)} in {len({spares[name][0] for name in used})} groups")
    report.note(f"{'group':5} {'kind':6} {'used':>4} {'left':>4}  cells")
    by_group = {}
    for name in used:
        group, kind = spares[name]
        by_group.setdefault((group, kind), []).append(name)
    order = {kind: index for index, (kind, _, _, _) in enumerate(MIX)}
    for (group, kind), names in sorted(by_group.items(), key=lambda item: (item[0][0], order[item[0][1]])):
        left = sum(1 for name, parsed in spares.items() if parsed == (group, kind) and name not in used)
        report.note(f"{group:5} {kind:6} {len(names):4d} {left:4d}  {' '.join(sorted(names))}")
    groups = sorted({group for group, _ in by_group})
    all_groups = {group for group, _ in spares.values()}
    report.note(f"groups used: {' '.join(groups)} ({len(groups)} of {len(all_groups)})")
    others = sorted({f"{inst}/{pin}" for inst, pin in listed if inst not in spares})
    if others:
        report.note(f"other pins on the list: {' '.join(others)}")

    # Pool left
    remaining = {name: parsed for name, parsed in spares.items() if name not in used}
    segments = row_segments(layout)
    report.note(f"measuring the reach of {len(remaining)} spares left and of all {len(spares)}")
    report.note("remaining pool by kind, with the worst reach over its cells (flops: core domain only), "
                "reported and not judged")
    report.note(f"{'kind':6} {'core':>4} {'ring':>4} {'reach um':>8}  {'worst spot um':13} {'2.1 um':>6}")
    for kind in REACH_KINDS:
        core = sum(1 for group, k in remaining.values() if k == kind and group.startswith("g"))
        ring = sum(1 for group, k in remaining.values() if k == kind and group.startswith("r"))
        distance, wx, wy = worst_reach(segments, kind_points(layout, sizes, remaining, kind))
        before, _, _ = worst_reach(segments, kind_points(layout, sizes, spares, kind))
        where = f"{wx:.1f} {wy:.1f}" if wx is not None else "none left"
        report.note(f"{kind:6} {core:4d} {ring:4d} {distance:8.1f}  {where:13} {before:6.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()
    report = Report()
    report.note(f"reading {args.changes}, {args.def_file} and the LEFs")
    try:
        sizes, directions = read_lef_sizes(args.lefs.split())
        layout = Def(args.def_file, nets=True)
        plan = read_plan(args.plan)
        listed, first = listed_state(read_changes(args.changes))
    except (OSError, ValueError) as error:
        print(f"spare_report: FAIL cannot read the inputs: {error}")
        return 1
    report.note(f"{args.def_file}, change list {args.changes}")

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
    missing_cells = sorted({layout.components[name][0] for name in spares} - set(sizes))
    report.item(not missing_cells, "every spare's cell is in the LEFs"
                + (f": {missing_cells} are not" if missing_cells else ""))

    # Spares against the release, and the list's pins against the layout
    netlist = ChangedNetlist(layout, directions)
    check_plan(report, layout, plan)
    report.note(f"change list: {len(first)} pins, {len({inst for inst, _ in first})} cells")
    check_unlisted(report, layout, netlist, plan, listed)
    check_changes(report, layout, netlist, plan, listed, first)
    report_use(report, layout, sizes, spares, used_spares(netlist, plan, listed), listed)
    ring_figures(report, layout, netlist, sizes, spares)

    if report.failures:
        print(f"spare_report: FAIL ({report.failures} items)")
        return 1
    print("spare_report: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
