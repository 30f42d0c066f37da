#!/usr/bin/env python3
"""Fan-out of the tile's core_rst_n"""

import argparse
import gzip
import itertools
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
        self.functions = {}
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
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, match.end(), end)
        if not direction:
            raise SetupError(f"{path}: {name} pin {match.group(1)} has no direction")
        cell.directions[match.group(1)] = direction.group(1)
        function = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"").search(body, match.end(), end)
        if function and direction.group(1) == "output":
            cell.functions[match.group(1)] = compile_function(function.group(1), name, path)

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


def compile_function(text, name, path):
    """A Liberty function of the kit's form (!, *, + and parentheses) as a Python function of a pin dict"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]|\S", text)
    words = {"!": "not", "*": "and", "+": "or", "(": "(", ")": ")", "0": "False", "1": "True"}
    inputs = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    expression = []
    for token in tokens:
        if token in words:
            expression.append(words[token])
        elif token in inputs:
            expression.append(f"values[{token!r}]")
        else:
            raise SetupError(f"{path}: {name} has a function that this check can't read: {text}")
    code = compile(" ".join(expression) or "False", f"{name}.function", "eval")
    return inputs, lambda values: bool(eval(code, {}, {"values": values}))


class Design:
    """The tile's nets, with the loads and drivers of each, after the nets that assign statements join are merged"""

    def __init__(self, module, cells):
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.cells = cells
        self.instances = [instance for instance in module.instances if instance.pins]
        self.loads = defaultdict(list)
        for instance in self.instances:
            if instance.cell not in cells:
                raise SetupError(f"{instance.name}: no Liberty cell {instance.cell}")
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in cell.directions:
                    raise SetupError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if cell.directions[pin] == "input":
                    for bit in bits:
                        self.loads[self.find(bit)].append((instance, pin))
                if cell.directions[pin] == "output" and not cell.sequential and pin not in cell.functions:
                    raise SetupError(f"{instance.name}: {instance.cell} pin {pin} has no function")
        self.output_ports = defaultdict(list)
        for name, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, name):
                    self.output_ports[self.find(bit)].append(bit)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.find(bits[0]) if bits else None

    def constants(self, held):
        """Values that the held ports and the tie cells force through the combinational cells"""
        values = {self.find("1'b0"): False, self.find("1'b1"): True}
        for port, value in held.items():
            values[self.find(port)] = bool(value)
        stack = list(values)
        for instance in self.instances:
            cell = self.cells[instance.cell]
            if not cell.sequential and not any(cell.directions[pin] == "input" for pin in instance.pins):
                stack.extend(self.settle(instance, values))
        while stack:
            net = stack.pop()
            for instance, pin in self.loads.get(net, []):
                if not self.cells[instance.cell].sequential:
                    stack.extend(self.settle(instance, values))
        return values

    def settle(self, instance, values):
        """Give each output of a gate that its known inputs force a value, and list the nets that got one"""
        cell = self.cells[instance.cell]
        settled = []
        for output, (inputs, function) in cell.functions.items():
            net = self.net(instance, output)
            if net is None or net in values:
                continue
            known = {pin: values[self.net(instance, pin)] for pin in inputs if self.net(instance, pin) in values}
            free = [pin for pin in inputs if pin not in known]
            results = {function({**known, **dict(zip(free, choice))})
                       for choice in itertools.product((False, True), repeat=len(free))}
            if len(results) == 1:
                values[net] = results.pop()
                settled.append(net)
        return settled

    def sensitive(self, instance, output, pin, values):
        """Whether some value of a gate's free inputs lets the pin change the output"""
        inputs, function = self.cells[instance.cell].functions[output]
        if pin not in inputs:
            return False
        known = {name: values[self.net(instance, name)] for name in inputs
                 if name != pin and self.net(instance, name) in values}
        free = [name for name in inputs if name != pin and name not in known]
        for choice in itertools.product((False, True), repeat=len(free)):
            assignment = {**known, **dict(zip(free, choice))}
            if function({**assignment, pin: False}) != function({**assignment, pin: True}):
                return True
        return False

    def trace(self, sources, held):
        """Everything that the source nets reach through combinational cells whose other inputs let them through,
        with the ports held at their values, stopping at sequential cells"""
        values = self.constants(held)
        endpoints = []
        gates = {}
        ports = []
        stack = [self.find(source) for source in sources]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in values:
                continue
            seen.add(net)
            ports += self.output_ports.get(net, [])
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance.cell]
                if cell.sequential:
                    endpoints.append((instance, pin, cell.roles.get(pin, "other")))
                    continue
                for output in cell.functions:
                    if self.net(instance, output) is not None and self.sensitive(instance, output, pin, values):
                        gates[instance.name] = instance
                        stack.append(self.net(instance, output))
        return endpoints, list(gates.values()), sorted(ports), len(seen)


def describe(label, endpoints, gates, ports, nets):
    kinds = Counter(gate.cell for gate in gates)
    flops = len({instance.name for instance, pin, role in endpoints})
    say(f"{label}: {nets} nets through {len(gates)} combinational cells, {len(endpoints)} pins of {flops} sequential"
        f" cells, {len(ports)} output ports"
        + (" (" + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.most_common(6))) + ")" if kinds else ""))


def main():
    parser = argparse.ArgumentParser(description="Check that the tile's core_rst_n reaches only its reset synchronizer "
                                     "in the functional mode and takes the synchronizer's place in test mode")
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
        for port in ("core_rst_n", "test_mode"):
            if module.ports.get(port) != "input":
                raise SetupError(f"{path}: mti_lane has no input {port}")
        masters = {instance.cell for instance in module.instances if instance.pins}
        cells = read_cells(masters, args.flow_home)
        say(f"{len(module.instances)} instances of {len(masters)} masters, Liberty read for {len(cells)}")
        design = Design(module, cells)

        # Find the synchronizer's output
        outputs = [instance for instance in design.instances if SYNCHRONIZER_FLOPS["rst_n"].match(instance.name)]
        if len(outputs) != 1:
            raise SetupError(f"{path}: {len(outputs)} flops named u_reset_sync.rst_n, expected one")
        synchronized = [bits[0] for pin, bits in outputs[0].pins.items()
                        if cells[outputs[0].cell].directions[pin] == "output" and bits]

        # Trace the reset pin and the synchronizer's output in each mode
        say("tracing core_rst_n with test_mode at 0 (functional) and at 1 (test), and the synchronizer's output")
        functional = design.trace(["core_rst_n"], {"test_mode": 0})
        test = design.trace(["core_rst_n"], {"test_mode": 1})
        synchronized_functional = design.trace(synchronized, {"test_mode": 0})
        synchronized_test = design.trace(synchronized, {"test_mode": 1})
    except SetupError as error:
        fail(str(error))
        say(f"FAIL, the check could not run ({time.time() - start:.0f} s)")
        return 1

    # Report the cones
    describe("core_rst_n, functional", *functional)
    for instance, pin, role in functional[0]:
        say(f"  reaches {instance.name} pin {pin} ({instance.cell}, {role} pin)")
    for port in functional[2]:
        say(f"  reaches output port {port}")
    describe("core_rst_n, test mode", *test)
    describe("u_reset_sync.rst_n, functional", *synchronized_functional)
    describe("u_reset_sync.rst_n, test mode", *synchronized_test)

    # Judge the functional mode: the synchronizer's two flops at their asynchronous pins, and nothing else
    endpoints, gates, ports, nets = functional
    for role, pattern in SYNCHRONIZER_FLOPS.items():
        found = [endpoint for endpoint in endpoints if pattern.match(endpoint[0].name)]
        if len(found) != 1:
            fail(f"u_reset_sync.{role}: core_rst_n reaches {len(found)} of its pins, expected its asynchronous pin")
        elif found[0][2] != "asynchronous":
            fail(f"{found[0][0].name}: core_rst_n reaches pin {found[0][1]}, which is no asynchronous pin")
    for instance, pin, role in endpoints:
        if not any(pattern.match(instance.name) for pattern in SYNCHRONIZER_FLOPS.values()):
            fail(f"core_rst_n reaches {instance.name} pin {pin} ({instance.cell}) with test_mode at 0, outside the"
                 " reset synchronizer")
    for port in ports:
        fail(f"core_rst_n reaches output port {port} with test_mode at 0, not through the reset synchronizer")

    # Judge test mode: the pin reaches, through the bypass, exactly what the synchronized reset reaches
    def pins(cone):
        return {(instance.name, pin) for instance, pin, role in cone[0]}

    synchronizer_pins = {(instance.name, pin) for instance, pin, role in functional[0]}
    bypass = pins(test) - synchronizer_pins
    expected = pins(synchronized_functional)
    for name, pin in sorted(bypass - expected)[:10]:
        fail(f"core_rst_n reaches {name} pin {pin} in test mode, which the synchronized reset does not reach")
    for name, pin in sorted(expected - bypass)[:10]:
        fail(f"the synchronized reset reaches {name} pin {pin}, which core_rst_n does not reach in test mode")
    if test[2] != synchronized_functional[2]:
        fail(f"core_rst_n reaches the ports {test[2]} in test mode, the synchronized reset"
             f" {synchronized_functional[2]}")
    if synchronized_functional[2] != sorted(HANDSHAKES):
        fail(f"the synchronized reset gates the ports {synchronized_functional[2]}, not the handshake outputs"
             f" {sorted(HANDSHAKES)}")
    if synchronized_test[0] or synchronized_test[2]:
        fail(f"u_reset_sync.rst_n still reaches {len(synchronized_test[0])} pins and {len(synchronized_test[2])}"
             " ports in test mode, so the bypass is incomplete")
    if not expected:
        fail("the synchronized reset reaches no register")

    if failures:
        say(f"FAIL, {len(failures)} findings in {path} ({time.time() - start:.0f} s)")
        return 1
    say(f"PASS, core_rst_n reaches only the two flops of u_reset_sync with test_mode at 0, and with test_mode at 1"
        f" the same {len(bypass)} pins and {len(test[2])} outputs ({', '.join(test[2])}) as the synchronized reset,"
        f" in {path} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
