#!/usr/bin/env python3
# ============================================================================
# crossing_join.py : crossing report from each corner's timing
# ============================================================================
"""Join the results that scripts/crossing_report.tcl writes for each corner
into one crossing report, and judge it.

    crossing_join.py --out REPORT [--beside OTHER_REPORT] CORNER.json..

With --beside, the slacks of a committed crossing report of another release
are listed beside this one's. Exits 1 if an item fails, and 2 if a corner's
results are missing, cannot be read or disagree with the others, or if the
other report lacks a pair or a corner.
"""

import argparse
import json
import sys
import textwrap

SHARED_KEYS = ("layout", "parasitics", "constraints")


class Unreadable(Exception):
    pass


def read_corner(path):
    try:
        with open(path) as stream:
            results = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"no timing results in {path}: {error}")
    for key in ("corner", "pairs", "exceptions") + SHARED_KEYS:
        if key not in results:
            raise Unreadable(f"{path} has no '{key}'")
    return results


def agree(corners):
    first = corners[0]
    for other in corners[1:]:
        for key in SHARED_KEYS + ("exceptions",):
            if other[key] != first[key]:
                raise Unreadable(f"the {first['corner']} and {other['corner']} corners differ in {key}")
        if [(pair["launch"], pair["capture"], pair["exceptions"]) for pair in other["pairs"]] != \
           [(pair["launch"], pair["capture"], pair["exceptions"]) for pair in first["pairs"]]:
            raise Unreadable(f"the {first['corner']} and {other['corner']} corners differ in their pairs")


def slack_text(slack):
    return "-" if slack is None else f"{slack:.3f}"


def read_beside(path):
    """The slack table of a crossing report: (launch, capture, check, corner) to slack."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"no crossing report in {path}: {error}")
    heads = [index for index, line in enumerate(lines) if line.split()[:3] == ["launch", "capture", "ends"]]
    if not heads:
        raise Unreadable(f"{path} has no slack table")
    words = lines[heads[0]].split()
    if "exceptions" not in words:
        raise Unreadable(f"{path}: cannot read the table head '{lines[heads[0]]}'")
    titles = words[3:words.index("exceptions")]
    if len(titles) % 2:
        raise Unreadable(f"{path}: cannot read the table head '{lines[heads[0]]}'")
    columns = list(zip(titles[0::2], titles[1::2]))
    slacks = {}
    for line in lines[heads[0] + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 3 + len(columns):
            raise Unreadable(f"{path}: cannot read the table line '{line}'")
        launch, capture = fields[:2]
        for (check, corner), text in zip(columns, fields[3:3 + len(columns)]):
            try:
                slacks[launch, capture, check, corner] = None if text == "-" else float(text)
            except ValueError:
                raise Unreadable(f"{path}: cannot read the slack '{text}' in '{line}'")
    return slacks


def beside_lines(corners, path, other):
    lines = ["", f"Worst slack in ns beside that of {path},",
             "each pair of clocks at each corner:", "",
             f"{'launch':<9} {'capture':<9} {'corner':<6} "
             + " ".join(f"{title:>10}" for title in ("setup", "beside", "hold", "beside"))]
    for index, pair in enumerate(corners[0]["pairs"]):
        launch, capture = pair["launch"], pair["capture"]
        for results in corners:
            corner = results["corner"]
            values = []
            for check in ("setup", "hold"):
                key = (launch, capture, check, corner)
                if key not in other:
                    raise Unreadable(f"{path} has no {check} slack of {launch} to {capture} at the {corner} corner")
                values += [results["pairs"][index][check], other[key]]
            lines.append(f"{launch:<9} {capture:<9} {corner:<6} "
                         + " ".join(f"{slack_text(value):>10}" for value in values))
    return lines


def report(corners, beside=None):
    names = [results["corner"] for results in corners]
    first = corners[0]
    lines = [f"Crossing report, corners {' and '.join(names)}",
             f"  layout      {first['layout']}",
             f"  parasitics  {first['parasitics']}",
             f"  constraints {first['constraints']}",
             "",
             "Worst slack in ns of each pair of clocks, setup and hold at each corner,",
             "each corner timed in a session of its own:",
             ""]

    columns = [f"{check} {name}" for name in names for check in ("setup", "hold")]
    lines.append(f"{'launch':<9} {'capture':<9} {'ends':>6} "
                 + " ".join(f"{column:>10}" for column in columns) + "  exceptions")

    numbers = {}
    items = []
    for index, pair in enumerate(first["pairs"]):
        launch, capture = pair["launch"], pair["capture"]
        slacks = []
        for results in corners:
            timed = results["pairs"][index]
            for check in ("setup", "hold"):
                slack = timed[check]
                slacks.append(slack_text(slack))
                if slack is not None:
                    items.append((f"{check} {launch} to {capture} {results['corner']}",
                                  slack >= 0, f"{slack:.3f} ns"))
        for place in pair["exceptions"]:
            numbers.setdefault(place, len(numbers) + 1)
        applying = ", ".join(str(numbers[place]) for place in pair["exceptions"]) or "none"
        lines.append(f"{launch:<9} {capture:<9} {pair['ends']:>6d} "
                     + " ".join(f"{slack:>10}" for slack in slacks) + f"  {applying}")

    if beside:
        lines += beside_lines(corners, *beside)
    lines += ["", "A dash marks a pair of clocks without a path between them.", ""]

    if numbers:
        lines.append("The exceptions that apply to these pairs, each with its written reason:")
    else:
        lines.append("No exception applies to these pairs.")
    for place, number in numbers.items():
        exception = first["exceptions"][place]
        reason = exception["reason"]
        lines += ["", f"{number:2d}  {place}", f"    {exception['command']}"]
        if reason:
            lines += [f"    {line}" for line in
                      textwrap.wrap(reason, 72, break_long_words=False, break_on_hyphens=False)]
        else:
            lines.append("    (no reason written)")
        items.append((f"reason {place}", bool(reason), "written" if reason else "none above the command"))

    lines.append("")
    for name, ok, detail in items:
        lines.append(f"{'PASS' if ok else 'FAIL':<4}  {name:<34} {detail}")
    failed = sum(1 for item in items if not item[1])
    lines += ["", f"{len(items) - failed} passed, {failed} failed"]
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--beside", metavar="REPORT", help="crossing report of another release")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    try:
        corners = [read_corner(path) for path in args.corners]
        agree(corners)
        beside = (args.beside, read_beside(args.beside)) if args.beside else None
        lines, failed = report(corners, beside)
    except Unreadable as error:
        print(f"crossing_join: {error}", file=sys.stderr)
        return 2

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
