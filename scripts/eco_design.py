#!/usr/bin/env python3
"""Write the design description of a metal-only change from that of the released block.

The change keeps rtl/ and tb/ as released and patches copies of them in the build folder, so its
design description names those copies wherever a patched file stands, and the released files
elsewhere. Runs that the bench patch adds are listed here. --check compares the committed file with
what this script would write and fails on any difference.
"""
import argparse
import json
import sys

# Runs that the bench patch adds to the released list
ADDED_RUNS = ["+test=counters"]


def patched_files(patch):
    files = set()
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ b/"):
                files.add(line[len("+++ b/"):].split("\t")[0].strip())
    if not files:
        raise SystemExit(f"eco_design: {patch} changes no file")
    return files


def derive(design, copy_dir, patched):
    changed = json.loads(json.dumps(design))
    used = set()

    def place(path):
        if path in patched:
            used.add(path)
            return f"{copy_dir}/{path}"
        return path

    changed["files"] = [place(path) for path in changed["files"]]
    changed["bench"]["files"] = [place(path) for path in changed["bench"]["files"]]
    changed["model"] = place(changed["model"])
    changed["bench"]["plusargs"] = changed["bench"]["plusargs"] + ADDED_RUNS
    missing = sorted(patched - used)
    if missing:
        raise SystemExit(f"eco_design: patched files that the design description does not name: {missing}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="design description of the released block")
    parser.add_argument("target", help="design description of the change")
    parser.add_argument("--copies", required=True, help="build folder that holds the patched copies")
    parser.add_argument("--patch", action="append", required=True, help="patch applied to the copies")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    args = parser.parse_args()
    patched = set()
    for patch in args.patch:
        patched |= patched_files(patch)
    text = json.dumps(derive(json.load(open(args.source)), args.copies, patched), indent=2) + "\n"
    if args.check:
        try:
            committed = open(args.target).read()
        except OSError as error:
            print(f"eco_design: FAIL {args.target} can't be read: {error}")
            return 1
        if committed != text:
            print(f"eco_design: FAIL {args.target} differs from what {args.source} gives; run make eco-design")
            return 1
        print(f"eco_design: {args.target} matches {args.source}")
        return 0
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"eco_design: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
