#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan rules on a placed DEF
# ============================================================================
"""Floorplan rules and scan chains on a placed DEF and the flow's settings.

Exits 1 if a check fails, and 2 if an input is missing or a line cannot be read.
"""

import argparse
import fnmatch
import re
import sys

UTILIZATION_PCT = (51.0, 55.0)
ASPECT = (1.55, 1.65)
LAYER_STACK = ("Metal1", "TopMetal1")
ORIENTS = {"N": "R0", "FS": "MX"}

# Memory arrangement: instance pattern, side of its pins, and where it stands.
MEMORIES = [
    ("u_track_code/*",              "north", "south edge"),
    ("u_ingest/u_delay_ram0/*",     "north", "south edge"),
    ("u_ingest/u_delay_ram1/*",     "north", "south edge"),
    ("g_engine[[]0[]].u_engine/*",  "south", "north edge"),
    ("g_engine[[]1[]].u_engine/*",  "south", "north edge"),
    ("u_ring/u_bank0/*",            "either", "centre"),
    ("u_ring/u_bank1/*",            "either", "centre"),
]

# Code memories of engines beyond the second, none to two of them. With
# NORTH_ENGINES = 3 in the settings, engine 2's stands in the north-east
# corner instead.
FURTHER_ENGINES = ("g_engine[[][2-9][]].u_engine/*", "south", "east half", 2)
NORTH_EAST_ENGINE = ("g_engine[[]2[]].u_engine/*", "south", "north-east corner")

# Scan chains: ports, cell pins, the spread of chain lengths in flops, and the
# synchronizer first stages that only their own second stage may follow.
SCAN_PORTS = ("scan_in", "scan_out")
SCAN_PINS = ("SCD", "SCE")
LATCH_PINS = ("GATE_N", "D")
CHAIN_SPREAD_PCT = 1.0
FIRST_STAGES = ("*_sync/first*", "*_indication/first*")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    """Plain 'NAME = value' lines with continuations, and 'include FILE' lines
    (from the project's root), whose settings the later lines override; make
    functions are kept as text."""
    settings = {}
    lines = read_text(path).split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        while line.endswith("\\"):
            index += 1
            if index == len(lines):
                raise Unreadable(f"{path}:{number}: continuation at the end of the file")
            line = line[:-1] + " " + lines[index]
        index += 1
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        included = re.fullmatch(r"include\s+(\S+)", text)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)", text)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read: {line.strip()}")
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lefs(paths):
    layers, masters, sites = [], {}, {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if kind and kind.group(1) == "ROUTING" and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+(?:\s+\w+)?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pin_y = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body):
                    pin_y += [float(rect[1]), float(rect[3])]
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).split()[0], "spacer": "SPACER" in kind.group(1),
                "pin_y": (min(pin_y), max(pin_y)) if pin_y else None,
            }
    if not layers or not sites:
        raise Unreadable("no technology LEF or no site among the LEF files")
    return layers, masters, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [], "pins": []}

    for line in re.findall(r"^ROW\s.*$", text, re.M):
        match = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line.strip())
        if not match:
            raise Unreadable(f"{path}: cannot read: {line.strip()}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    layout["tracks"] = sorted(set(re.findall(r"^TRACKS\s+[XY]\s.*LAYER\s+(\S+)\s*;", text, re.M)))

    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        layout["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        })

    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read pin: {statement[:80]}")
        ports = []
        for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if layer and place:
                x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
                box = [int(value) / scale for value in layer.groups()[1:]]
                ports.append((layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3]))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layout["pins"].append({"name": match.group(1), "use": use.group(1) if use else "SIGNAL", "ports": ports})
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, masters):
    x, y, orient = component["place"]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(one, two, slack=1e-3):
    return (one[0] < two[2] - slack and two[0] < one[2] - slack
            and one[1] < two[3] - slack and two[1] < one[3] - slack)


def pin_facing(component, masters):
    """The side of the placed macro that holds its signal pins."""
    master = masters[component["master"]]
    low, high = master["pin_y"]
    at_bottom = high < master["height"] / 2
    orient = component["place"][2]
    if orient == "N":
        return "south" if at_bottom else "north"
    if orient == "FS":
        return "north" if at_bottom else "south"
    return "sideways"


def check(layout, settings, layers, masters, sites, report):
    missing = sorted({c["master"] for c in layout["components"]} - set(masters))
    if missing:
        raise Unreadable(f"masters without LEF: {', '.join(missing[:5])}")
    unplaced = [c["name"] for c in layout["components"] if c["place"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return

    # core and die
    if not layout["rows"]:
        raise Unreadable("the DEF has no rows")
    unknown = sorted({r[0] for r in layout["rows"]} - set(sites))
    if unknown:
        raise Unreadable(f"rows of sites without LEF: {', '.join(unknown)}")
    row_height = max(sites[r[0]][1] for r in layout["rows"])
    core = [min(r[1] for r in layout["rows"]), min(r[2] for r in layout["rows"]),
            max(r[1] + r[3] * r[5] for r in layout["rows"]),
            max(r[2] + (r[4] - 1) * r[6] + row_height for r in layout["rows"])]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # utilization
    cell_area = macro_area = 0.0
    for component in layout["components"]:
        master = masters[component["master"]]
        if master["spacer"]:
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    report.item("utilization", UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                f"{utilization:.2f}% of {core_width:.1f} x {core_height:.1f} um (cells {cell_area:.0f}, "
                f"macros {macro_area:.0f} um2; {UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g}%)")

    aspect = core_width / core_height
    report.item("aspect", ASPECT[0] <= aspect <= ASPECT[1] and core_width > core_height,
                f"{aspect:.3f}, long side west to east ({ASPECT[0]} to {ASPECT[1]})")

    for name in ("CORE_WIDTH", "CORE_HEIGHT", "MACRO_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            raise Unreadable(f"the settings lack {name}")
    site_width = min(sites[r[0]][0] for r in layout["rows"])
    report.item("outline", abs(core_width - float(settings["CORE_WIDTH"])) < site_width
                and abs(core_height - float(settings["CORE_HEIGHT"])) < row_height,
                f"core {core_width:.2f} x {core_height:.2f} um, settings {settings['CORE_WIDTH']} x {settings['CORE_HEIGHT']}")

    # memories
    macros = [c for c in layout["components"] if masters[c["master"]]["class"] == "BLOCK"]
    bad_orient = [f"{c['name']} {c['place'][2]}" for c in macros if c["place"][2] not in ORIENTS]
    report.item("macro_orient", macros and not bad_orient,
                f"{len(macros)} macros, all R0 or MX" if not bad_orient else "turned: " + "; ".join(bad_orient))

    halo = float(settings["MACRO_HALO"])
    no_halo = [c["name"] for c in macros if not c["halo"] or min(c["halo"]) < halo - 1e-6]
    report.item("macro_halo", not no_halo,
                f"every macro has a halo of {halo:g} um" if not no_halo else "halo missing or short: " + "; ".join(no_halo))

    keep_out = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (box_of(c, masters) for c in macros)]
    cells_in = [c["name"] for c in layout["components"]
                if masters[c["master"]]["class"] != "BLOCK"
                and any(overlaps(box_of(c, masters), area) for area in keep_out)]
    rows_in = [r for r in layout["rows"]
               if any(overlaps((r[1], r[2], r[1] + r[3] * r[5], r[2] + row_height), area) for area in keep_out)]
    report.item("keep_out", not cells_in and not rows_in,
                f"{len(rows_in)} rows and {len(cells_in)} cells inside macro halos"
                + (f", such as {cells_in[0]}" if cells_in else ""))

    check_arrangement(macros, masters, core, int(settings.get("NORTH_ENGINES", "2")), report)

    # pins
    die = layout["die"]
    edges = {"WEST_PINS": ("west", lambda p: abs(p[1] - die[0]) < 1e-3),
             "EAST_PINS": ("east", lambda p: abs(p[3] - die[2]) < 1e-3),
             "SOUTH_PINS": ("south", lambda p: abs(p[2] - die[1]) < 1e-3),
             "NORTH_PINS": ("north", lambda p: abs(p[4] - die[3]) < 1e-3)}
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    wrong = []
    for pin in signal_pins:
        homes = [key for key in edges if any(fnmatch.fnmatchcase(pin["name"], pattern)
                                             for pattern in settings.get(key, "").split())]
        if len(homes) != 1 or not pin["ports"]:
            wrong.append(f"{pin['name']} ({len(homes)} edges, {len(pin['ports'])} shapes)")
        elif not all(edges[homes[0]][1](port) for port in pin["ports"]):
            wrong.append(f"{pin['name']} off the {edges[homes[0]][0]} edge")
    report.item("pin_edges", signal_pins and not wrong,
                f"{len(signal_pins)} signal pins on their edges" if not wrong else "; ".join(wrong[:6]))

    # layers
    low, high = (layers.index(name) if name in layers else -1 for name in LAYER_STACK)
    allowed = layers[low:high + 1] if low >= 0 and high >= 0 else []
    stack = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    report.item("routing_layers", all(name in allowed for name in stack) and stack[1] == LAYER_STACK[1],
                f"signals on {stack[0]} to {stack[1]}, within {LAYER_STACK[0]} to {LAYER_STACK[1]}")
    used = sorted({port[0] for pin in layout["pins"] for port in pin["ports"]} | set(layout["tracks"]))
    above = [name for name in used if name not in allowed]
    supply = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({port[0] for pin in supply for port in pin["ports"]})
    report.item("pin_layers", not above and supply and supply_layers == [LAYER_STACK[1]],
                f"pins and tracks on {', '.join(used)}; supply pins on {', '.join(supply_layers) or 'none'}")


def check_arrangement(macros, masters, core, north_engines, report):
    """Each memory faces and stands as the floorplan has it."""
    core_mid_x = (core[0] + core[2]) / 2
    core_mid_y = (core[1] + core[3]) / 2
    problems, banks = [], []
    further = [c for c in macros if fnmatch.fnmatchcase(c["name"], FURTHER_ENGINES[0])]
    if len(further) > FURTHER_ENGINES[3]:
        problems.append(f"{FURTHER_ENGINES[0]}: {len(further)} instances")
    placements = [(pattern, facing, where, [c for c in macros if fnmatch.fnmatchcase(c["name"], pattern)])
                  for pattern, facing, where in MEMORIES]
    if north_engines == 3:
        corner = [c for c in further if fnmatch.fnmatchcase(c["name"], NORTH_EAST_ENGINE[0])]
        further = [c for c in further if c not in corner]
        placements.append((NORTH_EAST_ENGINE[0], NORTH_EAST_ENGINE[1], NORTH_EAST_ENGINE[2], corner))
    elif north_engines != 2:
        problems.append(f"NORTH_ENGINES is {north_engines}, the floorplan has 2 or 3")
    placements += [(c["name"], FURTHER_ENGINES[1], FURTHER_ENGINES[2], [c]) for c in further]
    for pattern, facing, where, found in placements:
        if len(found) != 1:
            problems.append(f"{pattern}: {len(found)} instances")
            continue
        component = found[0]
        box = box_of(component, masters)
        side = pin_facing(component, masters)
        stands = {
            "south edge": abs(box[1] - core[1]) < 4,
            "north edge": abs(box[3] - core[3]) < 4,
            "east half": box[0] > core_mid_x - 1 and abs(box[3] - core[3]) >= 4,
            "north-east corner": abs(box[3] - core[3]) < 4 and abs(box[2] - core[2]) < 4,
            "centre": True,
        }[where]
        if facing != "either" and side != facing or not stands:
            problems.append(f"{component['name']}: pins face {side}, {'' if stands else 'not '}on the {where}")
        if where == "centre":
            banks.append((component, box, side))
    if len(banks) == 2:
        (upper, upper_box, upper_side), (lower, lower_box, lower_side) = sorted(banks, key=lambda b: -b[1][1])
        centred = all(abs((b[0] + b[2]) / 2 - core_mid_x) < 50 and abs(b[1] - core_mid_y) < 100
                      for _, b, _ in banks)
        if not (upper_side == "north" and lower_side == "south" and centred):
            problems.append(f"banks: upper faces {upper_side}, lower faces {lower_side}, "
                            f"{'centred' if centred else 'off centre'}")
    report.item("macro_arrangement", not problems, "memories face and stand as planned" if not problems
                else "; ".join(problems))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_pin_directions(paths):
    """Signal pins of every cell and macro, with their directions."""
    directions = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise Unreadable(f"{path}: pin {pin} of {name} has no DIRECTION")
                pins[pin] = direction.group(1)
            directions[name] = pins
    return directions


def read_connections(path):
    """Connections of every net, as (instance, pin) or ('PIN', port), and the ports' directions."""
    text = read_text(path)
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(?=\+|$)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read net: {statement[:80]}")
        nets[match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    ports = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: pin without DIRECTION: {statement[:80]}")
        ports[match.group(1)] = match.group(2)
    return nets, ports


class Broken(Exception):
    pass


class Connectivity:
    def __init__(self, layout, nets, ports, directions):
        self.master_of = {c["name"]: c["master"] for c in layout["components"]}
        missing = sorted({master for master in self.master_of.values() if master not in directions})
        if missing:
            raise Unreadable(f"masters without pins in the LEF: {', '.join(missing[:5])}")
        self.directions = directions
        self.net_of, self.drivers = {}, {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        raise Unreadable(f"net {net} joins port {pin}, which the PINS section lacks")
                    output = ports[pin] == "INPUT"
                else:
                    if instance not in self.master_of or pin not in directions[self.master_of[instance]]:
                        raise Unreadable(f"net {net} joins {instance} {pin}, which the layout does not have")
                    output = directions[self.master_of[instance]][pin] == "OUTPUT"
                self.net_of[(instance, pin)] = net
                if output:
                    self.drivers.setdefault(net, []).append((instance, pin))

    def pins(self, instance):
        return self.directions[self.master_of[instance]]

    def kind(self, instance):
        pins = self.pins(instance)
        if all(pin in pins for pin in SCAN_PINS):
            return "flop"
        if all(pin in pins for pin in LATCH_PINS):
            return "latch"
        if list(pins.values()).count("INPUT") == 1:
            return "buffer"
        return "other"

    def driver(self, net, chain):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Broken(f"chain {chain}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def input_net(self, instance, pin, chain):
        if (instance, pin) not in self.net_of:
            raise Broken(f"chain {chain}: {instance} {pin} is not connected")
        return self.net_of[(instance, pin)]

    def source(self, net, chain):
        """The driver of a net behind any buffers and inverters."""
        for _ in range(64):
            instance, pin = self.driver(net, chain)
            if instance == "PIN" or self.kind(instance) != "buffer":
                return instance, pin
            single = [name for name, direction in self.pins(instance).items() if direction == "INPUT"][0]
            net = self.input_net(instance, single, chain)
        raise Broken(f"chain {chain}: more than 64 buffers behind net {net}")


def trace_chains(connectivity):
    """Flops and lockup latches of each chain, from its scan input to its scan output."""
    scan_in, scan_out = SCAN_PORTS
    outputs = sorted((int(pin[len(scan_out) + 1:-1]), pin) for instance, pin in connectivity.net_of
                     if instance == "PIN" and re.fullmatch(rf"{scan_out}\[\d+\]", pin))
    if not outputs:
        raise Broken(f"no {scan_out} port on a net")
    chains = []
    for index, port in outputs:
        net = connectivity.net_of[("PIN", port)]
        cells, seen = [], set()
        while True:
            instance, pin = connectivity.source(net, index)
            if instance == "PIN":
                if pin != f"{scan_in}[{index}]":
                    raise Broken(f"chain {index} begins at port {pin}")
                break
            if instance in seen:
                raise Broken(f"chain {index} loops at {instance}")
            seen.add(instance)
            kind = connectivity.kind(instance)
            if kind == "flop":
                net = connectivity.input_net(instance, SCAN_PINS[0], index)
            elif kind == "latch":
                net = connectivity.input_net(instance, LATCH_PINS[1], index)
            else:
                raise Broken(f"chain {index} passes {connectivity.master_of[instance]} {instance}, "
                             "which is neither flop, latch nor buffer")
            cells.append((instance, kind))
        cells.reverse()
        chains.append((index, cells))
    return chains


def check_chains(def_path, layout, lef_paths, report):
    """Every scan flop on one chain, chains of equal length, synchronizer stages in order."""
    nets, ports = read_connections(def_path)
    connectivity = Connectivity(layout, nets, ports, read_pin_directions(lef_paths))
    try:
        chains = trace_chains(connectivity)
    except Broken as error:
        report.item("scan_chains", False, str(error))
        return

    on_chain = {}
    for index, cells in chains:
        for name, kind in cells:
            if kind == "flop":
                on_chain.setdefault(name, []).append(index)
    twice = sorted(name for name, indices in on_chain.items() if len(indices) > 1)
    latches = sum(kind == "latch" for _, cells in chains for _, kind in cells)
    report.item("scan_chains", not twice,
                f"{len(chains)} chains from {SCAN_PORTS[0]} to {SCAN_PORTS[1]}, {len(on_chain)} flops and "
                f"{latches} lockup latches" + (f"; {twice[0]} and {len(twice) - 1} more on two chains" if twice else ""))

    off = sorted(name for name in connectivity.master_of
                 if connectivity.kind(name) == "flop" and name not in on_chain)
    report.item("scan_cover", not off, f"{len(off)} scan flops on no chain" + (f", such as {off[0]}" if off else ""))

    lengths = [sum(kind == "flop" for _, kind in cells) for _, cells in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    report.item("scan_balance", spread <= CHAIN_SPREAD_PCT,
                f"chains of {shortest} to {longest} flops, longest {spread:.2f}% over shortest "
                f"({CHAIN_SPREAD_PCT:g}% at most, lockup latches not counted)")

    # A first stage must hand on to the flop whose data input it drives.
    split = []
    stages = 0
    for index, cells in chains:
        for position, (name, kind) in enumerate(cells):
            if kind != "flop" or not any(fnmatch.fnmatchcase(name, pattern) for pattern in FIRST_STAGES):
                continue
            stages += 1
            following = cells[position + 1][0] if position + 1 < len(cells) else None
            if following is None:
                split.append(f"{name} ends chain {index}")
                continue
            data = connectivity.net_of.get((following, "D"))
            try:
                feeds = data is not None and connectivity.source(data, index)[0] == name
            except Broken:
                feeds = False
            if not feeds:
                split.append(f"{name} hands on to {following}")
    report.item("scan_sync_order", stages and not split,
                f"{stages} synchronizer first stages, each followed by its second stage" if not split
                else f"{len(split)} of {stages} first stages out of order: " + "; ".join(split[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--no-chains", action="store_true", help="leave out the scan chain items")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        layers, masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        check(layout, settings, layers, masters, sites, report)
        if args.no_chains:
            print("note  scan chain items left out (--no-chains)")
        else:
            check_chains(args.def_file, layout, args.lef, report)
    except Unreadable as error:
        print(f"ERROR  {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        sys.exit(2)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
