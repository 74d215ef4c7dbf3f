#!/usr/bin/env python3
# ============================================================================
# footprint_case.py : footprint bad case from the reference views
# ============================================================================
"""Writes a copy of the reference LEF or DEF with the one change that a case
names, as a text edit that reads nothing else of the file.

    footprint_case.py CASE REFERENCE OUT

A case holds one line with its change, in microns:

    move pin NAME DX DY           first rectangle of the pin's first port
    size WIDTH HEIGHT             the macro's SIZE
    via pin NAME VIA X Y          a via in the pin's first port
    move component NAME DX DY     the component's place
    move wire NET LAYER DX DY     the net's first special wire on LAYER
"""

import re
import sys
from decimal import Decimal

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)((?:\s+\S+)?)\s*\)")


def change_of(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(lines) != 1:
        sys.exit(f"footprint_case: {path} holds {len(lines)} changes, not one")
    return lines[0]


def lef_case(change, lines):
    if change[:2] == ["move", "pin"] or change[:2] == ["via", "pin"]:
        name = change[2]
        start = next((index for index, line in enumerate(lines)
                      if line.split() == ["PIN", name]), None)
        if start is None:
            sys.exit(f"footprint_case: no pin {name}")
        for index in range(start, len(lines)):
            words = lines[index].split()
            if words[:2] == ["END", name]:
                break
            if change[0] == "move" and words[:1] == ["RECT"]:
                dx, dy = Decimal(change[3]), Decimal(change[4])
                values = [Decimal(word) for word in words[1:5]]
                moved = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
                indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
                lines[index] = f"{indent}RECT  {' '.join(str(value) for value in moved)} ;\n"
                return lines
            if change[0] == "via" and words[:1] == ["PORT"]:
                lines.insert(index + 1, f"      VIA {change[4]} {change[5]} {change[3]} ;\n")
                return lines
        sys.exit(f"footprint_case: pin {name} has no place for the change")
    if change[0] == "size":
        for index, line in enumerate(lines):
            if line.split()[:1] == ["SIZE"]:
                lines[index] = f"  SIZE {change[1]} BY {change[2]} ;\n"
                return lines
        sys.exit("footprint_case: no SIZE")
    sys.exit(f"footprint_case: no LEF change '{' '.join(change)}'")


def shift(text, dx, dy):
    def moved(match):
        x, y = match.group(1), match.group(2)
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{match.group(3)} )"
    return POINT.sub(moved, text)


def def_case(change, source, out):
    units = None
    section = None
    net = None
    done = False
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] and words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if not done and units:
            dx = Decimal(change[-2]) * units
            dy = Decimal(change[-1]) * units
            if dx != int(dx) or dy != int(dy):
                sys.exit("footprint_case: the move is off the database grid")
            dx, dy = int(dx), int(dy)
            if change[:2] == ["move", "component"] and section == "COMPONENTS" and \
                    words[:1] == ["-"] and words[1].replace("\\", "") == change[2]:
                head, placed, tail = re.split(r"(\+ (?:PLACED|FIXED|COVER) )", line, maxsplit=1)
                line = head + placed + shift(tail, dx, dy)
                done = True
            elif change[:2] == ["move", "wire"] and section == "SPECIALNETS":
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                layer_at = 2 if words[:2] == ["+", "ROUTED"] else 1 if words[:1] == ["NEW"] else None
                if net == change[2] and layer_at and words[layer_at] == change[3]:
                    line = shift(line, dx, dy)
                    done = True
        out.write(line)
    if not done:
        sys.exit(f"footprint_case: no place for '{' '.join(change)}'")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: footprint_case.py CASE REFERENCE OUT")
    case, reference, out = sys.argv[1:]
    change = change_of(case)
    if case.endswith(".lef"):
        with open(reference) as source:
            lines = lef_case(change, source.readlines())
        with open(out, "w") as target:
            target.writelines(lines)
    elif case.endswith(".def"):
        with open(reference) as source, open(out, "w") as target:
            def_case(change, source, target)
    else:
        sys.exit(f"footprint_case: {case} is neither a LEF nor a DEF case")


if __name__ == "__main__":
    main()
