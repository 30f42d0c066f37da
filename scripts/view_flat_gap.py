#!/usr/bin/env python3
"""Tile boundary gap between view and flat timing"""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
import textwrap
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["FF", "SS"]
OUTPUT_CLASSES = {
    "bin_ready": ["bin_ready"],
    "results": ["res_valid", "res_i", "res_q", "res_power"],
    "SRAM requests": ["fac_req", "fac_we", "fac_addr", "his_req", "his_we", "his_addr"],
    "SRAM write data": ["fac_wdata", "his_wdata"],
    "status": ["sts_sat"],
    "scan_out": ["scan_out"],
}
INPUT_CLASSES = {
    "samples": ["bin_valid", "bin_i", "bin_q", "bin_addr"],
    "res_ready": ["res_ready"],
    "SRAM read data, grants": ["fac_rdata", "his_rdata", "fac_gnt", "his_gnt"],
    "control": ["ctl_k", "ctl_enable"],
    "scan_in": ["scan_in"],
    "scan_en": ["scan_en"],
    "test_mode": ["test_mode"],
    "core_rst_n": ["core_rst_n"],
}
FIELDS = {"clock": 4, "output": 8, "input": 8, "endpoint": 5}
WORST_ENDPOINTS = 20
NOTES = ("Gaps are view minus flat. A positive gap in early arrival or in slack means that the view is optimistic for "
         "hold. The pins' slacks are taken twice. With CRPR, a pin's slack_min can be tens of ps off the worst path "
         "through it where paths from other launch points share its fanout. Without CRPR it is the worst path's slack "
         "less that path's CRPR credit, which comes from the top clock tree above the tile pin and is the same in both "
         "models, so the gap is that of the worst path. The endpoint table takes each top endpoint's worst path from "
         "a tile, with CRPR. A class margin is the largest positive slack gap, rounded up to 0.1 ps, over the loads "
         "and the endpoints of the class. A hold repair on the view with that margin touches the endpoints counted "
         "as below margin. Pins without a hold check in either model are counted as pins but not as checked.")


def say(message):
    print(f"view_flat_gap: {message}", flush=True)


class DumpError(Exception):
    pass


def port_class(port, classes):
    base = port.split("[")[0]
    for name, ports in classes.items():
        if base in ports:
            return name
    raise DumpError(f"tile port {port} is in no class")


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise DumpError(f"{path}:{line_number}: '{text}' is not a time") from None
    return math.inf if math.isinf(value) else value


# Read one dump of scripts/view_flat_gap.tcl
def read_dump(path):
    if not os.path.isfile(path):
        raise DumpError(f"missing dump {path} (run scripts/view_flat_gap.tcl for it)")
    dump = {"header": [], "clock": {}, "output": {}, "input": {}, "endpoint": {}}
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                dump["header"].append(line[2:])
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind in ("model", "corner", "mode", "hold_wns") and len(fields) == 2:
                dump[kind] = fields[1]
                continue
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise DumpError(f"{path}:{line_number}: unparsed line '{line[:120]}'")
            if kind == "clock":
                dump["clock"][fields[1]] = [number(field, path, line_number) for field in fields[2:]]
            elif kind == "output":
                tile, port, load = fields[1:4]
                rise, fall, pin_slack, slack = (number(field, path, line_number) for field in fields[4:])
                dump["output"][load] = {"tile": tile, "port": port, "arrival": min(rise, fall),
                                        "pin_slack": pin_slack, "slack": slack}
            elif kind == "input":
                tile, port, driver = fields[1:4]
                driver_slack, arrival, pin_slack, slack = (number(field, path, line_number) for field in fields[4:])
                dump["input"][(tile, port)] = {"port": port, "driver": driver, "driver_slack": driver_slack,
                                               "arrival": arrival, "pin_slack": pin_slack, "slack": slack}
            else:
                dump["endpoint"][fields[1]] = {"slack": number(fields[2], path, line_number), "load": fields[3],
                                               "start": fields[4]}
    for key in ("model", "corner", "mode", "hold_wns"):
        if key not in dump:
            raise DumpError(f"{path} has no {key} line")
    stamps = [re.search(r"(constraints/\S+ \(modified [^)]+\))", line) for line in dump["header"]]
    stamps = [stamp.group(1) for stamp in stamps if stamp]
    if len(stamps) != 1:
        raise DumpError(f"{path} names its constraints and their time {len(stamps)} times, not once")
    dump["constraints"] = stamps[0]
    if not dump["output"] or not dump["input"] or not dump["clock"] or not dump["endpoint"]:
        raise DumpError(f"{path} lacks a section: {len(dump['clock'])} clock, {len(dump['output'])} output, "
                        f"{len(dump['input'])} input, {len(dump['endpoint'])} endpoint lines")
    return dump


# Check that both models list the same pins
def same_keys(view, flat, section, corner, mode):
    only_view = sorted(set(view[section]) - set(flat[section]), key=str)
    only_flat = sorted(set(flat[section]) - set(view[section]), key=str)
    if only_view or only_flat:
        raise DumpError(f"{corner} {mode} {section}: {len(only_view)} only in the view dump (first "
                        f"{only_view[:3]}), {len(only_flat)} only in the flat dump (first {only_flat[:3]})")


def spread(values):
    if not values:
        return f"{'none':>23}"
    return f"{min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}"


def worst(values):
    return f"{min(values):7.1f}" if values else f"{'none':>7}"


def finite(*values):
    return all(math.isfinite(value) for value in values)


def margin_of(gaps):
    return math.ceil(max([0.0] + gaps) * 10) / 10 if gaps else None


def larger(first, second):
    return None if first is None and second is None else max(value for value in (first, second) if value is not None)


def shown(margin):
    return f"{'none':>6}" if margin is None else f"{margin:6.1f}"


# Tabulate the gaps of one side by class
def gap_table(groups, classes, columns):
    lines = [f"{'class':<24} {'pins':>5} {'checked':>7}" + "".join(f"   {title:^23}" for title, key in columns),
             f"{'':<24} {'':>5} {'':>7}" + f"   {'min  median     max':>23}" * len(columns)]
    margins = {}
    for name in classes:
        pairs = groups.get(name, [])
        checked = [(view, flat) for view, flat in pairs if finite(view["slack"], flat["slack"])]
        line = f"{name:<24} {len(pairs):5d} {len(checked):7d}"
        for title, key in columns:
            line += "   " + spread([view[key] - flat[key] for view, flat in pairs if finite(view[key], flat[key])])
        lines.append(line)
        margins[name] = margin_of([view["slack"] - flat["slack"] for view, flat in checked])
    return lines, margins


# Compare one corner and mode
def compare(view, flat, corner, mode):
    for section in ("clock", "output", "input", "endpoint"):
        same_keys(view, flat, section, corner, mode)
    lines = [f"Corner {corner}, mode {mode}", "",
             f"Hold WNS of the whole top: {view['hold_wns']} ps with the view, {flat['hold_wns']} ps flat", ""]

    # Clock pins
    early = [view["clock"][tile][0] - flat["clock"][tile][0] for tile in view["clock"]]
    late = [view["clock"][tile][1] - flat["clock"][tile][1] for tile in view["clock"]]
    lines += [f"Tile clock pin, view arrival minus the arrival at the tile's first clock loads, {len(early)} tiles "
              "(ps, min median max)", f"  early rising {spread(early)}", f"  late rising  {spread(late)}", ""]

    # Tile outputs at their top loads
    groups = defaultdict(list)
    for load, entry in view["output"].items():
        other = flat["output"][load]
        if (entry["tile"], entry["port"]) != (other["tile"], other["port"]):
            raise DumpError(f"{corner} {mode}: {load} is driven by {entry['tile']}/{entry['port']} in the view dump "
                            f"and by {other['tile']}/{other['port']} in the flat dump")
        groups[port_class(entry["port"], OUTPUT_CLASSES)].append((entry, other))
    table, load_margins = gap_table(groups, OUTPUT_CLASSES, [
        ("early arrival gap", "arrival"), ("slack gap, no CRPR", "slack"), ("slack_min gap, CRPR", "pin_slack")])
    lines += ["Tile outputs at their top loads, view minus flat (ps)"] + table + [""]
    ports = defaultdict(list)
    for name in OUTPUT_CLASSES:
        for entry, other in groups.get(name, []):
            if finite(entry["slack"], other["slack"]):
                ports[entry["port"].split("[")[0]].append(entry["slack"] - other["slack"])
    lines += ["Tile outputs by port, slack gap without CRPR over the instances and bits (ps)",
              f"{'port':<12} {'loads':>5} {'min':>7} {'max':>7}"]
    for port, gaps in sorted(ports.items(), key=lambda item: -max(item[1])):
        lines.append(f"{port:<12} {len(gaps):5d} {min(gaps):7.1f} {max(gaps):7.1f}")
    lines.append("")

    # Top endpoints by the class of the tile pin on their worst flat path
    endpoints = defaultdict(list)
    for endpoint, entry in flat["endpoint"].items():
        source = flat["output"].get(entry["load"])
        if source is None:
            raise DumpError(f"{corner} {mode}: the flat path to {endpoint} passes {entry['load']}, no tile output load")
        endpoints[port_class(source["port"], OUTPUT_CLASSES)].append((view["endpoint"][endpoint], entry))
    margins = {}
    lines += ["Top endpoints of paths from a tile, by the tile pin on the worst flat path: worst path slack with CRPR,",
              "view minus flat, and the margin that covers the class (ps)",
              f"{'class':<24} {'ends':>5}   {'slack gap':^23}   {'worst slack':^15} {'flat < 0':>8} {'margin':>6} "
              f"{'below margin':>12}",
              f"{'':<24} {'':>5}   {'min  median     max':>23}   {'view':>7} {'flat':>7}"]
    for name in OUTPUT_CLASSES:
        pairs = [(v, f) for v, f in endpoints.get(name, []) if finite(v["slack"], f["slack"])]
        gaps = [v["slack"] - f["slack"] for v, f in pairs]
        margin = margin_of(gaps)
        margins[("output", name)] = larger(margin, load_margins[name])
        lines.append(f"{name:<24} {len(pairs):5d}   {spread(gaps)}   {worst([v['slack'] for v, f in pairs])} "
                     f"{worst([f['slack'] for v, f in pairs])} {sum(f['slack'] < 0 for v, f in pairs):8d} "
                     f"{shown(margin)} {sum(margin is not None and v['slack'] < margin for v, f in pairs):12d}")
    lines.append("")

    # Tile inputs
    groups = defaultdict(list)
    for key, entry in view["input"].items():
        other = flat["input"][key]
        if entry["driver"] != other["driver"]:
            raise DumpError(f"{corner} {mode}: {key[0]}/{key[1]} is driven by {entry['driver']} in the view dump "
                            f"and by {other['driver']} in the flat dump")
        groups[port_class(entry["port"], INPUT_CLASSES)].append((entry, other))
    table, input_margins = gap_table(groups, INPUT_CLASSES, [
        ("slack gap, no CRPR", "slack"), ("slack_min gap, CRPR", "pin_slack"), ("driver gap, no CRPR", "driver_slack")])
    lines += ["Tile inputs at the tile pin (the view's check, or the first load inside the tile) and at the top",
              "driver, view minus flat (ps)"] + table + [""]
    lines += ["Tile inputs, worst slack without CRPR at the tile pin and the margin that covers the class (ps)",
              f"{'class':<24} {'view':>7} {'flat':>7} {'margin':>6}"]
    for name in INPUT_CLASSES:
        pairs = [(v, f) for v, f in groups.get(name, []) if finite(v["slack"], f["slack"])]
        margins[("input", name)] = input_margins[name]
        lines.append(f"{name:<24} {worst([v['slack'] for v, f in pairs])} {worst([f['slack'] for v, f in pairs])} "
                     f"{shown(input_margins[name])}")
    lines.append("")

    # Worst top endpoints of paths that leave a tile
    if corner == "FF":
        ranked = sorted(flat["endpoint"].items(), key=lambda item: (item[1]["slack"], item[0]))[:WORST_ENDPOINTS]
        lines.append(f"The {WORST_ENDPOINTS} top endpoints with the worst flat hold slack on paths from a tile, "
                     "with CRPR (ps)")
        lines.append(f"{'endpoint':<56} {'view':>7} {'flat':>7} {'gap':>6}   tile pin on the flat path")
        for endpoint, entry in ranked:
            view_slack = view["endpoint"][endpoint]["slack"]
            source = flat["output"][entry["load"]]
            lines.append(f"{endpoint:<56} {view_slack:7.1f} {entry['slack']:7.1f} {view_slack - entry['slack']:6.1f}"
                         f"   {source['tile']}/{source['port']}")
        lines.append("")
    return lines, margins


def commit_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", "constraints", "scripts/view_flat_gap.tcl",
                                  "scripts/view_flat_gap.py"], cwd=ROOT, capture_output=True, text=True,
                                 check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise DumpError(f"git gave no commit: {error}") from None
    changed = [line[3:] for line in changes if line.strip()]
    return commit + (f", with local changes in {', '.join(changed)}" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", default=os.path.join(ROOT, "build/view_flat_gap"))
    parser.add_argument("--out", default=os.path.join(ROOT, "runs/view_flat_gap.txt"))
    parser.add_argument("--modes", nargs="+", default=["func"], choices=["func", "shift"])
    parser.add_argument("--top-run", default=os.environ.get("GAP_TOP_RUN"),
                        help="run that made the top (GAP_TOP_RUN)")
    parser.add_argument("--lane-run", default=os.environ.get("GAP_LANE_RUN"),
                        help="run that made the tile (GAP_LANE_RUN)")
    arguments = parser.parse_args()
    if not arguments.top_run or not arguments.lane_run:
        say("FAIL name the runs that made the top and the tile (--top-run and --lane-run, or GAP_TOP_RUN and "
            "GAP_LANE_RUN)")
        return 1

    try:
        report = []
        inputs = set()
        all_margins = {}
        for mode in arguments.modes:
            for corner in CORNERS:
                dumps = {}
                for model in ("view", "flat"):
                    path = os.path.join(arguments.dumps, f"view_flat_gap_{corner.lower()}_{mode}_{model}.tsv")
                    say(f"reading {path}")
                    dumps[model] = read_dump(path)
                    expected = {"model": model, "corner": corner, "mode": mode}
                    found = {key: dumps[model][key] for key in expected}
                    if found != expected:
                        raise DumpError(f"{path} holds {found}, not {expected}")
                    inputs.update(line for line in dumps[model]["header"] if line.startswith("Inputs:"))
                if dumps["view"]["constraints"] != dumps["flat"]["constraints"]:
                    raise DumpError(f"{corner} {mode}: the view dump read {dumps['view']['constraints']}, the flat "
                                    f"dump {dumps['flat']['constraints']}")
                lines, margins = compare(dumps["view"], dumps["flat"], corner, mode)
                report.extend(lines)
                for key, margin in margins.items():
                    all_margins[(mode, corner) + key] = margin
                say(f"{corner} {mode}: {len(dumps['view']['output'])} output loads, "
                    f"{len(dumps['view']['input'])} inputs, {len(dumps['flat']['endpoint'])} endpoints compared")
        state = commit_state()
    except DumpError as error:
        say(f"FAIL {error}")
        return 1

    # Summarize the margins
    summary = ["Hold margin per class, for a repair on the view (ps)"]
    for mode in arguments.modes:
        for corner in CORNERS:
            for side, classes in (("output", OUTPUT_CLASSES), ("input", INPUT_CLASSES)):
                summary.append(f"  {corner} {mode} {side}s: " + ", ".join(
                    f"{name} {shown(all_margins[(mode, corner, side, name)]).strip()}" for name in classes))
    summary.append("")

    header = ["Generated by scripts/view_flat_gap.py from the dumps of scripts/view_flat_gap.tcl. Do not edit.",
              *textwrap.wrap(f"Top of run {arguments.top_run} with the tile of run {arguments.lane_run}, timed twice "
                             "with the same top SPEF: once with the tile as its Liberty view, once with the tile "
                             "netlist and its SPEF in every instance (flat).", 110),
              f"Commit {state}."]
    header += sorted(inputs)
    header += ["", textwrap.fill(NOTES, 110), ""]
    with open(arguments.out, "w") as file:
        file.write("\n".join(header + summary + report))
    for line in summary:
        if line:
            say(line.strip())
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
