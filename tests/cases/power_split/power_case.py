#!/usr/bin/env python3
# ============================================================================
# power_case.py : power split bad case from a sign-off folder
# ============================================================================
"""Builds a sign-off folder of links into a real one, with the one change
that a case names written into a copy of its file.

    power_case.py CASE SOURCE OUT

A case holds one line with its change:

    cut FILE LINE                  the last tab field of the line dropped
    set FILE LINE FIELD TEXT       a tab field of the line replaced
    lose FILE TEXT                 the lines that hold TEXT left out
    drop FILE KEY.KEY..            a JSON member left out
    remove FILE                    the file left out
"""

import json
import os
import shutil
import sys

FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v"]


def change_of(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) < 2 or lines[0][1] not in FILES:
        sys.exit(f"power_case: {path} does not hold one change of a sign-off file")
    return lines[0]


def changed(change, text):
    verb, arguments = change[0], change[2:]
    if verb == "drop":
        report = json.loads(text)
        *path, last = arguments[0].split(".")
        member = report
        for key in path:
            member = member[key]
        del member[last]
        return json.dumps(report, indent=1)
    lines = text.split("\n")
    if verb == "lose":
        kept = [line for line in lines if arguments[0] not in line]
        if len(kept) == len(lines):
            sys.exit(f"power_case: no line holds {arguments[0]}")
        return "\n".join(kept)
    fields = lines[int(arguments[0]) - 1].split("\t")
    if verb == "cut":
        fields = fields[:-1]
    elif verb == "set":
        fields[int(arguments[1])] = arguments[2]
    else:
        sys.exit(f"power_case: no change '{verb}'")
    lines[int(arguments[0]) - 1] = "\t".join(fields)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_case.py CASE SOURCE OUT")
    case, source, out = sys.argv[1:]
    change = change_of(case)
    shutil.rmtree(out, ignore_errors=True)
    for name in FILES:
        os.makedirs(os.path.dirname(os.path.join(out, name)), exist_ok=True)
        if name != change[1]:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(out, name))
        elif change[0] != "remove":
            with open(os.path.join(source, name)) as stream:
                text = changed(change, stream.read())
            with open(os.path.join(out, name), "w") as stream:
                stream.write(text)


if __name__ == "__main__":
    main()
