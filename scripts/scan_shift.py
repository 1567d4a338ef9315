#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

CHAINS = 8
CLOCK_PORTS = ("core_clk", "ring_clk")
CELL_KINDS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder for models, netlist copy and simulator")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--models", required=True, help="folder of the SRAM simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="l2p_engine")
    parser.add_argument("--cut", action="append", default=[], metavar="INSTANCE.PIN",
                        help="tie a pin of the netlist copy to 0, to show the check fails")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# Liberty files, one corner, every threshold
def liberty_files(lib_dir):
    files = []
    for kind in CELL_KINDS:
        for threshold in THRESHOLDS:
            files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{kind}_{threshold}_TT_nldm_*.lib*"))
    if len(files) != len(CELL_KINDS) * len(THRESHOLDS):
        fail(f"expected {len(CELL_KINDS) * len(THRESHOLDS)} Liberty files in {lib_dir}, found {len(files)}")
    return sorted(files)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Write the clock gate model, which read_liberty leaves out
# The latch is open while CLK is low, as for latch_posedge_precontrol cells.
def clock_gate_models(files):
    names = set()
    for path in files:
        names.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", read_text(path)))
    text = []
    for name in sorted(names):
        text.append(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    return "\n".join(text), len(names)


def write_cell_models(files, work):
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {models}.yosys"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        fail("cell models could not be made from the Liberty files")
    gates, count = clock_gate_models(files)
    with open(models + ".yosys") as handle:
        text = handle.read()
    with open(models, "w") as handle:
        handle.write(text + "\n" + gates)
    os.remove(models + ".yosys")
    say(f"cell models from {len(files)} Liberty files, {count} clock gates added, in {models}")
    return models


# Output pins of every cell and macro model
def output_pins(paths):
    outputs = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs[match.group(1)] = set(names)
    return outputs


class Netlist:
    def __init__(self, path, top):
        text = read_text(path)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"no module {top} in {path}")
        self.text = text
        self.body = match.group(1)
        self.instances = {}
        self.aliases = {}
        statement = re.compile(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        for item in self.body.split(";"):
            item = re.sub(r"//[^\n]*", "", item).strip()
            if not item:
                continue
            head = item.split(None, 1)[0]
            if head == "assign":
                left, right = item[len("assign"):].split("=", 1)
                self.aliases[squeeze(left)] = squeeze(right)
                continue
            if head in ("input", "output", "inout", "wire", "reg", "(") or head.startswith("("):
                continue
            found = statement.match(item)
            if not found:
                continue
            pins = {pin: squeeze(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
            self.instances[found.group(2)] = (found.group(1), pins)

    def drivers(self, outputs):
        drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin in outputs.get(cell, ()):
                if pins.get(pin):
                    drivers[pins[pin]] = (name, pin)
        return drivers


def squeeze(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0] + "".join(net.split()[1:])
    return re.sub(r"\s+", "", net)


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


# Follow a net back through assigns, buffers and inverters
def source_of(net, netlist, drivers, through_gates=False):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return None, net, inversions, "a loop"
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            return None, net, inversions, None
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if is_buffer(cell) and "A" in pins:
            net = pins["A"]
        elif is_inverter(cell) and "A" in pins:
            inversions += 1
            net = pins["A"]
        elif through_gates and cell.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"]
        else:
            return name, net, inversions, None


# Trace a chain from scan_out back to scan_in
def trace_chain(chain, netlist, drivers):
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while True:
        name, net, steps, problem = source_of(net, netlist, drivers)
        inversions += steps
        if problem:
            return None, f"chain {chain} runs into {problem} at net {net}"
        if name is None:
            if net == f"scan_in[{chain}]":
                break
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return None, f"chain {chain} starts at {net}, not at scan_in[{chain}]"
            if "'" in net:
                return None, f"chain {chain} cannot be traced: it is tied to {net} after {len(flops)} flops from scan_out"
            return None, f"chain {chain} cannot be traced: net {net} has no driver ({len(flops)} flops traced from scan_out)"
        cell, pins = netlist.instances[name]
        pin = drivers[net][1]
        if not is_scan_flop(cell) or pin not in ("Q", "QN"):
            return None, f"chain {chain} cannot be traced: net {net} is driven by {cell} {name} pin {pin}, not by a scan flop, buffer or inverter"
        if name in flops:
            return None, f"chain {chain} loops back to {name}"
        if pin == "QN":
            inversions += 1
        flops.append(name)
        net = pins.get("SI", "")
        if not net:
            return None, f"chain {chain} cannot be traced: {name} has no SI connection"
    flops.reverse()
    return (flops, inversions % 2), None


# Find the clock port of every flop of a chain
def chain_clock(flops, netlist, drivers):
    clocks = set()
    for name in flops:
        cell, pins = netlist.instances[name]
        port = None
        net = pins.get("CLK", "")
        if net:
            source, net, steps, problem = source_of(net, netlist, drivers, through_gates=True)
            if source is None and not problem and net in CLOCK_PORTS:
                port = net
        clocks.add(port or f"unknown ({name})")
    return clocks


# Copy the netlist without physical-only cells, cutting the pins asked for
def write_netlist_copy(netlist, cuts, path):
    text = re.sub(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\s*\)\s*;[ \t]*\n", "", netlist.text, flags=re.M)
    for cut in cuts:
        name, _, pin = cut.rpartition(".")
        if name not in netlist.instances or pin not in netlist.instances[name][1]:
            fail(f"--cut {cut}: no such instance pin in the netlist")
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\((?:[^;]*?))\.\s*" + re.escape(pin) + r"\s*\([^()]*\)", re.S)
        text, count = pattern.subn(lambda found: found.group(1) + f".{pin}(1'b0)", text, count=1)
        if count != 1:
            fail(f"--cut {cut}: the pin could not be rewritten")
        say(f"pin {cut} tied to 0 in the netlist copy")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    arguments = parse_arguments()
    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Make the cell models
    files = liberty_files(arguments.lib_dir)
    cells = write_cell_models(files, work)
    memories = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    outputs = output_pins([cells] + memories)

    # Trace the chains
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    for cut in arguments.cut:
        name, _, pin = cut.rpartition(".")
        if name in netlist.instances:
            netlist.instances[name][1][pin] = "1'b0"
    drivers = netlist.drivers(outputs)
    say(f"{len(netlist.instances)} instances, {len(drivers)} driven nets")
    lengths, inverting, ring_chains = [], [], 0
    problems = []
    for chain in range(CHAINS):
        traced, problem = trace_chain(chain, netlist, drivers)
        if problem:
            problems.append(problem)
            say(problem)
            continue
        flops, inversion = traced
        clocks = chain_clock(flops, netlist, drivers)
        if len(clocks) != 1 or next(iter(clocks)) not in CLOCK_PORTS:
            problems.append(f"chain {chain} is clocked by {', '.join(sorted(clocks))}")
            say(problems[-1])
            continue
        clock = clocks.pop()
        if clock == "ring_clk":
            ring_chains |= 1 << chain
        lengths.append(len(flops))
        inverting.append(inversion)
        say(f"chain {chain}: length {len(flops)} on {clock}, {'inverting' if inversion else 'not inverting'}, "
            f"{flops[0]} to {flops[-1]}")
    if problems:
        fail(f"{len(problems)} of {CHAINS} chains could not be traced")

    # Build the testbench with the netlist
    copy = os.path.join(work, "netlist.v")
    write_netlist_copy(netlist, arguments.cut, copy)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O1", "--Mdir", build, "-o", "scan_shift_tb",
               os.path.abspath(arguments.bench), cells] + memories + [copy]
    say(f"building the testbench in {build}")
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-30", os.path.join(work, "build.log")])
        fail("the testbench did not build")
    say(f"built in {time.time() - started:.0f} s")

    # Shift the patterns
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={value}" for chain, value in enumerate(inverting)]
    plusargs += [f"+ring_chains={ring_chains}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    result = subprocess.run([os.path.join(build, "scan_shift_tb")] + plusargs, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "scan_shift_tb: PASS" not in result.stdout:
        fail(f"the shift simulation failed (exit code {result.returncode}), see {work}/run.log")
    say(f"PASS: {CHAINS} chains, lengths {' '.join(map(str, lengths))}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
