#!/usr/bin/env python3
# Digests of a final DEF
import hashlib
import sys


def statements(lines, start, end):
    """Yield the statements ('- NAME ... ;') between the header 'start' and the line 'END end'."""
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            if text.startswith(start + " ") or text == start:
                inside = True
            continue
        if text.startswith("END " + end):
            if current:
                raise ValueError(f"unterminated statement at the end of {end}")
            return
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(" ".join(current).split())
            current = []
    if inside:
        raise ValueError(f"section {end} has no END line")
    raise ValueError(f"no section {start}")


def digest(records):
    hasher = hashlib.sha256()
    for record in sorted(records):
        hasher.update(record.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: layout_digest.py FINAL.def [REPORT.txt]", file=sys.stderr)
        return 2
    def_path = sys.argv[1]
    try:
        with open(def_path) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"layout_digest: FAIL cannot read {def_path}: {error}")
        return 1
    results = []
    failed = False
    for label, start, end in (("components", "COMPONENTS", "COMPONENTS"),
                              ("wires", "NETS", "NETS"),
                              ("power", "SPECIALNETS", "SPECIALNETS")):
        try:
            records = list(statements(lines, start, end))
        except ValueError as error:
            print(f"layout_digest: FAIL {label}: {error}")
            failed = True
            continue
        if not records:
            print(f"layout_digest: FAIL {label}: the section is empty")
            failed = True
            continue
        if label == "wires":
            routed = sum(1 for record in records if " ROUTED " in f" {record} ")
            if routed == 0:
                print("layout_digest: FAIL wires: no net is routed")
                failed = True
                continue
            count = f"{len(records)} nets, {routed} routed"
        else:
            count = f"{len(records)} {'components' if label == 'components' else 'special nets'}"
        results.append(f"layout_digest: {label} {digest(records)} ({count})")
    for line in results:
        print(line)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(f"# Digests of {def_path}, written by scripts/layout_digest.py\n")
            handle.write("\n".join(results) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
