#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================
"""Print the design description of a patched copy of the RTL and bench.

Paths in the description count from the project's root, so the RTL, bench
and model paths of the patched description are moved into the copy. The
specification and flow entries stay with the project. A derivative names
its own top cell with --top, a file that its patches renamed with --rename,
and its bench's run arguments with --plusargs (a file of one run a line).
A speed grade gives its clock periods with --periods, the constraints' file
of periods, whose 'set main_period' and 'set ring_period' lines set the
periods of clk_main and clk_ring; every other clock must be absent. A level
with its own flow settings and constraints names them with --flow-config
and --flow-sdc.

    eco_design.py PATCHED_DESIGN.json COPY_FOLDER [--top NAME]
                  [--rename OLD=NEW ...] [--plusargs FILE] [--periods FILE]
                  [--flow-config FILE] [--flow-sdc FILE]
"""

import argparse
import json
import os
import re
import sys

PERIOD_PORTS = {"main_period": "clk_main", "ring_period": "clk_ring"}


def moved(paths, folder):
    return [os.path.join(folder, path) for path in paths]


def periods(path):
    """{port: period in ns} from the 'set NAME VALUE' lines of a periods file."""
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"\s*set\s+(\w+)\s+(\S+)\s*", line)
            if match and match[1] in PERIOD_PORTS:
                try:
                    found[PERIOD_PORTS[match[1]]] = float(match[2])
                except ValueError:
                    sys.exit(f"eco_design: {path}: {match[1]} is not a number: {match[2]}")
    missing = sorted(set(PERIOD_PORTS.values()) - set(found))
    if missing:
        sys.exit(f"eco_design: {path} gives no period for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("design")
    parser.add_argument("folder")
    parser.add_argument("--top")
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--plusargs")
    parser.add_argument("--periods")
    parser.add_argument("--flow-config")
    parser.add_argument("--flow-sdc")
    args = parser.parse_args()
    with open(args.design) as stream:
        design = json.load(stream)
    for rename in args.rename:
        old, sep, new = rename.partition("=")
        if not sep or old not in design["files"]:
            sys.exit(f"eco_design: cannot rename {rename}: no such file in the description")
        design["files"] = [new if path == old else path for path in design["files"]]
    if args.top:
        design["top"] = args.top
    if args.plusargs:
        with open(args.plusargs) as stream:
            runs = [line.strip() for line in stream
                    if line.strip() and not line.lstrip().startswith("#")]
        if not runs:
            sys.exit(f"eco_design: no runs in {args.plusargs}")
        design["bench"]["plusargs"] = runs
    if args.periods:
        wanted = periods(args.periods)
        clocks = {clock["port"]: clock for clock in design["clocks"]}
        if set(clocks) != set(wanted):
            sys.exit(f"eco_design: the description's clocks {sorted(clocks)} are not {sorted(wanted)}")
        for port, period in wanted.items():
            clocks[port]["period_ns"] = period
            clocks[port]["target_ns"] = period
    for key, path in (("config", args.flow_config), ("sdc", args.flow_sdc)):
        if path:
            if not os.path.isfile(path):
                sys.exit(f"eco_design: {path} is missing")
            design["flow"][key] = [path] if key == "sdc" else path
    design["files"] = moved(design["files"], args.folder)
    design["inc"] = moved(design.get("inc", []), args.folder)
    bench = design["bench"]
    bench["files"] = moved(bench["files"], args.folder)
    bench["inc"] = moved(bench.get("inc", []), args.folder)
    design["model"] = os.path.join(args.folder, design["model"])
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing from the copy")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
