#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells and area per unit of a flat netlist
# ============================================================================
"""Count the cells of a flat netlist by the first level of their names.

    unit_counts.py NETLIST LIBERTY..

Synthesis keeps each unit's cells under the unit's instance name
(u_ingest/..., g_engine[0].u_engine/...), so the first part of a name
before the slash is the unit. Cells without one are counted as top.
Macros are counted apart, and every cell must be in a Liberty file.
"""

import re
import sys

CELL_AREA = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*$')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def areas(paths):
    found = {}
    for path in paths:
        cell = None
        with open(path) as stream:
            for line in stream:
                match = CELL_AREA.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in found:
                    found[cell] = float(match.group(1))
                    cell = None
    return found


def main(words):
    if len(words) < 2:
        sys.exit("usage: unit_counts.py NETLIST LIBERTY..")
    area_of = areas(words[1:])
    units = {}
    macros = {}
    with open(words[0]) as stream:
        text = stream.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip("\n"))
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in area_of:
            sys.exit(f"unit_counts.py: {master} ({name}) is in no Liberty file")
        unit = name.split("/")[0] if "/" in name else "(top)"
        if master.startswith("RM_"):
            macros[unit] = macros.get(unit, 0) + 1
            continue
        count, flops, area = units.get(unit, (0, 0, 0.0))
        is_flop = bool(re.match(r"sg13g2_s?df", master))
        units[unit] = (count + 1, flops + is_flop, area + area_of[master])
    if not units:
        sys.exit("unit_counts.py: no cells found")

    print(f"{'unit':<24}{'cells':>9}{'flops':>9}{'area_um2':>13}{'macros':>8}")
    total = [0, 0, 0.0, 0]
    for unit in sorted(units):
        count, flops, area = units[unit]
        print(f"{unit:<24}{count:>9}{flops:>9}{area:>13.0f}{macros.get(unit, 0):>8}")
        total = [total[0] + count, total[1] + flops, total[2] + area, total[3] + macros.get(unit, 0)]
    print(f"{'total':<24}{total[0]:>9}{total[1]:>9}{total[2]:>13.0f}{total[3]:>8}")


if __name__ == "__main__":
    main(sys.argv[1:])
