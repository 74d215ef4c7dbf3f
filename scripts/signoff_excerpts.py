#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py : short excerpts of the sign-off reports
# ============================================================================
"""Short excerpts of the sign-off run and the own checks, one file each.

Exits 1 if a report is missing or lacks the section that its excerpt takes.
"""

import argparse
import json
import os
import re
import sys


class Missing(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def between(lines, start, stop, path):
    """Lines from the first that matches start up to the first after it that matches stop."""
    for index, line in enumerate(lines):
        if re.search(start, line):
            for end in range(index + 1, len(lines)):
                if re.search(stop, lines[end]):
                    return lines[index:end]
            return lines[index:]
    raise Missing(f"{path}: no line matching '{start}'")


def matching(lines, pattern, path):
    found = [line for line in lines if re.search(pattern, line)]
    if not found:
        raise Missing(f"{path}: no line matching '{pattern}'")
    return found


# ----------------------------------------------------------------------------
# Excerpts
# ----------------------------------------------------------------------------

def signoff_excerpt(report_path, log_path):
    lines = read_lines(log_path)
    verdicts = matching(lines, r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)", log_path)
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {report_path}: {error}")
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            raise Missing(f"{report_path}: no '{key}'")
    text = [verdicts[-1], "", f"{'check':<14} {'status':<8} items that did not pass"]
    for name, check in sorted(report["checks"].items()):
        open_items = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        text.append(f"{name:<14} {check.get('status', '?'):<8} {', '.join(open_items[:6])}")
    text.append("")
    for name in ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
                 "utilisation_pct", "placed_cells", "router_violations"):
        if name in report["figures"]:
            text.append(f"{name:<20} {report['figures'][name]}")
    return text


def scan_excerpt(folder):
    chains = read_lines(os.path.join(folder, "scan", "chains.txt"))
    simulation = os.path.join(folder, "scan", "sim.txt")
    lines = read_lines(simulation)
    return ([line for line in chains if line]
            + [""] + between(lines, r"^chain\s+length", r"^SCAN (PASS|FAIL)", simulation)
            + matching(lines, r"SCAN (PASS|FAIL)", simulation))


def reset_excerpt(folder):
    netlist = read_lines(os.path.join(folder, "reset", "netlist.txt"))
    simulation = os.path.join(folder, "reset", "sim.txt")
    lines = read_lines(simulation)
    return ([netlist[0], ""] + between(lines, r"^\s+output\s+checked", r"RESET STATE (PASS|FAIL)",
                                       simulation)
            + matching(lines, r"RESET STATE (PASS|FAIL)", simulation))


def clock_excerpt(folder):
    text = []
    for corner in ("slow", "fast"):
        path = os.path.join(folder, "clock", f"{corner}.txt")
        lines = read_lines(path)
        text += between(lines, r"^Clock report", r"^$", path)
        text += between(lines, r"^clock\s+sinks", r"^$", path)
        text += matching(lines, r"^(PASS|FAIL|note) ", path) + matching(lines, r"passed, ", path) + [""]
    return text


def crossing_excerpt(folder):
    path = os.path.join(folder, "crossing", "crossing_report.txt")
    lines = read_lines(path)
    failures = [line for line in lines if line.startswith("FAIL ")]
    return (between(lines, r"^launch\s+capture", r"^$", path) + [""]
            + between(lines, r"^(The exceptions|No exception)", r"^(PASS|FAIL) ", path)
            + failures + matching(lines, r"passed, ", path))


def floorplan_excerpt(folder):
    path = os.path.join(folder, "floorplan_routed.txt")
    return matching(read_lines(path), r"^(PASS|FAIL|ERROR)  |passed, ", path)


def handoff_excerpt(folder):
    path = os.path.join(folder, "handoff_check.txt")
    return matching(read_lines(path), r"^(PASS|FAIL)  |passed, ", path)


def checks_excerpt(folder, checks):
    """Each target's exit status and its last line of its own."""
    text = [f"{'target':<24} {'exit':>4}  last line"]
    for check in checks:
        path = os.path.join(folder, f"{check}.txt")
        lines = [line for line in read_lines(path) if line.strip()]
        if not lines or not re.fullmatch(r"exit \d+", lines[-1]):
            raise Missing(f"{path}: no exit status")
        own = [line for line in lines[:-1] if not line.startswith("make")]
        text.append(f"{check:<24} {lines[-1].split()[1]:>4}  {own[-1] if own else '(no output)'}")
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--signoff-log", required=True)
    parser.add_argument("--own", required=True, help="folder of the own checks")
    parser.add_argument("--checks", nargs="+", required=True, help="make targets that were run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    excerpts = {
        "signoff.txt": lambda: signoff_excerpt(args.signoff, args.signoff_log),
        "scan_shift.txt": lambda: scan_excerpt(args.own),
        "reset_state.txt": lambda: reset_excerpt(args.own),
        "clock_report.txt": lambda: clock_excerpt(args.own),
        "crossing_report.txt": lambda: crossing_excerpt(args.own),
        "floorplan_routed.txt": lambda: floorplan_excerpt(args.own),
        "handoff_check.txt": lambda: handoff_excerpt(args.own),
        "targets.txt": lambda: checks_excerpt(args.own, args.checks),
    }
    os.makedirs(args.out, exist_ok=True)
    missing = 0
    for name, make in excerpts.items():
        try:
            text = make()
        except Missing as error:
            text = [f"MISSING  {error}"]
            missing += 1
            print(f"MISSING  {name}: {error}")
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write("\n".join(text).rstrip("\n") + "\n")
    print(f"{len(excerpts) - missing} excerpts written to {args.out}, {missing} missing")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
