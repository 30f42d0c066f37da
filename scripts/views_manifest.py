#!/usr/bin/env python3
"""Hand-off view manifest."""

import argparse
import fnmatch
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

# Corners that sign-off times at when a configuration lists none ('signoff help block', Corners)
KIT_CORNERS = {"asap7": ["SS", "TT", "FF"]}


def read_configuration(path, seen=None):
    """Read a sign-off configuration with the files that it includes."""
    seen = seen or set()
    path = Path(path)
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    tables = [data]
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += read_configuration(name, seen)
    return tables


def signoff_corners(path):
    """List the corners at which sign-off extracts and times a level."""
    tables = read_configuration(path)
    corners = []
    for table in tables:
        corners += [corner["name"] for corner in table.get("corner", [])]
        for mode in table.get("mode", []):
            corners += mode.get("corners", [])
    if not corners:
        kits = {table["kit"] for table in tables if "kit" in table}
        if len(kits) != 1 or next(iter(kits)) not in KIT_CORNERS:
            sys.exit(f"views_manifest: {path} names no corners and no kit with known corners ({sorted(kits)})")
        corners = KIT_CORNERS[kits.pop()]
    return list(dict.fromkeys(corners))


def check_signed(arguments):
    """Check that the database, layout and constraints are the files that sign-off read."""
    tables = read_configuration(arguments.configuration)
    keys = [table["files"][kind] for table in tables for kind in ("odb", "gds") if kind in table.get("files", {})]
    keys += [sdc for table in tables for mode in table.get("mode", []) for sdc in mode.get("sdc", [])]
    with open(arguments.report) as handle:
        recorded = json.load(handle)["inputs"]
    failures = 0
    for key in keys:
        path = Path(key)
        if key.startswith(f"build/{arguments.level}/"):
            path = Path(arguments.build) / key[len(f"build/{arguments.level}/"):]
        elif key.startswith("constraints/"):
            path = Path(arguments.constraints) / path.name
        if key not in recorded:
            print(f"views_manifest: FAIL, {arguments.report} records no {key}")
            failures += 1
        elif not path.is_file():
            print(f"views_manifest: FAIL, no {path}")
            failures += 1
        elif sha256(path) != recorded[key]:
            print(f"views_manifest: FAIL, {path} is not the {key} that sign-off read")
            failures += 1
        else:
            print(f"views_manifest: {path} is the {key} that sign-off read")
    if failures or not keys:
        sys.exit(1)


def git_state():
    """Give the checkout's commit and whether its tree differs from it."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if not line.startswith("??")]
    untracked = [line[3:] for line in status.splitlines() if line.startswith("??")]
    if not changed and not untracked:
        return commit, "clean"
    parts = [f"{len(names)} {kind} ({some(names)})" for kind, names in (("changed", changed), ("untracked", untracked))
             if names]
    return commit, "dirty: " + ", ".join(parts)


def some(names):
    """Give at most five names as text."""
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_note(path):
    """Name the cells of a GDS that hold no shapes, with their placements."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        return f"{len(tops)} top cells"
    top = tops[0]
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.bbox().empty():
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            empty.append(f"{cell.name} ({placed} placed)")
    note = f"top cell {top.name}, {layout.cells()} cells"
    if empty:
        note += ", without layout: " + ", ".join(empty)
    return note


def write_manifest(arguments):
    folder = Path(arguments.folder)
    sources = dict(item.split("=", 1) for item in arguments.source)
    commit, state = git_state()
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST.tsv")
    unknown = [path.name for path in files if not any(fnmatch.fnmatch(path.name, key) for key in sources)]
    if unknown:
        sys.exit(f"views_manifest: no source given for {', '.join(unknown)}")
    rows = []
    for path in files:
        source = next(sources[key] for key in sources if fnmatch.fnmatch(path.name, key))
        note = layout_note(path) if path.suffix == ".gds" else ""
        rows.append([path.name, arguments.run, commit, sha256(path), source, note])
        print(f"views_manifest: {folder / path.name} {rows[-1][3][:16]} {note}")
    with open(folder / "MANIFEST.tsv", "w") as handle:
        handle.write(f"# {arguments.level} hand-off views, generated by scripts/views_manifest.py for make views\n")
        handle.write(f"# run: the flow run of the databases; commit: the checkout that made the views, {state}\n")
        handle.write("file\trun\tcommit\tsha256\tsource\tnote\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"views_manifest: wrote {folder / 'MANIFEST.tsv'}, {len(rows)} files, commit {commit[:12]}, "
          f"{state.split(':')[0]} tree")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    corners = commands.add_parser("corners", help="print the corners of a sign-off configuration")
    corners.add_argument("configuration")
    manifest = commands.add_parser("write", help="write MANIFEST.tsv of a views folder")
    manifest.add_argument("folder")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--run", default="unrecorded")
    manifest.add_argument("--source", action="append", default=[], metavar="PATTERN=SOURCE",
                          help="what the files that match PATTERN come from")
    signed = commands.add_parser("signed", help="check the inputs against a sign-off report")
    signed.add_argument("configuration")
    signed.add_argument("report")
    signed.add_argument("--level", required=True)
    signed.add_argument("--build", required=True, help="folder that stands for build/LEVEL")
    signed.add_argument("--constraints", default="constraints", help="folder of the SDC files")
    arguments = parser.parse_args()
    if arguments.command == "corners":
        print(" ".join(signoff_corners(arguments.configuration)))
    elif arguments.command == "signed":
        check_signed(arguments)
    else:
        write_manifest(arguments)


if __name__ == "__main__":
    main()
