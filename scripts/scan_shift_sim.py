#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                  "SEQ_{}_TT_nldm_220123.lib", "SIMPLE_{}_TT_nldm_211120.lib.gz"]
SRAM_MODELS = {"fakeram7_256x256": "tb/fakeram7_256x256.sv", "fakeram_256x128": "tb/fakeram_256x128.sv"}
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.sv"
BENCHES = {"mti_lane": "tb/scan/mti_lane_scan_tb.sv", "mti_top": "tb/scan/mti_top_scan_tb.sv"}
CHECKER = "tb/scan/scan_shift_check.sv"
BOTH_LEVELS_BENCH = "tb/scan/scan_shift_tb.sv"
LONGEST_TRACE = 8192

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

failures = []


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


class SetupError(Exception):
    pass


# Read a netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]|\S")


class Netlist(dict):
    """Modules of one netlist file by name"""

    path = None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read_netlist(path):
    try:
        return parse_netlist(path)
    except (IndexError, ValueError) as error:
        raise SetupError(f"{path}: unreadable netlist ({error})")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise SetupError(f"{path}: expected '{token}', found '{tokens[position]}'")
        position += 1

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if re.match(r"\d+'", token):
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = identifier(token)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token != "module":
            position += 1
            continue
        module = Module(identifier(tokens[position + 1]))
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bit_range = None
                if tokens[position] == "[":
                    bit_range = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    if bit_range:
                        module.ranges[name] = bit_range
                    if token != "wire":
                        module.ports[name] = token
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif token == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.aliases += list(zip(left, right))
            else:
                cell = identifier(token)
                name = identifier(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = identifier(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = expression(module) if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append(Instance(cell, name, pins))
        position += 1
    return modules


def verilog_netlist(path, work):
    """A netlist file as it is, or the netlist of a database, written by OpenROAD into the work folder"""
    if not os.path.exists(path):
        raise SetupError(f"missing {path}")
    if not path.endswith(".odb"):
        return path
    name = os.path.splitext(os.path.basename(path))[0]
    netlist = os.path.join(work, f"{os.path.basename(os.path.dirname(os.path.abspath(path)))}_{name}.v")
    script = netlist[:-2] + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", script], "openroad", netlist[:-2] + ".log")
    return netlist


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Connectivity:
    """Net bits of one module with their scan-relevant loads, after port aliases are merged"""

    def __init__(self, module, definitions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = defaultdict(list)
        self.output_ports = {}
        for name, direction in module.ports.items():
            if direction == "output" and name == "scan_out":
                for bit in port_bits(module, name):
                    self.output_ports[self.find(bit)] = bit
        for instance in module.instances:
            bits = self.pin_bits(instance, definitions)
            for (pin, index), bit in bits.items():
                net = self.find(bit)
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    self.loads[net].append((instance, "SI"))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    self.loads[net].append((instance, "A"))
                elif instance.cell in definitions and pin == "scan_in":
                    self.loads[net].append((instance, index))
            instance.bits = bits

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def pin_bits(self, instance, definitions):
        bits = {}
        for pin, connected in instance.pins.items():
            if instance.cell in definitions:
                indices = [int(bit[len(pin) + 1:-1]) if "[" in bit else None
                           for bit in port_bits(definitions[instance.cell], pin)]
            else:
                indices = [None] * len(connected)
            if len(indices) != len(connected):
                raise SetupError(f"{instance.name}.{pin}: {len(connected)} bits for a {len(indices)}-bit pin")
            for index, bit in zip(indices, connected):
                bits[(pin, index)] = bit
        return bits

    def net(self, instance, pin, index=None):
        bit = instance.bits.get((pin, index))
        return None if bit is None else self.find(bit)

    def sinks(self, net):
        """Scan flop SI pins, tile scan inputs and scan ports behind a net, through buffers and inverters"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.output_ports:
                found.append(("port", self.output_ports[current], inversions))
            for instance, pin in self.loads.get(current, []):
                if pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A":
                    output = self.net(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTER.match(instance.cell) else 0)))
                else:
                    found.append(("tile", (instance, pin), inversions))
        return found


def trace_chain(connectivity, start_port, tile_chains):
    """Follow one chain from its scan_in port bit; returns the elements, the inversion count and the end port"""
    net = connectivity.find(start_port)
    elements = []
    inversions = 0
    visited = set()
    while True:
        sinks = connectivity.sinks(net)
        if len(sinks) != 1:
            last = elements[-1][1] if elements else start_port
            where = last.name if isinstance(last, Instance) else last
            if not sinks:
                return elements, inversions, None, f"the chain ends after {where} at no scan flop or scan_out"
            names = ", ".join(sink[1].name if sink[0] == "flop" else str(sink[1]) for sink in sinks[:4])
            return elements, inversions, None, f"the chain forks after {where} into {names}"
        kind, target, path_inversions = sinks[0]
        inversions += path_inversions
        if kind == "port":
            return elements, inversions, target, None
        if kind == "flop":
            if target.name in visited:
                return elements, inversions, None, f"the chain loops back to {target.name}"
            visited.add(target.name)
            elements.append(("flop", target))
            inversions += 1
            net = connectivity.net(target, "QN")
        else:
            instance, index = target
            key = (instance.name, index)
            if key in visited:
                return elements, inversions, None, f"the chain loops back to {instance.name} scan_in[{index}]"
            visited.add(key)
            if index not in tile_chains:
                return elements, inversions, None, f"{instance.name} scan_in[{index}] starts no tile chain"
            tile_length, tile_inversions, tile_out = tile_chains[index]
            elements.append(("tile", instance, index, tile_length))
            inversions += tile_inversions
            net = connectivity.net(instance, "scan_out", tile_out)
        if net is None:
            return elements, inversions, None, f"{elements[-1][1].name} drives no scan net"
        if len(elements) > LONGEST_TRACE:
            return elements, inversions, None, "the chain has no end"


# Read a chain listing
def read_listing(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SetupError(f"{path}: unreadable line: {line.strip()}")
            index, domain, scan_in, scan_out, position, instance = fields
            chain = chains.setdefault(int(index), {"domain": domain, "scan_in": scan_in, "scan_out": scan_out,
                                                   "flops": []})
            if int(position) != len(chain["flops"]):
                raise SetupError(f"{path}: chain {index} position {position} out of order")
            chain["flops"].append(instance.replace("\\", ""))
    if not chains:
        raise SetupError(f"{path}: no chains")
    return chains


def compare_with_listing(level, chain, elements, end_port):
    """Check one traced chain of own flops against its listing"""
    traced = [element[1].name for element in elements if element[0] == "flop"]
    if any(element[0] == "tile" for element in elements):
        fail(f"{level} {chain['scan_in']}: the listed chain runs through a tile")
    if end_port is not None and end_port != chain["scan_out"]:
        fail(f"{level} {chain['scan_in']}: the netlist chain ends at {end_port}, the listing at {chain['scan_out']}")
    for position, (found, listed) in enumerate(zip(traced, chain["flops"])):
        if found != listed:
            fail(f"{level} {chain['scan_in']}: position {position} is {found} in the netlist, {listed} in the listing")
            break
    if end_port is not None and len(traced) != len(chain["flops"]):
        fail(f"{level} {chain['scan_in']}: {len(traced)} flops in the netlist, {len(chain['flops'])} in the listing")


def analyse_level(level, netlist, listing, definitions, tile_chains):
    """Trace every chain of a level and give each scan port bit its listed length and inversion parity"""
    module = netlist[level]
    connectivity = Connectivity(module, definitions)
    listed_by_port = {chain["scan_in"]: chain for chain in listing.values()}
    results = []
    for port in reversed(port_bits(module, "scan_in")):
        index = int(port[len("scan_in["):-1])
        elements, inversions, end_port, problem = trace_chain(connectivity, port, tile_chains)
        flop_count = sum(1 for element in elements if element[0] == "flop")
        tiles = [element for element in elements if element[0] == "tile"]
        if problem:
            fail(f"{level} {port}: {problem} ({len(elements)} elements traced)")
        inverters = inversions - flop_count - sum(tile[3] for tile in tiles)
        if port in listed_by_port:
            chain = listed_by_port[port]
            length = len(chain["flops"])
            compare_with_listing(level, chain, elements, end_port)
            source = f"listing, {chain['domain']}"
            out_port = chain["scan_out"]
        elif tiles:
            if len(tiles) != 1 or flop_count:
                fail(f"{level} {port}: the chain passes {len(tiles)} tile chains and {flop_count} top flops")
            tile = tiles[0]
            match = re.match(r"u_lane_(\d+)$", tile[1].name)
            if not match or 4 * int(match.group(1)) + tile[2] != index:
                fail(f"{level} {port}: reaches {tile[1].name} chain {tile[2]}, but bit 4n + c is chain c of u_lane_n")
            length = tile[3]
            source = f"{tile[1].name} chain {tile[2]}"
            out_port = f"scan_out[{index}]"
            if end_port is not None and end_port != out_port:
                fail(f"{level} {port}: the chain ends at {end_port}, not at {out_port}")
        else:
            fail(f"{level} {port}: neither the listing nor a tile chain starts here")
            length = flop_count
            source = "not listed"
            out_port = end_port or f"scan_out[{index}]"
        parity = (length + inverters) % 2
        say(f"{level} {port} -> {out_port}: {length} flops ({source}), {inverters} inverters on the path, "
            f"{'inverting' if parity else 'not inverting'}")
        results.append({"index": index, "length": length, "inverters": inverters, "parity": parity,
                        "out": int(out_port[len("scan_out["):-1])})
    ports = [f"scan_in[{result['index']}]" for result in results]
    for chain in listing.values():
        if chain["scan_in"] not in ports:
            fail(f"{level}: the listing's {chain['scan_in']} is no scan port of the netlist")
    return results


# Write the cell models
def write_cell_models(masters, work, flow_home):
    library_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    flavours = sorted({master.rsplit("_", 1)[-1] for master in masters if "_ASAP7_75t_" in master})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise SetupError(f"no library flavour for the cell suffix _{flavour}")
        for group in LIBRARY_GROUPS:
            path = os.path.join(library_dir, "asap7sc7p5t_" + group.format(FLAVOURS[flavour]))
            if not os.path.exists(path):
                raise SetupError(f"missing library {path}")
            libraries.append(path)
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells.v")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), script], "yosys cell models")
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    return models, defined


def write_extra_models(masters, defined, pinless, work):
    """Clock gates of other drives reuse the project's model; cells without pins get empty modules"""
    path = os.path.join(work, "extra_cells.v")
    missing = []
    with open(path, "w") as handle:
        handle.write("// Models generated by scripts/scan_shift_sim.py\n")
        for master in sorted(masters):
            if master in defined or master in SRAM_MODELS or master == "mti_lane" or master == "ICGx1_ASAP7_75t_L":
                continue
            if CLOCK_GATE.match(master):
                handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  ICGx1_ASAP7_75t_L u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
            elif master in pinless:
                handle.write(f"module {master} ();\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        raise SetupError(f"no simulation model for {', '.join(missing)}")
    return path


def run(command, what, log=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise SetupError(f"{what}: {command[0]} is not installed")
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise SetupError(f"{what} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


def simulate(levels, netlists, expectations, args, work):
    """Compile the benches with the netlists and run them; each bench prints its own verdict per chain"""
    masters = set()
    pinless = set()
    for netlist in netlists.values():
        for module in netlist.values():
            for instance in module.instances:
                masters.add(instance.cell)
                if not instance.pins:
                    pinless.add(instance.cell)
    say(f"writing cell models for {len(masters)} masters")
    models, defined = write_cell_models(masters, work, args.flow_home)
    extra = write_extra_models(masters, defined, pinless, work)

    plusargs = []
    for level in levels:
        chains_file = os.path.join(work, f"{level}_chains.txt")
        with open(chains_file, "w") as handle:
            for result in sorted(expectations[level], key=lambda result: result["index"]):
                handle.write(f"{result['index']} {result['out']} {result['length']} {result['parity']}\n")
        plusargs.append(f"+{level}_chains={chains_file}")

    sources = [models, extra, os.path.join(ROOT, CLOCK_GATE_MODEL)]
    if "mti_top" in levels:
        sources += [os.path.join(ROOT, model) for model in SRAM_MODELS.values()]
    sources += [netlist.path for netlist in netlists.values()]
    sources += [os.path.join(ROOT, CHECKER)] + [os.path.join(ROOT, BENCHES[level]) for level in levels]
    if len(levels) > 1:
        sources.append(os.path.join(ROOT, BOTH_LEVELS_BENCH))
    for source in sources:
        if not os.path.exists(source):
            raise SetupError(f"missing source {source}")
    top = "scan_shift_tb" if len(levels) > 1 else f"{levels[0]}_scan_tb"
    obj_dir = os.path.join(work, "obj_dir")
    binary = os.path.join(obj_dir, "scan_shift")
    command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(args.jobs), "--top-module", top,
               "--Mdir", obj_dir, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
               "--x-initial", "unique", "-CFLAGS", "-O0", "-o", "scan_shift"]

    # Verilate the tile as a block of its own
    # One Verilator run over the top with its twelve tiles took 29 minutes, against about 2 this way.
    if "mti_top" in levels:
        configuration = os.path.join(work, "hierarchy.vlt")
        with open(configuration, "w") as handle:
            handle.write('`verilator_config\nhier_block -module "mti_lane"\n')
        command += ["--hierarchical", configuration]
    command += sources

    # Reuse the last build when its sources and options are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "build.sha256")
    start = time.time()
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"sources unchanged, reusing {binary}")
    else:
        say(f"compiling {top} with Verilator ({args.jobs} jobs), log {work}/compile.log")
        shutil.rmtree(obj_dir, ignore_errors=True)
        if os.path.exists(stamp):
            os.remove(stamp)
        run(command, "verilator", os.path.join(work, "compile.log"))
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        say(f"compiled in {time.time() - start:.0f} s")

    # Shift with two seeds
    # Verilator has no X and starts every unknown as a random value. A bit that the pattern does not decide then
    # differs from the prediction under one seed or the other.
    for seed in (args.seed, args.seed + 1):
        start = time.time()
        log = os.path.join(work, f"simulate_{seed}.log")
        say(f"simulating with seed {seed}, log {log}")
        status, lines = run_logged([binary, f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
                                   + plusargs, log, args.timeout)
        say(f"simulated in {time.time() - start:.0f} s")
        if status is None:
            fail(f"the simulation with seed {seed} ran past {args.timeout} s")
            continue
        passed = [level for level in levels
                  if any(line.startswith(f"scan_shift_check: {level}: PASS") for line in lines)]
        for level in levels:
            if level not in passed:
                fail(f"{level}: the simulation with seed {seed} did not pass")
        if status != 0 and len(passed) == len(levels):
            fail(f"the simulation with seed {seed} ended with exit status {status}")


def run_logged(command, log, timeout):
    """Run the bench, keep its output in a log and pass its own lines on as they come"""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan_shift") and ": ok " not in line:
                print(line, end="", flush=True)
    process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    return (None if expired else process.returncode), lines


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--level", choices=["mti_lane", "mti_top", "all"], default="all")
    parser.add_argument("--lane-netlist", default="build/mti_lane/6_final.v")
    parser.add_argument("--top-netlist", default="build/mti_top/6_final.v")
    parser.add_argument("--lane-chains", default="build/mti_lane/scan_chains.tsv")
    parser.add_argument("--top-chains", default="build/mti_top/scan_chains.tsv")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)
    levels = ["mti_lane", "mti_top"] if args.level == "all" else [args.level]
    start = time.time()
    work = os.path.abspath(os.path.join(args.work, args.level))
    os.makedirs(work, exist_ok=True)

    try:
        # Read the netlists and listings
        paths = [args.lane_netlist, args.lane_chains]
        if "mti_top" in levels:
            paths += [args.top_netlist, args.top_chains]
        for path in paths:
            if not os.path.exists(path):
                raise SetupError(f"missing {path}")
        netlists = {}
        listings = {}
        for level in ["mti_lane"] + [level for level in levels if level == "mti_top"]:
            netlist_path = args.lane_netlist if level == "mti_lane" else args.top_netlist
            chains_path = args.lane_chains if level == "mti_lane" else args.top_chains
            netlist_path = verilog_netlist(netlist_path, work)
            say(f"reading {netlist_path} and {chains_path}")
            netlists[level] = read_netlist(netlist_path)
            netlists[level].path = os.path.abspath(netlist_path)
            if level not in netlists[level]:
                raise SetupError(f"{netlist_path} defines no {level}")
            listings[level] = read_listing(chains_path)
        lane_listing = listings["mti_lane"]
        top_listing = listings.get("mti_top")

        # Trace the chains
        # The tile's chains are traced for the top too, which takes their length from the tile's listing.
        expectations = {}
        say("tracing the tile's chains in its netlist")
        lane_results = analyse_level("mti_lane", netlists["mti_lane"], lane_listing, {}, {})
        if "mti_lane" in levels:
            expectations["mti_lane"] = lane_results
        if "mti_top" in levels:
            say("tracing the top's chains in its netlist")
            tiles = {result["index"]: (result["length"], result["length"] + result["inverters"], result["out"])
                     for result in lane_results}
            expectations["mti_top"] = analyse_level("mti_top", netlists["mti_top"], top_listing,
                                                    netlists["mti_lane"], tiles)

        # Shift the pattern through every chain
        simulate(levels, netlists, expectations, args, work)
    except SetupError as error:
        fail(str(error))

    if failures:
        say(f"FAIL, {len(failures)} findings in {time.time() - start:.0f} s")
        return 1
    say(f"PASS, every chain of {' and '.join(levels)} shifts its pattern ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
