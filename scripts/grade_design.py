#!/usr/bin/env python3
"""Write the design description of the LPDDR4X-3200 grade from that of the layout's grade.

design.json describes the block at the LPDDR4X-3733 grade, the period the layout is built and closed
at. Sign-off times the same layout at the 3200 grade too, and runs the bench and the workload at that
grade's core clock, so its configuration names a design description that differs only in the core
clock's period and its functional constraints. This script writes it; --check compares the committed
file with what it would write and fails on any difference.
"""
import argparse
import json
import sys

GRADE_PERIOD_NS = 1.25
GRADE_SDC = "constraints/l2p_engine_func_3200.sdc"
LAYOUT_SDC = "constraints/l2p_engine_func.sdc"


def derive(design):
    graded = json.loads(json.dumps(design))
    core = [clock for clock in graded["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        raise SystemExit("grade_design: the design description has no single core_clk")
    core[0]["period_ns"] = GRADE_PERIOD_NS
    core[0]["target_ns"] = GRADE_PERIOD_NS
    sdcs = graded["flow"]["sdc"]
    if LAYOUT_SDC not in sdcs:
        raise SystemExit(f"grade_design: the design description does not name {LAYOUT_SDC}")
    graded["flow"]["sdc"] = [GRADE_SDC if sdc == LAYOUT_SDC else sdc for sdc in sdcs]
    return graded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="design description of the layout's grade")
    parser.add_argument("target", help="design description of the 3200 grade")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    args = parser.parse_args()
    text = json.dumps(derive(json.load(open(args.source))), indent=2) + "\n"
    if args.check:
        try:
            committed = open(args.target).read()
        except OSError as error:
            print(f"grade_design: FAIL {args.target} can't be read: {error}")
            return 1
        if committed != text:
            print(f"grade_design: FAIL {args.target} differs from what {args.source} gives; run make grade-design")
            return 1
        print(f"grade_design: {args.target} matches {args.source}")
        return 0
    open(args.target, "w").write(text)
    print(f"grade_design: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
