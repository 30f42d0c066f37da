#!/usr/bin/env python3
"""Fan-out of the tile's core_rst_n"""

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import FLAVOURS, LIBRARY_GROUPS, SetupError, port_bits, read_netlist, verilog_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNCHRONIZER_FLOPS = {"meta": re.compile(r"^u_reset_sync[./]meta(\$|$)"),
                      "rst_n": re.compile(r"^u_reset_sync[./]rst_n(\$|$)")}
HANDSHAKES = ["bin_ready", "res_valid", "fac_req", "his_req", "sts_sat"]

failures = []


def say(message):
    print(f"tile_reset_fanout: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


class Cell:
    def __init__(self):
        self.directions = {}
        self.roles = {}
        self.sequential = False


def read_cells(masters, flow_home):
    """Pin directions of the kit cells, and the role of each pin of a flop, latch or clock gate"""
    library_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    flavours = sorted({master.rsplit("_", 1)[-1] for master in masters if "_ASAP7_75t_" in master})
    cells = {}
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise SetupError(f"no library flavour for the cell suffix _{flavour}")
        for group in LIBRARY_GROUPS:
            path = os.path.join(library_dir, "asap7sc7p5t_" + group.format(FLAVOURS[flavour]))
            if not os.path.exists(path):
                raise SetupError(f"missing library {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            headers = re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M)
            starts = [(match.start(), match.group(1)) for match in headers]
            for index, (start, name) in enumerate(starts):
                if name not in masters or name in cells:
                    continue
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(text[start:end], name, path)
    return cells


def parse_cell(body, name, path):
    cell = Cell()
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, match.end())
        if not direction:
            raise SetupError(f"{path}: {name} pin {match.group(1)} has no direction")
        cell.directions[match.group(1)] = direction.group(1)

    # Name the pins that the state groups read
    roles = [("asynchronous", r"clear|preset"), ("clock", r"clocked_on|enable|clock_gate_clock_pin"),
             ("data", r"next_state|data_in")]
    for group in re.finditer(r"\b(ff|latch|statetable)\s*\([^)]*\)\s*\{([^}]*)\}", body):
        cell.sequential = True
        for role, keys in roles:
            for attribute in re.finditer(rf"\b({keys})\s*:\s*\"([^\"]*)\"", group.group(2)):
                for pin in re.findall(r"[A-Za-z_]\w*", attribute.group(2)):
                    cell.roles.setdefault(pin, role)
    if "clock_gating_integrated_cell" in body:
        cell.sequential = True
    return cell


def trace(module, cells):
    """Everything that core_rst_n reaches through combinational cells, stopping at sequential cells"""
    # Merge the nets that assign statements join
    parent = {}

    def find(bit):
        while bit in parent:
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right

    loads = defaultdict(list)
    for instance in module.instances:
        if not instance.pins:
            continue
        if instance.cell not in cells:
            raise SetupError(f"{instance.name}: no Liberty cell {instance.cell}")
        cell = cells[instance.cell]
        for pin, bits in instance.pins.items():
            if pin not in cell.directions:
                raise SetupError(f"{instance.name}: {instance.cell} has no pin {pin}")
            if cell.directions[pin] == "input":
                for bit in bits:
                    loads[find(bit)].append((instance, pin))
    output_ports = defaultdict(list)
    for name, direction in module.ports.items():
        if direction == "output":
            for bit in port_bits(module, name):
                output_ports[find(bit)].append(bit)

    # Walk the cone
    endpoints = []
    gates = {}
    ports = []
    stack = [find("core_rst_n")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += output_ports.get(net, [])
        for instance, pin in loads.get(net, []):
            cell = cells[instance.cell]
            if cell.sequential:
                endpoints.append((instance, pin, cell.roles.get(pin, "other")))
                continue
            gates[instance.name] = instance
            for output, bits in instance.pins.items():
                if cell.directions[output] == "output":
                    stack.extend(find(bit) for bit in bits)
    return endpoints, list(gates.values()), ports, len(seen)


def main():
    parser = argparse.ArgumentParser(description="Check that the tile's core_rst_n reaches only its reset synchronizer")
    parser.add_argument("netlist", nargs="?", default="build/mti_lane/6_final.v",
                        help="tile netlist (.v, or .odb written out by OpenROAD)")
    parser.add_argument("--work", default="build/tile_reset_fanout", help="where the netlist of a database is written")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)
    start = time.time()
    try:
        if args.netlist.endswith(".odb"):
            os.makedirs(args.work, exist_ok=True)
        path = verilog_netlist(args.netlist, args.work)
        say(f"reading {path}")
        netlist = read_netlist(path)
        if "mti_lane" not in netlist:
            raise SetupError(f"{path} defines no mti_lane")
        module = netlist["mti_lane"]
        if module.ports.get("core_rst_n") != "input":
            raise SetupError(f"{path}: mti_lane has no input core_rst_n")
        masters = {instance.cell for instance in module.instances if instance.pins}
        cells = read_cells(masters, args.flow_home)
        say(f"{len(module.instances)} instances of {len(masters)} masters, Liberty read for {len(cells)}")
        endpoints, gates, ports, nets = trace(module, cells)
    except SetupError as error:
        fail(str(error))
        say(f"FAIL, the check could not run ({time.time() - start:.0f} s)")
        return 1

    # Report the cone
    kinds = Counter(gate.cell for gate in gates)
    say(f"core_rst_n reaches {nets} nets through {len(gates)} combinational cells"
        + (": " + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())) if kinds else ""))
    for instance, pin, role in endpoints:
        say(f"reaches {instance.name} pin {pin} ({instance.cell}, {role} pin)")
    for port in ports:
        say(f"reaches output port {port}")

    # Judge: the synchronizer's two flops at their asynchronous pins, and at most the gated handshake outputs
    for role, pattern in SYNCHRONIZER_FLOPS.items():
        found = [endpoint for endpoint in endpoints if pattern.match(endpoint[0].name)]
        if len(found) != 1:
            fail(f"u_reset_sync.{role}: core_rst_n reaches {len(found)} of its pins, expected its asynchronous pin")
        elif found[0][2] != "asynchronous":
            fail(f"{found[0][0].name}: core_rst_n reaches pin {found[0][1]}, which is no asynchronous pin")
    for instance, pin, role in endpoints:
        if not any(pattern.match(instance.name) for pattern in SYNCHRONIZER_FLOPS.values()):
            fail(f"core_rst_n reaches {instance.name} pin {pin} ({instance.cell}), outside the reset synchronizer")
    for port in ports:
        if port not in HANDSHAKES:
            fail(f"core_rst_n reaches output port {port}, which is no gated handshake output")
    if failures:
        say(f"FAIL, {len(failures)} findings in {path} ({time.time() - start:.0f} s)")
        return 1
    say(f"PASS, core_rst_n reaches only the two flops of u_reset_sync"
        + (f" and the outputs {', '.join(ports)}" if ports else ", and no output port")
        + f" in {path} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
