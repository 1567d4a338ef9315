#!/usr/bin/env python3
"""Write a Verilog top that holds one instance of a hard block, from its abstract LEF."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_wrapper.py BLOCK.lef BLOCK_NAME OUT.v")
    lef_path, block, out_path = sys.argv[1:]

    # Collect the signal pins and their directions
    pins = {}
    supplies = set()
    name = None
    with open(lef_path) as lef:
        for line in lef:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if match and name is not None:
                pins[name] = match.group(1).lower()
                continue
            match = re.match(r"\s*USE\s+(POWER|GROUND)", line)
            if match and name is not None:
                supplies.add(name)
    for supply in supplies:
        pins.pop(supply, None)
    if not pins:
        sys.exit(f"view_wrapper: no pins found in {lef_path}")

    # Group bit pins into buses
    ports = {}
    for pin, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)

    with open(out_path, "w") as out:
        out.write(f"// Top with one {block}, written by scripts/view_wrapper.py from {lef_path}\n")
        out.write(f"module {block}_view_top ({', '.join(sorted(ports))});\n")
        for base in sorted(ports):
            entry = ports[base]
            bits = entry["bits"]
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            out.write(f"  {entry['direction']} {width}{base};\n")
        connections = ", ".join(f".{base}({base})" for base in sorted(ports))
        out.write(f"  {block} u_block ({connections});\n")
        out.write("endmodule\n")
    print(f"view_wrapper: {len(pins)} pins in {len(ports)} ports written to {out_path}")


if __name__ == "__main__":
    main()
