#!/usr/bin/env python3
"""Four-state reset simulation of the control outputs"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import (SetupError, read_netlist, verilog_netlist, write_cell_models,  # noqa: E402
                            write_extra_models)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.sv"
SRAM_MODELS = ["tb/fakeram7_256x256.sv", "tb/fakeram_256x128.sv"]
BENCHES = {"mti_lane": "tb/reset_x/mti_lane_reset_x_tb.sv", "mti_top": "tb/reset_x/mti_top_reset_x_tb.sv"}
RUNS = ["mti_lane-rtl", "mti_top-rtl", "mti_lane-netlist"]

failures = []


def say(message):
    print(f"reset_x: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def run_logged(command, log, timeout, echo):
    """Run a command, keep its output in a log and pass the bench's own lines on as they come"""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise SetupError(f"{command[0]} is not installed")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith("reset_x"):
                print(line, end="", flush=True)
    process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    return (None if expired else process.returncode), lines


def rtl_sources(level, replacements, used):
    """The RTL files that the level's design file lists, with any replaced by their copies"""
    design_file = f"designs/{level}.json"
    if not os.path.exists(design_file):
        raise SetupError(f"missing {design_file}")
    with open(design_file) as handle:
        files = json.load(handle)["files"]
    sources = []
    for path in files:
        if path in replacements:
            used.add(path)
            say(f"{level}: simulating {replacements[path]} in place of {path}")
            path = replacements[path]
        sources.append(path)
    return sources


def simulate(name, level, sources, args):
    work = os.path.abspath(os.path.join(args.work, name))
    os.makedirs(work, exist_ok=True)
    bench = BENCHES[level]
    sources = sources + [bench]
    for source in sources:
        if not os.path.exists(source):
            raise SetupError(f"missing {source}")
    image = os.path.join(work, "reset_x.vvp")
    say(f"{name}: compiling {len(sources)} files with Icarus, log {work}/compile.log")
    start = time.time()
    status, lines = run_logged(["iverilog", "-g2012", "-s", f"{level}_reset_x_tb", "-o", image] + sources,
                               os.path.join(work, "compile.log"), args.timeout, False)
    errors = [line for line in lines if re.search(r"\berror:|syntax error|Unknown module", line, flags=re.I)]
    if status != 0 or errors or not os.path.exists(image):
        for line in errors[:12]:
            say(f"{name}: {line}")
        fail(f"{name}: compile failed (exit {status}, {len(errors)} errors)")
        return
    say(f"{name}: compiled in {time.time() - start:.0f} s, simulating, log {work}/simulate.log")
    start = time.time()
    status, lines = run_logged(["vvp", "-n", image], os.path.join(work, "simulate.log"), args.timeout, True)
    say(f"{name}: simulated in {time.time() - start:.0f} s")
    if status is None:
        fail(f"{name}: the simulation ran past {args.timeout} s")
    elif status != 0 or not any(line.startswith(f"reset_x: PASS {level}") for line in lines):
        fail(f"{name}: the simulation did not pass (exit {status})")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the control outputs")
    parser.add_argument("--runs", default=",".join(RUNS), help=f"comma-separated, from {', '.join(RUNS)}")
    parser.add_argument("--lane-netlist", default="build/mti_lane/6_final.v")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=COPY",
                        help="simulate a copy in place of one RTL file")
    parser.add_argument("--work", default="build/reset_x")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.chdir(ROOT)
    total_start = time.time()
    runs = [run for run in args.runs.split(",") if run]
    for run in runs:
        if run not in RUNS:
            parser.error(f"unknown run {run}")
    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if not copy:
            parser.error(f"--replace {item}: give RTL_FILE=COPY")
        replacements[original] = copy

    used = set()
    for run in runs:
        level, kind = run.split("-")
        try:
            if kind == "rtl":
                sources = [CLOCK_GATE_MODEL] + (SRAM_MODELS if level == "mti_top" else [])
                sources += rtl_sources(level, replacements, used)
            else:
                # Model the kit cells from their Liberty files, as the scan shift simulation does
                work = os.path.abspath(os.path.join(args.work, run))
                os.makedirs(work, exist_ok=True)
                netlist_path = verilog_netlist(args.lane_netlist, work)
                say(f"{run}: reading {netlist_path}")
                netlist = read_netlist(netlist_path)
                if "mti_lane" not in netlist:
                    raise SetupError(f"{netlist_path} defines no mti_lane")
                masters = {instance.cell for instance in netlist["mti_lane"].instances}
                pinless = {instance.cell for instance in netlist["mti_lane"].instances if not instance.pins}
                say(f"{run}: writing cell models for {len(masters)} masters")
                models, defined = write_cell_models(masters, work, args.flow_home)
                extra = write_extra_models(masters, defined, pinless, work)
                sources = [models, extra, CLOCK_GATE_MODEL, netlist_path]
            simulate(run, level, sources, args)
        except SetupError as error:
            fail(f"{run}: {error}")

    unused = sorted(set(replacements) - used)
    if unused:
        fail(f"--replace names {', '.join(unused)}, which no RTL run reads")
    if failures:
        say(f"FAIL, {len(failures)} findings in {time.time() - total_start:.0f} s")
        return 1
    say(f"PASS, no unknown control output after reset in {', '.join(runs)} ({time.time() - total_start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
