#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cell clusters, their reach and their use
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

ROLES = {
    "flop_0":    "sg13g2_sdfrbp_1",
    "flop_1":    "sg13g2_sdfrbp_1",
    "inv_0":     "sg13g2_inv_1",
    "inv_1":     "sg13g2_inv_1",
    "nand2_0":   "sg13g2_nand2_1",
    "nand2_1":   "sg13g2_nand2_1",
    "nor2_0":    "sg13g2_nor2_1",
    "nor2_1":    "sg13g2_nor2_1",
    "and2":      "sg13g2_and2_1",
    "or2":       "sg13g2_or2_1",
    "mux2":      "sg13g2_mux2_1",
    "xor2":      "sg13g2_xor2_1",
    "a21oi":     "sg13g2_a21oi_1",
    "o21ai":     "sg13g2_o21ai_1",
    "buf":       "sg13g2_buf_4",
    "tie_high":  "sg13g2_tiehi",
    "tie_low_0": "sg13g2_tielo",
    "tie_low_1": "sg13g2_tielo",
    "tie_low_2": "sg13g2_tielo",
    "tie_low_3": "sg13g2_tielo",
}
EDGE_CLUSTERS = ("north", "south")
SPARE_NAME    = re.compile(r"spare_([a-z0-9]+)_(\w+)")

# Flop inputs that sit on a tie until an ECO takes the flop. The chains own
# SCD, SCE and the stitched Q, so these never mark a use.
FLOP_TIES  = {"D": "low", "RESET_B": "high"}
FLOP_SCAN  = ("SCD", "SCE")
FLOP_CLOCK = "CLK"
FLOP_SCAN_OUT = "Q"

# Clock trees and hold repair put these between a pin and its source.
REPEATERS     = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS     = ("sg13g2_inv_",)

# A test clock select passes a clock tree on from its functional input.
CLOCK_SELECTS = {"sg13g2_mux2_": "A0"}
SCAN_LATCHES  = "scan_lockup_*"
SCAN_PORTS    = "scan_out*"

# Cells with no logic, left out of the reach.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}

# ----------------------------------------------------------------------------
# Detour estimate
# ----------------------------------------------------------------------------

# The ECO taps a net at a design cell, runs out to the nearest cluster,
# through one spare gate and back to the cell. The driver is the design's
# usual buffer, and its load before the change is the one input it loses.
DETOUR_GATE   = "sg13g2_nand2_1"
DETOUR_DRIVER = "sg13g2_buf_1"
DRIVER_SLEW   = 0.10

# Wire slew by the 20 to 80 % thresholds of the kit's tables.
SLEW_FACTOR = math.log(4)

LOGIC_ROLES = [role for role in ROLES if not role.startswith(("flop_", "tie_"))]
FLOP_ROLES  = [role for role in ROLES if role.startswith("flop_")]
TIE_ROLES   = [role for role in ROLES if role.startswith("tie_")]


class Unreadable(Exception):
    def __init__(self, check, text):
        super().__init__(text)
        self.check = check


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable("inputs", f"cannot read {path}: {error.strerror}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable("inputs", f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable("parse", f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise Unreadable("parse", f"{path}: pin {pin} of {name} has no DIRECTION")
                pins[pin] = direction.group(1)
            masters[name] = {"class": kind.group(1), "subclass": kind.group(2),
                             "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
        if not masters:
            raise Unreadable("sections", f"{path}: no MACRO")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS")
ORIENTS      = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
CONNECTION   = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD     = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*")
PLACE        = re.compile(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*")


def read_component(text, scale, where):
    match = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+]*)*);", text)
    if not match:
        raise Unreadable("parse", f"{where}: cannot read: {text[:100]}")
    place = None
    for field in match.group(3).split("+")[1:]:
        keyword = field.split()[0] if field.split() else ""
        if keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            found = PLACE.fullmatch(field.strip() + " ")
            if not found or found.group(4) not in ORIENTS:
                raise Unreadable("parse", f"{where}: cannot read the place: {text[:100]}")
            place = (int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4))
        elif not re.fullmatch(r"[A-Z]+", keyword):
            raise Unreadable("parse", f"{where}: cannot read: {text[:100]}")
    if place is None:
        raise Unreadable("parse", f"{where}: {plain(match.group(1))} has no place")
    return plain(match.group(1)), match.group(2), place


def read_def(path):
    layout = {"path": path, "design": None, "scale": None, "components": {}, "ports": {}, "nets": {}}
    found = set()
    section = None
    declared = count = 0
    statement = []
    start = 0
    head_done = False
    net = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] in DEF_SECTIONS:
                    match = re.fullmatch(rf"{words[0]}\s+(\d+)\s*;", text)
                    if not match:
                        raise Unreadable("parse", f"{path}:{number}: cannot read: {text[:100]}")
                    section, declared, count = words[0], int(match.group(1)), 0
                elif words[0] == "DESIGN":
                    layout["design"] = words[1] if len(words) == 3 else None
                elif words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if not match:
                        raise Unreadable("parse", f"{path}:{number}: cannot read: {text[:100]}")
                    layout["scale"] = float(match.group(1))
                continue

            if not statement:
                if text == f"END {section}":
                    if count != declared:
                        raise Unreadable("parse", f"{path}:{number}: {section} declares {declared} "
                                                  f"entries and holds {count}")
                    found.add(section)
                    section = None
                    continue
                if not text.startswith("- "):
                    raise Unreadable("parse", f"{path}:{number}: cannot read: {text[:100]}")
                start = number
                head_done = False
                count += 1

            # Nets: the connections up to the first property, then the
            # wiring, which is skipped to the statement's end.
            if section == "NETS":
                if not head_done:
                    statement.append(text)
                    joined = " ".join(statement)
                    cut = joined.find("+")
                    end = joined.find(";")
                    if cut >= 0 or end >= 0:
                        limit = min(index for index in (cut, end) if index >= 0)
                        match = NET_HEAD.fullmatch(joined[:limit])
                        if not match:
                            raise Unreadable("parse", f"{path}:{start}: cannot read: {joined[:100]}")
                        net = plain(match.group(1))
                        layout["nets"][net] = [(plain(inst), pin) for inst, pin in
                                               CONNECTION.findall(match.group(2))]
                        head_done = True
                if text.endswith(";"):
                    if not head_done:
                        raise Unreadable("parse", f"{path}:{start}: cannot read: {text[:100]}")
                    statement = []
                elif not statement:
                    statement = ["wiring"]
                continue

            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            where = f"{path}:{start}"
            if layout["scale"] is None:
                raise Unreadable("parse", f"{where}: {section} before UNITS")
            if section == "COMPONENTS":
                name, master, place = read_component(joined, layout["scale"], where)
                layout["components"][name] = (master, place)
            else:
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", joined)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", joined)
                if not match or not direction:
                    raise Unreadable("parse", f"{where}: cannot read: {joined[:100]}")
                layout["ports"][plain(match.group(1))] = direction.group(1)
    if section is not None:
        raise Unreadable("sections", f"{path}: the {section} section has no END")
    missing = [name for name in DEF_SECTIONS if name not in found]
    if missing or layout["design"] is None or layout["scale"] is None:
        raise Unreadable("sections", f"{path}: no {', '.join(missing or ['DESIGN or UNITS'])} section")
    return layout


# ----------------------------------------------------------------------------
# Cluster table and clock tables
# ----------------------------------------------------------------------------

def read_clusters(path):
    lines = read_text(path).split("\n")
    if not lines or lines[0].split() != ["#", "cluster", "x_um", "y_um", "clock"]:
        raise Unreadable("sections", f"{path}: no cluster table header")
    clusters = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = re.fullmatch(r"([a-z0-9]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)", line.strip())
        if not match or match.group(1) in clusters:
            raise Unreadable("parse", f"{path}:{number}: cannot read: {line.strip()[:100]}")
        clusters[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if not clusters:
        raise Unreadable("sections", f"{path}: no cluster")
    return clusters


def read_clock_table(path):
    lines = read_text(path).split("\n")
    first = lines[0].split() if lines else []
    if len(first) != 2 or first[0] != "spare_clocks":
        raise Unreadable("sections", f"{path}: no spare_clocks header")
    table = {"corner": first[1], "clocks": {}, "spares": {}, "registers": {}}
    header = {}
    found = set()
    section = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        where = f"{path}:{number}"
        if section is None:
            words = line.split(None, 1)
            if words[0] in ("layout", "parasitics", "constraints") and len(words) == 2:
                header[words[0]] = words[1].strip()
            elif line.strip() in ("clocks", "spares", "registers") and line.strip() not in found:
                section = line.strip()
                found.add(section)
            else:
                raise Unreadable("parse", f"{where}: cannot read: {line.strip()[:100]}")
            continue
        if line.strip() == f"end {section}":
            section = None
            continue
        fields = line.split("\t")
        try:
            if section == "clocks" and len(fields) == 3 and fields[1] in ("port", "pin"):
                table["clocks"].setdefault(fields[0], []).append((fields[1], fields[2]))
            elif section == "spares" and len(fields) == 3:
                time = None if fields[2] == "-" else float(fields[2])
                table["spares"][fields[0]] = (None if fields[1] == "-" else fields[1], time)
            elif section == "registers" and len(fields) == 6:
                table["registers"][fields[0]] = (int(fields[1]), float(fields[2]), fields[3],
                                                 float(fields[4]), fields[5])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable("parse", f"{where}: cannot read: {line.strip()[:100]}")
    if section is not None:
        raise Unreadable("sections", f"{path}: the {section} section has no end")
    missing = [name for name in ("clocks", "spares", "registers") if name not in found]
    missing += [name for name in ("layout", "parasitics", "constraints") if name not in header]
    if missing:
        raise Unreadable("sections", f"{path}: no {', '.join(missing)}")
    table.update(header)
    return table


def read_wire_rc(path):
    match = re.search(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                      read_text(path), re.M)
    if not match:
        raise Unreadable("sections", f"{path}: no signal wire estimate (set_wire_rc -signal)")
    try:
        return float(match.group(1)), float(match.group(2))
    except ValueError:
        raise Unreadable("parse", f"{path}: cannot read: {match.group(0)}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text, where):
    """A group tree: (kind, arguments, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", "", text, flags=re.S))
              if token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("parse", f"{where}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unreadable("parse", f"{where}: cannot read the end of the cell")
        if tokens[index + 1] == ":":
            value = tokens[index + 2]
            stack[-1][2][token] = value.strip('"')
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
            continue
        if tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2][token] = arguments
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        raise Unreadable("parse", f"{where}: cannot read near '{token}'")
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise Unreadable("parse", f"{where}: not a list of numbers: {text[:60]}")


def read_liberty(path, cells):
    text = read_text(path)
    units = (re.search(r'time_unit\s*:\s*"1ns"', text), re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text))
    if not all(units):
        raise Unreadable("parse", f"{path}: the time unit is not 1ns or the load unit not 1pF")
    fanout = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
    library = {"path": path, "max_fanout": float(fanout.group(1)) if fanout else None, "cells": {}}
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[name] = {key: numbers(value, f"{path}: template {name}")
                           for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
    for cell in cells:
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
        if not start:
            raise Unreadable("sections", f"{path}: no cell {cell}")
        depth, index = 1, start.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        where = f"{path}: cell {cell}"
        group = liberty_groups(text[start.end():index - 1], where)
        pins, arcs, pin_fanout = {}, {}, {}
        for kind, arguments, attributes, children in group[3]:
            if kind != "pin":
                continue
            pin = arguments[0]
            if "capacitance" in attributes:
                pins[pin] = float(attributes["capacitance"])
            if "max_fanout" in attributes:
                pin_fanout[pin] = float(attributes["max_fanout"])
            for timing in children:
                if timing[0] != "timing":
                    continue
                tables = {}
                for table_kind, table_arguments, table_attributes, _ in timing[3]:
                    template = templates.get(table_arguments[0] if table_arguments else "", {})
                    axis_1 = numbers(table_attributes["index_1"][0], where) if "index_1" in table_attributes \
                        else template.get("index_1")
                    axis_2 = numbers(table_attributes["index_2"][0], where) if "index_2" in table_attributes \
                        else template.get("index_2")
                    rows = [numbers(row, where) for row in table_attributes.get("values", [])]
                    if table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        if not axis_1 or not axis_2 or len(rows) != len(axis_1) or \
                                any(len(row) != len(axis_2) for row in rows):
                            raise Unreadable("parse", f"{where}: table {table_kind} of {pin} has no "
                                                      f"two-axis values")
                        tables[table_kind] = (axis_1, axis_2, rows)
                arcs[(timing[2].get("related_pin"), pin)] = tables
        library["cells"][cell] = {"pins": pins, "arcs": arcs, "max_fanout": pin_fanout}
    return library


def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index


def lookup(table, slew, load):
    """Bilinear in the table, straight on beyond its edges, as timers do."""
    axis_1, axis_2, rows = table
    i = bracket(axis_1, slew)
    j = bracket(axis_2, load)
    u = (slew - axis_1[i]) / (axis_1[i + 1] - axis_1[i])
    v = (load - axis_2[j]) / (axis_2[j + 1] - axis_2[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def arc_tables(library, cell, output):
    arcs = {pin: tables for (pin, out), tables in library["cells"][cell]["arcs"].items() if out == output}
    complete = {pin: tables for pin, tables in arcs.items()
                if all(kind in tables for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"))}
    if not complete:
        raise Unreadable("sections", f"{library['path']}: cell {cell} has no delay tables to {output}")
    return complete


# ----------------------------------------------------------------------------
# Layout model
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.masters = masters
        missing = sorted({master for master, _ in self.components.values()} - set(masters))
        if missing:
            raise Unreadable("inputs", f"masters without LEF: {', '.join(missing[:5])}")
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst != "PIN" and inst not in self.components:
                    raise Unreadable("parse", f"{layout['path']}: net {net} names no component {inst}")
                if inst != "PIN" and pin not in masters[self.components[inst][0]]["pins"]:
                    raise Unreadable("parse", f"{layout['path']}: net {net} names no pin {pin} of {inst}")
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.masters[self.master(inst)]["pins"][pin]

    def centre(self, inst):
        master, (x, y, orient) = self.components[inst]
        width, height = self.masters[master]["width"], self.masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def box(self, inst):
        master, (x, y, orient) = self.components[inst]
        width, height = self.masters[master]["width"], self.masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def inputs(self, inst):
        return [pin for pin, kind in self.masters[self.master(inst)]["pins"].items() if kind == "INPUT"]

    def outputs(self, inst):
        return [pin for pin, kind in self.masters[self.master(inst)]["pins"].items() if kind == "OUTPUT"]

    def passes_on(self, inst):
        return inst != "PIN" and self.master(inst).startswith(REPEATERS + INVERTERS)

    def clock_root(self, net):
        """The pin that starts a net's clock tree, through repeaters and test
        clock selects, and the count of inversions on the way."""
        inversions = 0
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}", inversions
            inst, pin = drivers[0]
            if inst == "PIN":
                return f"port {pin}", inversions
            select = next((pin for prefix, pin in CLOCK_SELECTS.items() if self.master(inst).startswith(prefix)), None)
            if select is not None:
                net = self.net_of.get((inst, select))
                if net is None:
                    return f"pin {inst}/{pin}", inversions
                continue
            if not self.passes_on(inst):
                return f"pin {inst}/{pin}", inversions
            inputs = [self.net_of.get((inst, name)) for name in self.inputs(inst)]
            if len(inputs) != 1 or inputs[0] is None:
                return f"pin {inst}/{pin}", inversions
            inversions += self.master(inst).startswith(INVERTERS)
            net = inputs[0]
        return f"no root within 64 stages of {net}", inversions

    def scan_loads(self, net):
        """Loads of a net through repeaters: the scan ones and the others."""
        scan, other = [], []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    (scan if fnmatch.fnmatchcase(pin, SCAN_PORTS) else other).append((inst, pin))
                elif pin == "SCD" or fnmatch.fnmatchcase(inst, SCAN_LATCHES) and pin == "D":
                    scan.append((inst, pin))
                elif self.passes_on(inst) and not self.master(inst).startswith(INVERTERS):
                    onward = [self.net_of.get((inst, name)) for name in self.outputs(inst)]
                    pending += [item for item in onward if item]
                    if not any(onward):
                        other.append((inst, pin))
                else:
                    other.append((inst, pin))
        return scan, other


def manhattan(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def straight(one, two):
    return math.hypot(one[0] - two[0], one[1] - two[1])


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.failures = []

    def line(self, text=""):
        self.lines.append(text)

    def item(self, name, ok, detail):
        text = f"{'PASS' if ok else 'FAIL'}  {name:<13} {detail}"
        self.lines.append(text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(text)


def cluster_order(name):
    match = re.fullmatch(r"r(\d+)c(\d+)", name)
    return (0, int(match.group(1)), int(match.group(2))) if match else (1, EDGE_CLUSTERS.index(name)
                                                                        if name in EDGE_CLUSTERS else 9, name)


def short(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def examples(items, count=4):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def use_text(entry):
    parts = []
    if entry["off_ties"]:
        parts.append(f"{', '.join(entry['off_ties'])} off the ties")
    if entry["loads"]:
        parts.append(f"{len(entry['loads'])} load" + ("s" if len(entry["loads"]) > 1 else ""))
    return ", ".join(parts)


def report_spares(args, layout, clusters, tables, library, wire_rc, report):
    columns, rows = args.grid
    expected = [f"r{row}c{column}" for row in range(rows) for column in range(columns)] + list(EDGE_CLUSTERS)

    # spares by cluster and role
    spares, strays = {}, []
    for inst in layout.components:
        if not inst.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(inst)
        if not match or match.group(1) not in expected:
            strays.append(inst)
            continue
        spares.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(inst)

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------

    missing = [name for name in expected if name not in spares]
    unlisted = [name for name in expected if name not in clusters]
    unknown = [name for name in clusters if name not in expected]
    problems = []
    if missing:
        problems.append(f"no cells of {examples(missing)}")
    if strays:
        problems.append(f"{len(strays)} spare cells of no cluster: {examples(strays)}")
    if unlisted or unknown:
        problems.append(f"the cluster table lacks {examples(unlisted) or 'none'} and adds {examples(unknown) or 'none'}")
    cluster_detail = (f"{len(expected)} clusters: {rows} rows by {columns} columns and {', '.join(EDGE_CLUSTERS)}"
                      if not problems else "; ".join(problems))

    role_problems = []
    for name in expected:
        held = spares.get(name, {})
        if not held:
            continue
        lacking = [role for role in ROLES if role not in held]
        extra = [role for role in held if role not in ROLES]
        doubled = [role for role in held if role in ROLES and len(held[role]) > 1]
        wrong = [f"{held[role][0]} is {layout.master(held[role][0])}" for role in held
                 if role in ROLES and layout.master(held[role][0]) != ROLES[role]]
        if lacking:
            role_problems.append(f"{name} lacks {', '.join(lacking)}")
        if extra:
            role_problems.append(f"{name} adds {', '.join(extra)}")
        if doubled:
            role_problems.append(f"{name} doubles {', '.join(doubled)}")
        role_problems += wrong

    points = {}
    for name in expected:
        members = [inst for insts in spares.get(name, {}).values() for inst in insts]
        if not members:
            continue
        boxes = [layout.box(inst) for inst in members]
        points[name] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    masters = list(dict.fromkeys(ROLES.values()))
    widths = [max(len(short(master)), 3) for master in masters]
    report.line("Clusters: the point is the centre of the cells' bounding box, the offset its distance from")
    report.line("the planned point of the cluster table; cells by master")
    report.line()
    report.line(f"{'cluster':<8} {'x_um':>8} {'y_um':>8} {'offset':>7} {'cells':>5}  "
                + " ".join(f"{short(master):>{width}}" for master, width in zip(masters, widths))
                + "  flop clock")
    for name in sorted(set(expected) | set(spares), key=cluster_order):
        if name not in points:
            report.line(f"{name:<8} {'-':>8} {'-':>8} {'-':>7} {0:>5}")
            continue
        members = [inst for insts in spares[name].values() for inst in insts]
        counts = {master: 0 for master in masters}
        for inst in members:
            counts[layout.master(inst)] = counts.get(layout.master(inst), 0) + 1
        plan = clusters.get(name)
        offset = f"{straight(points[name], plan[:2]):7.1f}" if plan else f"{'-':>7}"
        report.line(f"{name:<8} {points[name][0]:8.1f} {points[name][1]:8.1f} {offset} {len(members):5d}  "
                    + " ".join(f"{counts[master]:>{width}}" for master, width in zip(masters, widths))
                    + f"  {plan[2] if plan else '-'}")
    report.line()

    # ------------------------------------------------------------------------
    # Pins of each spare
    # ------------------------------------------------------------------------

    tie_nets = {}
    tie_problems = []
    fanout_limit = library["max_fanout"]
    for tie_master in ("sg13g2_tiehi", "sg13g2_tielo"):
        limits = library["cells"][tie_master]["max_fanout"].values()
        if limits:
            fanout_limit = min([fanout_limit, *limits]) if fanout_limit else min(limits)
    if not fanout_limit:
        raise Unreadable("sections", f"{library['path']}: no max_fanout for the tie cells")
    fanout_limit = int(fanout_limit)
    tie_count = 0
    for name, held in spares.items():
        tie_nets[name] = {}
        for role in TIE_ROLES:
            for inst in held.get(role, []):
                outputs = layout.outputs(inst)
                net = layout.net_of.get((inst, outputs[0])) if outputs else None
                if net is None:
                    continue
                wanted = f"spare_{name}_high" if role == "tie_high" else f"spare_{name}_low_{role[-1]}"
                tie_nets[name][net] = "high" if role == "tie_high" else "low"
                loads = layout.loads(net)
                tie_count += 1
                if net != wanted:
                    tie_problems.append(f"{inst} drives {net}, not {wanted}")
                if len(layout.drivers(net)) != 1:
                    tie_problems.append(f"{net} has {len(layout.drivers(net))} drivers")
                if len(loads) > fanout_limit:
                    tie_problems.append(f"{net} has {len(loads)} loads")

    open_pins, idle_problems, used, clock_problems = [], [], [], []
    flop_rows = []
    for name in sorted(spares, key=cluster_order):
        held = spares[name]
        ties = tie_nets.get(name, {})
        for role in LOGIC_ROLES + FLOP_ROLES:
            for inst in held.get(role, []):
                inputs = layout.inputs(inst)
                nets = {pin: layout.net_of.get((inst, pin)) for pin in inputs}
                open_pins += [f"{inst}/{pin}" for pin, net in nets.items() if net is None]
                is_flop = role in FLOP_ROLES
                if is_flop:
                    judged = [pin for pin in FLOP_TIES if pin in nets]
                else:
                    judged = inputs
                off_ties = [pin for pin in judged if nets[pin] is not None and nets[pin] not in ties]
                loads = []
                for pin in layout.outputs(inst):
                    net = layout.net_of.get((inst, pin))
                    if net is None:
                        continue
                    if is_flop and pin == FLOP_SCAN_OUT:
                        loads += layout.scan_loads(net)[1]
                    else:
                        loads += [item for item in layout.loads(net)]
                if not is_flop and off_ties and not loads:
                    idle_problems.append(f"{inst} {', '.join(off_ties)}")
                if off_ties or loads:
                    used.append({"cluster": name, "inst": inst, "role": role, "off_ties": off_ties,
                                 "inputs": {pin: nets[pin] for pin in off_ties}, "loads": loads})
                if is_flop:
                    flop_rows.append((name, inst, nets.get(FLOP_CLOCK)))

    # ------------------------------------------------------------------------
    # Flop clocks
    # ------------------------------------------------------------------------

    corners = ("slow", "fast")
    sources = {}
    for corner in corners:
        for clock, items in tables[corner]["clocks"].items():
            sources.setdefault(clock, set()).update(items)
    roots = {clock: {f"{kind} {name}" for kind, name in items} for clock, items in sources.items()}

    report.line("Spare flop clocks in ns: arrival at CLK, midway between early and late, and the earliest and")
    report.line("latest arrival at the design's registers of the same clock (without memories and dividers)")
    report.line()
    report.line(f"{'cluster':<8} {'clock':<9} {'slow':>6} {'flop_0':>7} {'flop_1':>7} {'earliest':>8} {'latest':>7}"
                f"   {'fast':>4} {'flop_0':>7} {'flop_1':>7} {'earliest':>8} {'latest':>7}  against the design")
    by_cluster = {}
    for name, inst, net in flop_rows:
        by_cluster.setdefault(name, []).append((inst, net))
    spans = {}
    for name in sorted(by_cluster, key=cluster_order):
        plan = clusters.get(name)
        clock = plan[2] if plan else None
        cells = {}
        for inst, net in by_cluster[name]:
            role = SPARE_NAME.fullmatch(inst).group(2)
            if net is None:
                clock_problems.append(f"{inst}/CLK is open")
                continue
            root, inversions = layout.clock_root(net)
            if clock not in roots:
                clock_problems.append(f"{inst}/CLK: no source of {clock} in the clock tables")
            elif root not in roots[clock] or inversions % 2:
                clock_problems.append(f"{inst}/CLK traces to {root}" + (", inverted" if inversions % 2 else "")
                                      + f", not {clock} ({', '.join(sorted(roots[clock]))})")
            for corner in corners:
                timer_clock, time = tables[corner]["spares"].get(f"{inst}/CLK", (None, None))
                if timer_clock != clock or time is None:
                    clock_problems.append(f"{inst}/CLK at the {corner} corner: clock {timer_clock or 'none'}, "
                                          f"arrival {ns(time)}")
                cells[(role, corner)] = time
                if time is not None and timer_clock == clock:
                    spans.setdefault((clock, corner), []).append(time)
        fields, remarks = [], []
        for corner in corners:
            registers = tables[corner]["registers"].get(clock)
            if registers is None:
                clock_problems.append(f"no design register of {clock} in the {corner} table")
            earliest, latest = (registers[1], registers[3]) if registers else (None, None)
            times = [cells.get((role, corner)) for role in FLOP_ROLES]
            fields.append(f"{ns(times[0]):>7} {ns(times[1]):>7} {ns(earliest):>8} {ns(latest):>7}")
            known = [time for time in times if time is not None]
            if known and registers:
                if min(known) < earliest:
                    remarks.append(f"{corner} {earliest - min(known):.3f} early")
                if max(known) > latest:
                    remarks.append(f"{corner} {max(known) - latest:.3f} late")
        report.line(f"{name:<8} {clock or '-':<9} {'':>6} {fields[0]}   {'':>4} {fields[1]}  "
                    f"{', '.join(remarks) or 'within'}")
    report.line()
    for (clock, corner), times in sorted(spans.items()):
        registers = tables[corner]["registers"].get(clock)
        if registers:
            report.line(f"{clock:<9} {corner:<5} spare flops {min(times):.3f} to {max(times):.3f} ns, "
                        f"{registers[0]} design registers {registers[1]:.3f} ({registers[2]}) to "
                        f"{registers[3]:.3f} ({registers[4]})")
    report.line()

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------

    cells = []
    for inst, (master, _) in layout.components.items():
        kind = layout.masters[master]
        if inst.startswith("spare_") or kind["class"] != "CORE" or kind["subclass"] in PHYSICAL_CLASSES:
            continue
        cells.append((inst, layout.centre(inst)))
    if not cells or not points:
        raise Unreadable("inputs", f"{args.layout}: no design cell or no cluster to measure")
    targets = list(points.items())
    worst = {"straight": (-1.0, None, None), "manhattan": (-1.0, None, None)}
    for inst, place in cells:
        best_straight = min(((straight(place, point), name) for name, point in targets))
        best_manhattan = min(((manhattan(place, point), name) for name, point in targets))
        if best_straight[0] > worst["straight"][0]:
            worst["straight"] = (best_straight[0], inst, best_straight[1])
        if best_manhattan[0] > worst["manhattan"][0]:
            worst["manhattan"] = (best_manhattan[0], inst, best_manhattan[1])

    report.line(f"Reach: the largest distance from a design cell to its nearest cluster, over {len(cells)}")
    report.line("standard cells (spares and cells of no logic, such as fill, decap, tap and antenna, left out)")
    report.line()
    for kind in ("straight", "manhattan"):
        distance, inst, name = worst[kind]
        x, y = layout.centre(inst)
        report.line(f"  {kind:<10} {distance:7.1f} um  {inst} ({short(layout.master(inst))}) at "
                    f"({x:.1f}, {y:.1f}), nearest cluster {name} at ({points[name][0]:.1f}, {points[name][1]:.1f})")
    report.line()

    length = worst["manhattan"][0]
    resistance, capacitance = wire_rc
    wire_r = resistance * length
    wire_c = capacitance * length
    gate_arcs = arc_tables(library, DETOUR_GATE, "Y")
    driver_arcs = arc_tables(library, DETOUR_DRIVER, "X")
    gate_caps = library["cells"][DETOUR_GATE]["pins"]
    if any(pin not in gate_caps for pin in gate_arcs):
        raise Unreadable("sections", f"{library['path']}: {DETOUR_GATE} has an input without capacitance")
    pin_load = gate_caps["A"] if "A" in gate_caps else max(gate_caps.values())

    # Each edge of the signal: the buffer passes it on, the NAND2 inverts it.
    edges = {}
    for edge, gate_edge in (("rise", "fall"), ("fall", "rise")):
        for gate_pin, gate in gate_arcs.items():
            gate_in = gate_caps[gate_pin]
            for driver in driver_arcs.values():
                before = lookup(driver[f"cell_{edge}"], DRIVER_SLEW, pin_load)
                after = lookup(driver[f"cell_{edge}"], DRIVER_SLEW, wire_c + gate_in)
                out = wire_r * (wire_c / 2 + gate_in)
                slew = math.hypot(lookup(driver[f"{edge}_transition"], DRIVER_SLEW, wire_c + gate_in),
                                  SLEW_FACTOR * out)
                through = lookup(gate[f"cell_{gate_edge}"], slew, wire_c + pin_load)
                back = wire_r * (wire_c / 2 + pin_load)
                total = after - before + out + through + back
                if edge not in edges or total > edges[edge]["total"]:
                    edges[edge] = {"total": total, "load": after - before, "out": out, "gate": through,
                                   "back": back, "slew": slew, "pin": gate_pin, "gate_in": gate_in}
    worst_edge = max(edges, key=lambda edge: edges[edge]["total"])

    report.line("Reach as a delay at the slow corner: a detour from the worst cell by Manhattan distance out")
    report.line(f"to its nearest cluster, through one spare {short(DETOUR_GATE)} and back to the cell")
    report.line()
    report.line(f"  wire each way    {length:.1f} um, {wire_r * 1e3:.0f} ohm and {wire_c * 1e3:.1f} fF at "
                f"{resistance * 1e3:.3f} ohm and {capacitance * 1e3:.4f} fF per um")
    report.line(f"  driver           {short(DETOUR_DRIVER)} at {DRIVER_SLEW:.2f} ns input slew, its load "
                f"{pin_load * 1e3:.2f} fF before (the one input it loses) and the wire and the spare's input after")
    report.line(f"  moved load       one {short(DETOUR_GATE)} input, {pin_load * 1e3:.2f} fF")
    report.line()
    report.line(f"  {'ns, edge at the driver':<24} {'rise':>6} {'fall':>6}")
    for label, key in (("extra driver delay", "load"), ("wire out", "out"), ("slew at the spare", "slew"),
                       (f"spare {short(DETOUR_GATE)}", "gate"), ("wire back", "back"), ("detour", "total")):
        report.line(f"  {label:<24} {edges['rise'][key]:6.3f} {edges['fall'][key]:6.3f}")
    report.line()
    report.line(f"  reach {edges[worst_edge]['total']:.3f} ns at {length:.1f} um, the {worst_edge} at the driver "
                f"through input {edges[worst_edge]['pin']} of the spare")
    report.line()

    # ------------------------------------------------------------------------
    # Used spares
    # ------------------------------------------------------------------------

    # connections of each used spare: text and the cell at the other end
    for entry in used:
        links = []
        for pin, net in entry["inputs"].items():
            links += [(f"{pin} from {plain(item[0])}/{item[1]}" if item[0] != "PIN" else f"{pin} from port {item[1]}",
                       item[0]) for item in layout.drivers(net)]
        links += [(f"to {item[0]}/{item[1]}" if item[0] != "PIN" else f"to port {item[1]}", item[0])
                  for item in entry["loads"]]
        entry["links"] = links

    # Spares joined by a net that one of them drives make one site. A design
    # net that only feeds several spares, such as a run or reset tree net
    # shared by two fixes, joins nothing.
    group_of = {entry["inst"]: entry["inst"] for entry in used}

    def group(inst):
        while group_of[inst] != inst:
            group_of[inst] = group_of[group_of[inst]]
            inst = group_of[inst]
        return inst

    for entry in used:
        joined = [item[0] for item in entry["loads"]]
        joined += [inst for net in entry["inputs"].values() for inst, _ in layout.drivers(net)]
        for other in joined:
            if other in group_of:
                group_of[group(other)] = group(entry["inst"])
    sites = []
    site_of = {}
    for entry in used:
        head = group(entry["inst"])
        if head not in site_of:
            site_of[head] = len(sites) + 1
            sites.append({"number": site_of[head], "spares": []})
        sites[site_of[head] - 1]["spares"].append(entry)
        entry["site"] = site_of[head]

    report.line("Used spares: a spare with an input off its cluster's ties or an output with a load")
    report.line()
    if not used:
        report.line("  none")
    else:
        report.line(f"{'site':<4} {'cluster':<8} {'spare':<22} {'master':<10} {'to point':>8}  "
                    f"connections, distance in um")
        for entry in used:
            inst = entry["inst"]
            place = layout.centre(inst)
            texts = [f"{text} {manhattan(place, layout.centre(item)):.1f}" if item != "PIN" else text
                     for text, item in entry["links"]]
            to_point = manhattan(place, points[entry["cluster"]])
            report.line(f"{entry['site']:<4} {entry['cluster']:<8} {inst:<22} {short(layout.master(inst)):<10} "
                        f"{to_point:8.1f}  {'; '.join(texts) or '-'}")
    report.line()

    # ------------------------------------------------------------------------
    # Sites
    # ------------------------------------------------------------------------

    def held(name, roles):
        return sum(len(spares.get(name, {}).get(role, [])) for role in roles)

    tie_masters = {ROLES[role] for role in TIE_ROLES}
    budget_problems = []
    if sites and len(points) < 2:
        budget_problems.append(f"only {len(points)} cluster point{'' if len(points) == 1 else 's'} in the layout, "
                               f"too few for the two nearest a site")
    # design cells, point and budget of each site
    for site in sites:
        cells = []
        for entry in site["spares"]:
            cells += [item for _, item in entry["links"] if item != "PIN" and not item.startswith("spare_")
                      and layout.master(item) not in tie_masters and item not in cells]
        site["cells"] = cells
        site["logic"] = sum(1 for entry in site["spares"] if entry["role"] in LOGIC_ROLES)
        site["flops"] = sum(1 for entry in site["spares"] if entry["role"] in FLOP_ROLES)
        if not cells:
            budget_problems.append(f"site {site['number']} ({examples(entry['inst'] for entry in site['spares'])}) "
                                   f"connects to no placed design cell")
            continue
        point = (sum(layout.centre(inst)[0] for inst in cells) / len(cells),
                 sum(layout.centre(inst)[1] for inst in cells) / len(cells))
        site["point"] = point
        nearest = sorted(points, key=lambda name: (manhattan(point, points[name]), cluster_order(name)))[:2]
        if len(nearest) < 2:
            continue
        site["nearest"] = nearest
        site["held_logic"] = sum(held(name, LOGIC_ROLES) for name in nearest)
        site["held_flops"] = sum(held(name, FLOP_ROLES) for name in nearest)
        site["budget_logic"] = site["held_logic"] // 4
        site["budget_flops"] = site["held_flops"] // 4
        for kind, label in (("logic", "logic spares"), ("flops", "flops")):
            if site[kind] > site[f"budget_{kind}"]:
                budget_problems.append(f"site {site['number']} uses {site[kind]} {label} of "
                                       f"{site[f'budget_{kind}']} (a quarter of {' and '.join(nearest)})")

    report.line("Sites: used spares joined by a net that one of them drives make one site's fix, whose point")
    report.line("is the mean of the design cells it connects to. Its budget is a quarter, rounded down, of the")
    report.line("logic spares and flops held by the two clusters nearest the point by Manhattan distance.")
    report.line()
    if not sites:
        report.line("  none")
    else:
        report.line(f"{'site':<4} {'x_um':>8} {'y_um':>8} {'cells':>5}  {'nearest':<8} {'um':>6}  {'second':<8} "
                    f"{'um':>6}  {'held':>6}  {'logic':>5} {'of':>3} {'flops':>5} {'of':>3}")
        for site in sites:
            number = site["number"]
            if "nearest" not in site:
                where = f"{site['point'][0]:8.1f} {site['point'][1]:8.1f}" if "point" in site \
                    else f"{'-':>8} {'-':>8}"
                report.line(f"{number:<4} {where} {len(site['cells']):5d}  {'-':<8} {'-':>6}  {'-':<8} "
                            f"{'-':>6}  {'-':>6}  {site['logic']:5d} {'-':>3} {site['flops']:5d} {'-':>3}")
                continue
            first, second = site["nearest"]
            over = site["logic"] > site["budget_logic"] or site["flops"] > site["budget_flops"]
            report.line(f"{number:<4} {site['point'][0]:8.1f} {site['point'][1]:8.1f} {len(site['cells']):5d}  "
                        f"{first:<8} {manhattan(site['point'], points[first]):6.1f}  "
                        f"{second:<8} {manhattan(site['point'], points[second]):6.1f}  "
                        f"{str(site['held_logic']) + '+' + str(site['held_flops']):>6}  "
                        f"{site['logic']:5d} {site['budget_logic']:3d} {site['flops']:5d} {site['budget_flops']:3d}"
                        + ("  over the budget" if over else ""))
        report.line()
        report.line("held: logic spares and flops of the two nearest clusters; logic and flops: the site's")
        report.line("use, each against its budget")
        report.line()
        report.line(f"{'site':<4} {'spare':<22} {'master':<10} {'cluster':<8} {'to site':>7}")
        for site in sites:
            for entry in site["spares"]:
                inst = entry["inst"]
                distance = f"{manhattan(layout.centre(inst), site['point']):7.1f}" if "point" in site \
                    else f"{'-':>7}"
                report.line(f"{site['number']:<4} {inst:<22} {short(layout.master(inst)):<10} "
                            f"{entry['cluster']:<8} {distance}")
    report.line()

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    report.line("Checks")
    report.line()
    report.item("clusters", not problems, cluster_detail)
    report.item("roles", not role_problems,
                f"each cluster holds its {len(ROLES)} roles once, each on its master" if not role_problems
                else "; ".join(role_problems[:6]) + (f" and {len(role_problems) - 6} more" if len(role_problems) > 6 else ""))
    spare_pins = sum(len(layout.inputs(inst)) for held in spares.values() for insts in held.values() for inst in insts)
    report.item("open_inputs", not open_pins,
                f"all {spare_pins} inputs of the spares on a net" if not open_pins
                else f"{len(open_pins)} open: {examples(open_pins)}")
    report.item("tie_nets", tie_count and not tie_problems,
                f"{tie_count} tie nets, each on its own cell and name, at most {fanout_limit} loads "
                f"(the kit's max_fanout)" if tie_count and not tie_problems
                else "; ".join(tie_problems[:6]) or "no tie net")
    logic_count = sum(len(held.get(role, [])) for held in spares.values() for role in LOGIC_ROLES)
    report.item("idle_inputs", not idle_problems,
                f"every input of the {logic_count - len([u for u in used if u['role'] in LOGIC_ROLES])} logic "
                f"spares that drive nothing on its cluster's ties" if not idle_problems
                else f"{len(idle_problems)} logic spares drive nothing but have inputs off their ties: "
                     f"{examples(idle_problems)}")
    if args.allow_used:
        report.item("used_spares", True, f"{len(used)} used, which this level allows")
    else:
        report.item("used_spares", not used,
                    "none used, as the level requires" if not used
                    else f"{len(used)} used where the level allows none: "
                         + examples(f"{entry['inst']} ({use_text(entry)})" for entry in used))
    if not sites:
        report.item("budget", True, "no spare used, so no site to limit")
    else:
        figures = (f"site {site['number']} logic {site['logic']} of {site['budget_logic']}, "
                   f"flops {site['flops']} of {site['budget_flops']}" for site in sites)
        report.item("budget", not budget_problems,
                    f"{len(sites)} sites within a quarter of the spares of their two nearest clusters: "
                    f"{examples(figures)}" if not budget_problems
                    else "; ".join(budget_problems[:4]) + (f" and {len(budget_problems) - 4} more"
                                                           if len(budget_problems) > 4 else ""))
    flop_count = len(flop_rows)
    report.item("flop_clocks", flop_count and not clock_problems,
                f"{flop_count} spare flops, each on its cluster's clock in the layout and in both corners' "
                f"timing" if flop_count and not clock_problems
                else "; ".join(clock_problems[:4]) + (f" and {len(clock_problems) - 4} more"
                                                      if len(clock_problems) > 4 else "") or "no spare flop")


def grid(text):
    try:
        columns, rows = (int(value) for value in text.split())
    except ValueError:
        raise argparse.ArgumentTypeError(f"not two counts: '{text}'")
    return columns, rows


def main():
    parser = argparse.ArgumentParser(description="Spare cell report of a layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--grid", type=grid, required=True, help="columns and rows, as SPARE_GRID")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells at the slow corner")
    parser.add_argument("--wire-rc", required=True, help="the kit's wire estimate, set_wire_rc -signal")
    parser.add_argument("--clock-table", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[])
    parser.add_argument("--allow-used", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        tables = {}
        for corner, path in args.clock_table:
            table = read_clock_table(path)
            if table["corner"] != corner:
                raise Unreadable("parse", f"{path}: a table of the {table['corner']} corner given as {corner}")
            tables[corner] = table
        lacking = [corner for corner in ("slow", "fast") if corner not in tables]
        if lacking:
            raise Unreadable("inputs", f"no clock table of the {' and '.join(lacking)} corner")
        masters = read_lefs(args.lef)
        library = read_liberty(args.liberty, [DETOUR_GATE, DETOUR_DRIVER, "sg13g2_tiehi", "sg13g2_tielo"])
        wire_rc = read_wire_rc(args.wire_rc)
        clusters = read_clusters(args.clusters)
        parsed = read_def(args.layout)
        layout = Layout(parsed, masters)

        report.line(f"Spare cell report, {parsed['design']}")
        report.line(f"  layout       {args.layout}")
        report.line(f"  clusters     {args.clusters}")
        for corner in ("slow", "fast"):
            report.line(f"  {corner + ' timing':<12} {tables[corner]['layout']}, {tables[corner]['parasitics']}, "
                        f"{tables[corner]['constraints']}")
        report.line(f"  liberty      {args.liberty}")
        report.line(f"  wire         {args.wire_rc}, signal wire estimate")
        report.line(f"  used spares  {'allowed' if args.allow_used else 'none allowed'}")
        report.line()
        report_spares(args, layout, clusters, tables, library, wire_rc, report)
    except Unreadable as error:
        report.line()
        report.item(error.check, False, str(error))

    report.line()
    report.line(f"{report.passed} passed, {report.failed} failed")
    try:
        with open(args.out, "w") as stream:
            stream.write("\n".join(report.lines) + "\n")
    except OSError as error:
        print(f"FAIL  {'inputs':<13} cannot write {args.out}: {error.strerror}")
        return 1
    for text in report.failures:
        print(text)
    print(f"spare_report: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
