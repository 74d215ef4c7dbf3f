#!/usr/bin/env python3
# ============================================================================
# check_footprint.py : abstract and layout against a reference release
# ============================================================================
"""Outline, pins, memories and supply of a routed block against a reference.

Exits 1 if an item fails; an input that is missing or cannot be read fails
each item that needs it.
"""

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "TopMetal1"
SHOWN = 3


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return Fraction(Decimal(text))
    except (InvalidOperation, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a number")


def microns(value):
    """A length in microns as the shortest exact decimal."""
    text = f"{Decimal(value.numerator) / Decimal(value.denominator):f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def digest(shapes):
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()[:12]


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.split("\n"), 1):
            for token in re.findall(r'"[^"]*"|#.*|[^\s;]+|;', line):
                if not token.startswith("#"):
                    self.items.append((token, line_number))
        self.index = 0

    def where(self):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        return f"{self.path}:{line}"

    def peek(self):
        if self.index >= len(self.items):
            raise Unreadable(f"{self.path}: ends inside a statement")
        return self.items[self.index][0]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        """The tokens up to the next ';', which is consumed."""
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def done(self):
        return self.index >= len(self.items)


# Statements whose content the footprint does not depend on.
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
               "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "USEMINSPACING",
               "CLEARANCEMEASURE", "FIXEDMASK"}
MACRO_SKIPPED = {"FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "MUSTJOIN", "PROPERTY"}


def read_lef(path):
    tokens = Tokens(read_text(path), path)
    database = None
    macros = []
    while not tokens.done():
        keyword = tokens.take()
        if keyword in LEF_SKIPPED:
            tokens.statement()
        elif keyword == "UNITS":
            while (word := tokens.take()) != "END":
                rest = tokens.statement()
                if word == "DATABASE":
                    if len(rest) != 2 or rest[0] != "MICRONS" or not rest[1].isdigit():
                        raise Unreadable(f"{tokens.where()}: cannot read DATABASE {' '.join(rest)}")
                    database = int(rest[1])
            if tokens.take() != "UNITS":
                raise Unreadable(f"{tokens.where()}: UNITS not closed")
        elif keyword == "PROPERTYDEFINITIONS":
            while not (tokens.take() == "END" and tokens.peek() == "PROPERTYDEFINITIONS"):
                pass
            tokens.take()
        elif keyword == "MACRO":
            if database is None:
                raise Unreadable(f"{tokens.where()}: no UNITS DATABASE MICRONS before the macro")
            macros.append(read_macro(tokens, database))
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            break
        else:
            raise Unreadable(f"{tokens.where()}: cannot read statement {keyword}")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    return macros[0]


def on_grid(value, database, where):
    if (value * database).denominator != 1:
        raise Unreadable(f"{where}: {microns(value)} is off the database grid of 1/{database} um")
    return value


def read_macro(tokens, database):
    name = tokens.take()
    macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "pins": {}}
    while True:
        keyword = tokens.take()
        where = tokens.where()
        if keyword in MACRO_SKIPPED:
            tokens.statement()
        elif keyword == "CLASS":
            macro["class"] = " ".join(tokens.statement())
        elif keyword == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise Unreadable(f"{where}: cannot read ORIGIN {' '.join(words)}")
            macro["origin"] = tuple(on_grid(number(word, where), database, where) for word in words)
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"{where}: cannot read SIZE {' '.join(words)}")
            macro["size"] = (on_grid(number(words[0], where), database, where),
                             on_grid(number(words[2], where), database, where))
        elif keyword == "DENSITY":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        elif keyword == "PIN":
            pin = read_pin(tokens, database)
            if pin["name"] in macro["pins"]:
                raise Unreadable(f"{where}: pin {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        elif keyword == "END":
            if tokens.take() != name:
                raise Unreadable(f"{where}: END of macro {name} expected")
            break
        else:
            raise Unreadable(f"{where}: cannot read macro statement {keyword}")
    if macro["size"] is None:
        raise Unreadable(f"{tokens.path}: macro {name} has no SIZE")
    return macro


def read_pin(tokens, database):
    name = tokens.take()
    pin = {"name": name, "direction": "-", "use": "SIGNAL", "ports": []}
    while True:
        keyword = tokens.take()
        where = tokens.where()
        if keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
            tokens.statement()
        elif keyword == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif keyword == "USE":
            pin["use"] = " ".join(tokens.statement())
        elif keyword == "PORT":
            pin["ports"].append(read_port(tokens, database, name))
        elif keyword == "END":
            if tokens.take() != name:
                raise Unreadable(f"{where}: END of pin {name} expected")
            break
        else:
            raise Unreadable(f"{where}: cannot read statement {keyword} of pin {name}")
    pin["ports"] = tuple(sorted(pin["ports"]))
    return pin


def read_port(tokens, database, pin):
    shapes = []
    layer = None
    while True:
        keyword = tokens.take()
        where = tokens.where()
        if keyword == "END":
            break
        words = tokens.statement()
        if keyword == "CLASS":
            continue
        if keyword == "LAYER":
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON") or layer is None or "ITERATE" in words:
            raise Unreadable(f"{where}: cannot read {keyword} {' '.join(words)} in a port of pin {pin}")
        if words[:1] == ["MASK"]:
            words = words[2:]
        values = [on_grid(number(word, where), database, where) for word in words]
        if keyword == "RECT":
            if len(values) != 4:
                raise Unreadable(f"{where}: RECT of {len(values)} numbers in pin {pin}")
            x1, y1, x2, y2 = values
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            if len(values) < 6 or len(values) % 2:
                raise Unreadable(f"{where}: POLYGON of {len(values)} numbers in pin {pin}")
            shapes.append((layer, "POLYGON", tuple(values)))
    return tuple(sorted(shapes))


# ----------------------------------------------------------------------------
# DEF layout
# ----------------------------------------------------------------------------

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SPECIAL_SKIPPED = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1,
                   "ESTCAP": 1, "WEIGHT": 1, "FIXEDBUMP": 0}


def def_tokens(line):
    if '"' in line:
        return re.findall(r'"[^"]*"|[^\s;]+|;', line)
    words = line.split()
    if words and words[-1].endswith(";") and words[-1] != ";":
        words[-1:] = [words[-1][:-1], ";"]
    return words


def statements(lines, path, section):
    """Statements of a section, each a list of tokens and its first line, up
    to END SECTION."""
    words, start = [], 0
    for line_number, line in lines:
        tokens = def_tokens(line)
        if not words and tokens[:2] == ["END", section]:
            return
        if not tokens:
            continue
        if not words:
            start = line_number
        for token in tokens:
            if token == ";":
                yield words, start
                words = []
            else:
                words.append(token)
    raise Unreadable(f"{path}: {section} not closed")


def guarded(reader, words, units, where):
    """A statement that ends before its reader expects it to is unreadable."""
    try:
        return reader(words, units, where)
    except IndexError:
        raise Unreadable(f"{where}: statement {' '.join(words[:2])} ends early")


def plain(name):
    return name.replace("\\", "")


def read_def(path, memory_masters):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    layout = {"units": None, "die": None, "memories": {}, "supply": {}}
    with stream:
        lines = enumerate(stream, 1)
        for line_number, line in lines:
            tokens = def_tokens(line)
            if not tokens:
                continue
            keyword = tokens[0]
            where = f"{path}:{line_number}"
            if keyword.startswith("#"):
                continue
            if keyword == "END" and tokens[1:2] == ["DESIGN"]:
                break
            if keyword in DEF_STATEMENTS:
                while tokens[-1] != ";":
                    following = next(lines, None)
                    if following is None:
                        raise Unreadable(f"{where}: {keyword} not closed")
                    tokens += def_tokens(following[1])
            elif keyword == "UNITS":
                if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or \
                        not tokens[3].isdigit() or tokens[4] != ";":
                    raise Unreadable(f"{where}: cannot read {line.strip()}")
                layout["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                layout["die"] = read_points(tokens[1:-1], layout["units"], where)
                if tokens[-1] != ";" or len(layout["die"]) < 2:
                    raise Unreadable(f"{where}: cannot read {line.strip()}")
            elif keyword == "COMPONENTS":
                for words, start in statements(lines, path, "COMPONENTS"):
                    if len(words) < 3 or words[0] != "-":
                        raise Unreadable(f"{path}:{start}: cannot read component {' '.join(words[:3])}")
                    if words[2] in memory_masters:
                        name, placement = guarded(read_component, words, layout["units"], f"{path}:{start}")
                        layout["memories"][name] = placement
            elif keyword == "SPECIALNETS":
                for words, start in statements(lines, path, "SPECIALNETS"):
                    name, shapes = guarded(read_special_net, words, layout["units"], f"{path}:{start}")
                    layout["supply"].setdefault(name, []).extend(shapes)
            elif keyword in DEF_SECTIONS:
                for _, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise Unreadable(f"{where}: {keyword} not closed")
            else:
                raise Unreadable(f"{where}: cannot read statement {keyword}")
        else:
            raise Unreadable(f"{path}: no END DESIGN")
    if layout["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA")
    return layout


def read_point(words, index, units, previous, where):
    """One point '( x y [extension] )' in microns from words[index]; '*'
    repeats the coordinate of the point before. Returns it and the index
    after it."""
    if units is None:
        raise Unreadable(f"{where}: coordinates before UNITS DISTANCE MICRONS")
    if words[index:index + 1] != ["("] or ")" not in words[index:index + 5]:
        raise Unreadable(f"{where}: cannot read a point at '{' '.join(words[index:index + 4])}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: cannot read point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values):
        if value == "*" and axis < 2:
            if previous is None:
                raise Unreadable(f"{where}: '*' in the first point")
            point.append(previous[axis])
        else:
            point.append(number(value, where) / units)
    return tuple(point), close + 1


def read_points(words, units, where):
    points = []
    index = 0
    while index < len(words):
        point, index = read_point(words, index, units, points[-1] if points else None, where)
        points.append(point)
    return points


def read_component(words, units, where):
    name, master = plain(words[1]), words[2]
    placement = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{where}: cannot read component {name} at '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = read_points(words[index + 2:index + 6], units, where)[0]
            orient = words[index + 6]
            if orient not in ORIENTS:
                raise Unreadable(f"{where}: no orientation of component {name}")
            placement = (master, point, orient)
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        elif keyword == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Unreadable(f"{where}: cannot read + {keyword} of component {name}")
    if placement is None:
        raise Unreadable(f"{where}: memory {name} is not placed")
    return name, placement


def read_special_net(words, units, where):
    """The net's name and its wires and shapes on the supply layer."""
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: cannot read special net {' '.join(words[:2])}")
    name = plain(words[1])
    shapes = []
    index = 2
    while index < len(words) and words[index] == "(" and ")" in words[index:]:
        index = words.index(")", index) + 1
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise Unreadable(f"{where}: cannot read net {name} at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in WIRE_STATUS:
            if keyword == "SHIELD":
                index += 1
            index = read_wiring(words, index, units, name, shapes, where)
        elif keyword in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            end = index
            while end < len(words) and words[end] == "(" and ")" in words[end:]:
                end = words.index(")", end) + 1
            points = read_points(words[index:end], units, where)
            if layer == SUPPLY_LAYER:
                shapes.append((keyword, "-", "-", (point_text(points),)))
            index = end
        elif keyword == "VIA":
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            while index < len(words) and words[index] == "(" and ")" in words[index:]:
                index = words.index(")", index) + 1
        elif keyword in SPECIAL_SKIPPED:
            index += SPECIAL_SKIPPED[keyword]
        elif keyword == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Unreadable(f"{where}: cannot read + {keyword} of net {name}")
    return name, shapes


def read_wiring(words, index, units, net, shapes, where):
    """One wiring statement from its first layer on; returns the index of the
    next '+' that is not part of it. A path that starts on the supply layer
    is one shape: its width, kind and points with the vias among them."""
    while True:
        layer, width = words[index], number(words[index + 1], where) / units
        index += 2
        kind = "-"
        items = []
        previous = None
        while index < len(words):
            word = words[index]
            if word == "+":
                option = words[index + 1] if index + 1 < len(words) else ""
                if option == "SHAPE":
                    kind = words[index + 2]
                elif option not in ("STYLE", "MASK"):
                    break
                index += 3
            elif word == "(":
                previous, index = read_point(words, index, units, previous, where)
                items.append(point_text([previous]))
            elif word == "NEW":
                break
            elif word == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise Unreadable(f"{where}: cannot read a via array in net {net}")
                items.append(" ".join(words[index:index + 7]))
                index += 7
            elif word in ORIENTS and items and not items[-1].startswith("("):
                items[-1] += " " + word
                index += 1
            else:
                items.append(word)
                index += 1
        if previous is None:
            raise Unreadable(f"{where}: wire on {layer} without points in net {net}")
        if layer == SUPPLY_LAYER:
            shapes.append(("WIRE", microns(width), kind, tuple(items)))
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<9} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def size_text(size):
    return f"{microns(size[0])} BY {microns(size[1])}"


def point_text(points):
    return " ".join(f"({' '.join(microns(value) for value in point)})" for point in points)


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {' '.join(microns(value) for value in values)}"
                     for layer, kind, values in shapes)


def wire_text(shape):
    kind, width, use, items = shape
    return " ".join([kind] + [word for word in (width, use) if word != "-"] + list(items))


def port_text(ports):
    return " | ".join(shape_text(port) for port in ports) or "no port"


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def check_outline(report, level, reference):
    macro, ref_macro = level["lef"], reference["lef"]
    die, ref_die = level["def"]["die"], reference["def"]["die"]
    differences = []
    for label, ours, theirs in (("macro", macro["name"], ref_macro["name"]),
                                ("CLASS", macro["class"], ref_macro["class"]),
                                ("SIZE", size_text(macro["size"]), size_text(ref_macro["size"])),
                                ("ORIGIN", size_text(macro["origin"]).replace(" BY", ""),
                                 size_text(ref_macro["origin"]).replace(" BY", "")),
                                ("DIEAREA", point_text(die), point_text(ref_die))):
        if ours != theirs:
            differences.append(f"{label} {ours} against {theirs}")
    if differences:
        report.item("outline", False, "; ".join(differences))
    else:
        report.item("outline", True, f"macro {macro['name']}, SIZE {size_text(macro['size'])}, "
                    f"ORIGIN {size_text(macro['origin']).replace(' BY', '')}, DIEAREA {point_text(die)}")


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}


def supply_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}


def check_pins(report, level, reference):
    pins, ref_pins = level["lef"]["pins"], reference["lef"]["pins"]
    signals, ref_signals = signal_pins(level["lef"]), signal_pins(reference["lef"])
    if not signals or not ref_signals:
        report.item("pins", False, f"no signal pin: {len(signals)} in the level, "
                    f"{len(ref_signals)} in the reference")
        return
    problems = []
    missing, extra = set(ref_pins) - set(pins), set(pins) - set(ref_pins)
    if missing:
        problems.append(f"{len(missing)} missing ({listed(missing)})")
    if extra:
        problems.append(f"{len(extra)} not in the reference ({listed(extra)})")
    for label in ("direction", "use"):
        changed = [name for name in set(pins) & set(ref_pins) if pins[name][label] != ref_pins[name][label]]
        if changed:
            name = sorted(changed)[0]
            problems.append(f"{len(changed)} with another {label} ({name} {pins[name][label]} "
                            f"against {ref_pins[name][label]})")
    moved = sorted(name for name in set(signals) & set(ref_signals)
                   if signals[name]["ports"] != ref_signals[name]["ports"])
    for name in moved[:SHOWN]:
        problems.append(f"{name} {port_text(signals[name]['ports'])} against "
                        f"{port_text(ref_signals[name]['ports'])}")
    if len(moved) > SHOWN:
        problems.append(f"{len(moved) - SHOWN} more pins with other shapes")
    shapes = sum(len(port) for pin in signals.values() for port in pin["ports"])
    if problems:
        report.item("pins", False, "; ".join(problems))
    else:
        report.item("pins", True, f"{len(pins)} pins with equal directions and uses, "
                    f"{len(signals)} signal pins with {shapes} equal port shapes")


def check_memories(report, level, reference):
    memories, ref_memories = level["def"]["memories"], reference["def"]["memories"]
    if not memories or not ref_memories:
        report.item("memories", False, f"no memory: {len(memories)} in the level, "
                    f"{len(ref_memories)} in the reference")
        return
    problems = []
    missing, extra = set(ref_memories) - set(memories), set(memories) - set(ref_memories)
    if missing:
        problems.append(f"{len(missing)} missing ({listed(missing)})")
    if extra:
        problems.append(f"{len(extra)} not in the reference ({listed(extra)})")
    moved = [name for name in sorted(set(memories) & set(ref_memories))
             if memories[name] != ref_memories[name]]
    for name in moved[:SHOWN]:
        (master, point, orient), (ref_master, ref_point, ref_orient) = memories[name], ref_memories[name]
        problems.append(f"{name} {master} at {point_text([point])} {orient} against "
                        f"{ref_master} at {point_text([ref_point])} {ref_orient}")
    if len(moved) > SHOWN:
        problems.append(f"{len(moved) - SHOWN} more memories placed otherwise")
    if problems:
        report.item("memories", False, "; ".join(problems))
    else:
        masters = sorted({placement[0] for placement in memories.values()})
        report.item("memories", True, f"{len(memories)} memories of {len(masters)} masters "
                    f"with equal places and orientations")


def check_supply(report, level, reference):
    pins, ref_pins = supply_pins(level["lef"]), supply_pins(reference["lef"])
    nets, ref_nets = level["def"]["supply"], reference["def"]["supply"]
    problems = []
    if not ref_pins:
        problems.append("no supply pin in the reference abstract")
    if set(pins) != set(ref_pins):
        problems.append(f"supply pins {listed(pins) or 'none'} against {listed(ref_pins) or 'none'}")
    for name in sorted(set(pins) & set(ref_pins)):
        ours, theirs = set(pins[name]["ports"]), set(ref_pins[name]["ports"])
        if ours != theirs:
            shapes = {shape for port in ours for shape in port}
            ref_shapes = {shape for port in theirs for shape in port}
            problems.append(f"{name} {len(shapes - ref_shapes)} shapes not in the reference "
                            f"({shape_text(sorted(shapes - ref_shapes)[:1]) or 'none'}), "
                            f"{len(ref_shapes - shapes)} missing "
                            f"({shape_text(sorted(ref_shapes - shapes)[:1]) or 'none'})")
    if not any(ref_nets.values()):
        problems.append(f"no special wiring on {SUPPLY_LAYER} in the reference layout")
    grid = []
    for name in sorted(set(nets) | set(ref_nets)):
        ours, theirs = nets.get(name, []), ref_nets.get(name, [])
        if not ours and not theirs:
            continue
        if (len(ours), digest(ours)) != (len(theirs), digest(theirs)):
            extra = sorted(set(ours) - set(theirs))
            first = f", first not in the reference {wire_text(extra[0])}" if extra else ""
            problems.append(f"{name} on {SUPPLY_LAYER}: {len(ours)} shapes, digest {digest(ours)} "
                            f"against {len(theirs)}, {digest(theirs)}{first}")
        grid.append(f"{name} {len(ours)} shapes, digest {digest(ours)}")
    if problems:
        report.item("supply", False, "; ".join(problems))
    else:
        rectangles = ", ".join(f"{name} {sum(len(port) for port in pin['ports'])}"
                               for name, pin in sorted(pins.items()))
        report.item("supply", True, f"abstract {rectangles} equal shapes; layout on {SUPPLY_LAYER} "
                    + "; ".join(grid))


def load(lef, def_, memory_masters):
    side = {}
    for key, reader, path in (("lef", read_lef, lef), ("def", read_def, def_)):
        try:
            side[key] = reader(path) if key == "lef" else reader(path, memory_masters)
        except Unreadable as error:
            side[key] = None
            side[key + "_error"] = str(error)
    return side


def macro_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M))
    if not names:
        raise Unreadable(f"no MACRO in {' '.join(paths)}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed layout")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="views of the memories")
    args = parser.parse_args()

    report = Report()
    try:
        memory_masters = macro_names(args.macro_lef)
    except Unreadable as error:
        print(f"ERROR  {error}")
        for name in ("outline", "pins", "memories", "supply"):
            report.item(name, False, "no memory views")
        print(f"{report.passed} passed, {report.failed} failed")
        sys.exit(1)

    print(f"Footprint of {args.lef} and {args.def_file}")
    print(f"against {args.reference_lef} and {args.reference_def}")
    level = load(args.lef, args.def_file, memory_masters)
    reference = load(args.reference_lef, args.reference_def, memory_masters)

    checks = (("outline", check_outline, ("lef", "def")), ("pins", check_pins, ("lef",)),
              ("memories", check_memories, ("def",)), ("supply", check_supply, ("lef", "def")))
    for name, check, needs in checks:
        errors = [side[key + "_error"] for side in (level, reference) for key in needs
                  if side[key] is None]
        if errors:
            report.item(name, False, "; ".join(errors))
        else:
            check(report, level, reference)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
