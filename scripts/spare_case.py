#!/usr/bin/env python3
# Spare report test case
import sys

from spare_common import PREFIX, parse_name


def main():
    if len(sys.argv) < 4:
        print("usage: spare_case.py LAYOUT.def OUT.def GROUP...", file=sys.stderr)
        return 2
    source, target, dropped = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    header, rows, components = [], [], []
    section = None
    removed = 0
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                    header.append(text)
                elif text.startswith("ROW "):
                    rows.append(text)
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if text.startswith("END COMPONENTS"):
                break
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            parsed = parse_name(name) if name.startswith(PREFIX) else None
            if parsed and parsed[0] in dropped:
                removed += 1
                continue
            if parsed or words[2].startswith(("fakeram", "fakeregfile")):
                components.append(text)
    if not removed:
        print(f"spare_case: no spare of the groups {sorted(dropped)} in {source}", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write(f"# Written by scripts/spare_case.py from a layout's DEF: its rows, macros and spares,"
                     f" without the spares of {' '.join(sorted(dropped))} ({removed} cells)\n")
        handle.write("\n".join(header) + "\n")
        handle.write("\n".join(rows) + "\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        handle.write("\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
