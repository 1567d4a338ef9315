#!/usr/bin/env python3
# Reset paths into the register FIFOs' write enables

import argparse
import glob
import json
import os
import re
import subprocess
import sys

FIFO_MODULE = "l2p_async_fifo"
STORAGE_WORDS = "words"
WRITE_POINTERS = ("write_binary", "write_gray")

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
ASYNC_FLOP_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")
ENABLED_FLOP_TYPES = {"$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre"}
PASSIVE_TYPES = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover"}


def say(text):
    print(f"check_fifo_enable: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail where an asynchronously asserted reset reaches the write "
                                     "enable of a register FIFO's words or write pointer through logic alone")
    parser.add_argument("files", nargs="*", help="RTL files, when no design description is given")
    parser.add_argument("--design", help="design description: files, top and resets")
    parser.add_argument("--top")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT", help="a reset input of the top")
    parser.add_argument("--models", help="folder of macro models, read as black boxes")
    parser.add_argument("--work", required=True, help="folder for the netlist and the log")
    return parser.parse_args()


def design_inputs(args):
    files = list(args.files)
    top = args.top
    resets = list(args.reset)
    if args.design:
        design = json.load(open(args.design))
        files += design["files"]
        top = top or design["top"]
        for reset in [design.get("reset")] + (design.get("more_resets") or []):
            if reset:
                resets.append(reset["port"])
    if not files or not top:
        fail("give a design description, or a top and its files")
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    return files, top, resets


def macro_models(folder):
    if not folder:
        return [], []
    paths = sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v")))
    modules = []
    for path in paths:
        modules += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    return paths, modules


# Read the RTL with the FIFO's hierarchy kept, flatten it and separate the flip-flops' enables
def write_netlist(files, top, models, work):
    os.makedirs(work, exist_ok=True)
    paths, modules = models
    netlist = os.path.join(work, "netlist.json")
    ports = os.path.join(work, "ports.txt")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in modules)
    script = (f"read_slang --best-effort-hierarchy --top {top} {blackboxes} {' '.join(paths + files)}\n"
              f"hierarchy -top {top}\n"
              "proc\n"
              f"tee -q -o {ports} select -list x:*\n"
              "flatten\n"
              "opt_expr\n"
              "opt_clean\n"
              "opt_dff\n"
              "opt_clean\n"
              f"write_json {netlist}\n")
    script_path = os.path.join(work, "read.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, "yosys.log")
    for path in (netlist, ports):
        if os.path.exists(path):
            os.remove(path)
    say(f"reading {len(files)} files with top {top}, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write("".join(open(log).readlines()[-20:]))
        fail("Yosys could not read the design")
    return json.load(open(netlist)), port_aliases(ports, top)


# Names that flatten gives to the ports of inner instances, taken as aliases
def port_aliases(path, top):
    aliases = set()
    for line in open(path):
        module, _, wire = line.strip().partition("/")
        if "$" + top + "." in module:
            scope = module.split("$" + top + ".", 1)[1]
            aliases.add(f"{scope}.{wire.lstrip(chr(92))}")
    return aliases


class Netlist:
    def __init__(self, module, aliases):
        self.aliases = aliases
        self.nets = module["netnames"]
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.ports[bit] = (name, index, len(port["bits"]))
        self.drivers = {}
        for name, cell in self.cells.items():
            if cell["type"] in PASSIVE_TYPES:
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, pin)
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index, net["bits"]))

    # A bit's name: the top's port, else the register that the cell drives, else the deepest signal that is no
    # inner port
    def bit_name(self, bit, owner=None):
        if bit in self.ports:
            name, index, width = self.ports[bit]
            return name if width == 1 else f"{name}[{index}]"
        candidates = self.names.get(bit, [])
        if not candidates:
            return f"net {bit}"
        name, index, bits = min(candidates, key=lambda item: (owner is None or item[2] != owner,
                                                              item[0] in self.aliases, -item[0].count("."),
                                                              len(item[0])))
        return name if len(bits) == 1 else f"{name}[{index}]"

    def net_name(self, bits):
        names = sorted({self.bit_name(bit) for bit in bits if isinstance(bit, int)})
        return ", ".join(names) if names else "a constant"

    def clock_of(self, cell):
        return self.net_name(cell["connections"].get("CLK", []))

    # Inputs that reach the bits through combinational cells alone
    def cone(self, bits):
        sources = {}
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                name, index, width = self.ports[bit]
                sources[("port", name if width == 1 else f"{name}[{index}]")] = None
                continue
            if bit not in self.drivers:
                sources[("undriven", self.bit_name(bit))] = None
                continue
            name, pin = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind in FLOP_TYPES:
                label = self.bit_name(bit, cell["connections"]["Q"])
                if kind in ASYNC_FLOP_TYPES:
                    pins = [cell["connections"][p] for p in ASYNC_PINS if p in cell["connections"]]
                    resets = self.net_name([b for group in pins for b in group])
                    sources[("async", label)] = f"{self.clock_of(cell)}, asynchronous reset {resets}"
                else:
                    sources[("flop", label)] = self.clock_of(cell)
            elif kind == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].strip("0") == "1":
                sources[("flop", self.bit_name(bit))] = self.clock_of(cell)
            elif not kind.startswith("$"):
                sources[("macro", f"{name}.{pin}")] = None
            else:
                if kind == "$memrd_v2":
                    sources[("memory", cell["parameters"]["MEMID"].lstrip("\\"))] = None
                directions = cell.get("port_directions", {})
                for input_pin, input_bits in cell["connections"].items():
                    if directions.get(input_pin) == "input":
                        stack += [b for b in input_bits if isinstance(b, int)]
        return sources


# Every instance of the FIFO, by the scopes that flatten leaves
def fifo_instances(module):
    paths = []
    for cell in module["cells"].values():
        if cell["type"] != "$scopeinfo":
            continue
        kind = cell.get("attributes", {}).get("module", "")
        if kind == FIFO_MODULE or kind.startswith(FIFO_MODULE + "$"):
            paths.append(cell["attributes"]["hdlname"].replace(" ", "."))
    return sorted(paths)


# The enables of the words and of the write pointer registers of one instance
def storage_enables(netlist, path):
    enables = []
    memory_id = f"\\{path}.{STORAGE_WORDS}"
    for cell in netlist.cells.values():
        if cell["type"] == "$memwr_v2" and cell["parameters"]["MEMID"] == memory_id:
            enables.append((STORAGE_WORDS, netlist.clock_of(cell), cell["connections"]["EN"], "enable"))
    for label in (STORAGE_WORDS,) + WRITE_POINTERS:
        register = f"{path}.{label}"
        if register not in netlist.nets:
            continue
        register_bits = set(netlist.nets[register]["bits"])
        for cell in netlist.cells.values():
            if cell["type"] not in FLOP_TYPES or not register_bits & set(cell["connections"]["Q"]):
                continue
            if cell["type"] in ENABLED_FLOP_TYPES:
                enables.append((label, netlist.clock_of(cell), cell["connections"]["EN"], "enable"))
            else:
                enables.append((label, netlist.clock_of(cell), cell["connections"]["D"], "D input, no enable"))
    return enables


def main():
    args = parse_arguments()
    files, top, resets = design_inputs(args)
    design, aliases = write_netlist(files, top, macro_models(args.models), args.work)
    if top not in design["modules"]:
        fail(f"the netlist has no module {top}")
    module = design["modules"][top]
    netlist = Netlist(module, aliases)
    missing = [port for port in resets if port not in module["ports"]]
    if missing:
        fail(f"no reset input {', '.join(missing)} on {top}")
    say(f"reset inputs: {', '.join(resets) if resets else 'none given'}")

    instances = fifo_instances(module)
    if not instances:
        fail(f"no instance of {FIFO_MODULE} in {top}")
    say(f"{len(instances)} instances of {FIFO_MODULE}: {', '.join(instances)}")

    checked = 0
    failures = []
    for path in instances:
        enables = storage_enables(netlist, path)
        found = {label for label, _, _, _ in enables}
        for needed in (STORAGE_WORDS,) + WRITE_POINTERS:
            if needed not in found:
                failures.append(f"{path}: no storage named {needed} was found, so its enable can't be judged")
        printed = {}
        for label, clock, bits, what in enables:
            checked += 1
            sources = netlist.cone(bits)

            # list each cone once for the instance
            key = tuple(sorted(sources.items()))
            if key in printed:
                say(f"{path}.{label} ({clock}), {what}: the same {len(sources)} sources as {printed[key]}")
            else:
                printed[key] = label
                say(f"{path}.{label} ({clock}), {what}: {len(sources)} sources")
                for (kind, name), detail in sorted(sources.items(), key=lambda item: (item[0][0] != "async", item[0])):
                    say(f"    {kind:<8} {name}" + (f" ({detail})" if detail else ""))
            for (kind, name), detail in sorted(sources.items()):
                if kind == "async":
                    failures.append(f"{path}.{label}: the flip-flop {name} ({detail}) reaches its {what} "
                                    "through logic alone")
                elif kind == "port" and name in resets:
                    failures.append(f"{path}.{label}: the reset input {name} reaches its {what} through logic alone")

    for text in failures:
        say(f"FAIL {text}")
    if failures:
        say(f"FAIL {len(failures)} reset paths into {checked} write enables of {len(instances)} FIFOs")
        return 1
    say(f"PASS {checked} write enables of {len(instances)} FIFOs, none reached by an asynchronously asserted reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
