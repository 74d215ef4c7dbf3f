#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================
"""Scan chains of a gate-level netlist, traced from each scan output back to its scan input.

Exits 1 if a chain is broken or disagrees with the stitch report, and 2 if an
input is missing or a statement cannot be read.
"""

import argparse
import re
import sys

SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
LATCH_DATA_PIN = "D"
LATCH_GATE_PIN = "GATE_N"
INVERTING = re.compile(r"^sg13g2_inv_\d+$")
PASSING = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(paths):
    """Output pins of every module in the models, by module name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.findall(r"\w+", declaration))
            outputs[name] = pins
    if not outputs:
        raise Unreadable("no module in the cell models")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value[1:] if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.stream = list(tokens(read_text(path), path))
        self.index = 0
        self.parse()

    def peek(self):
        if self.index >= len(self.stream):
            raise Unreadable(f"{self.path}: ends inside a statement")
        return self.stream[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise Unreadable(f"{self.path}:{line}: expected '{expected}', read '{value}'")
        self.index += 1
        return value

    def net(self):
        """A net, a bit of a bus or a constant, as one name."""
        kind, value, line = self.peek()
        if kind not in ("name", "escaped", "number"):
            raise Unreadable(f"{self.path}:{line}: expected a net, read '{value}'")
        self.index += 1
        if kind != "number" and self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            value = f"{value}[{bit}]"
        return value

    def expression(self):
        """A pin's connection: nothing, a net, or a concatenation, most significant bit first."""
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] != "{":
            return [self.net()]
        self.take("{")
        nets = [self.net()]
        while self.peek()[1] == ",":
            self.take(",")
            nets.append(self.net())
        self.take("}")
        return nets

    def parse(self):
        self.take("module")
        self.top = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, word, line = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                target = self.net()
                self.take("=")
                self.assigns[target] = self.net()
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise Unreadable(f"{self.path}:{line}: cannot read statement at '{word}'")
        if self.index != len(self.stream):
            raise Unreadable(f"{self.path}: text after endmodule")

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        names = [self.take()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        if direction == "wire":
            return
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                step = -1 if width[0] >= width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self):
        cell = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Unreadable(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)


def drivers(netlist, outputs):
    """The driver of every net: an instance and pin, or an input port."""
    found = {}
    missing = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            missing.add(cell)
            continue
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                continue
            for net in nets:
                if net in found:
                    raise Broken(f"net {net} has two drivers")
                found[net] = ("cell", name, pin)
    if missing:
        raise Unreadable(f"cells without a model: {', '.join(sorted(missing)[:5])}")
    for port, direction in netlist.ports.items():
        if direction == "input":
            found[port] = ("port", port, None)
    for target, source in netlist.assigns.items():
        found[target] = ("assign", source, None)
    return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(netlist, driven_by, index, scan_in, scan_out):
    """Flops, lockup latches and inversions from scan_in[index] to scan_out[index]."""
    net = f"{scan_out}[{index}]"
    if netlist.ports.get(net) != "output":
        raise Broken(f"no output port {net}")
    flops, latches, inversions = [], [], 0
    seen = set()
    while True:
        if net in seen:
            raise Broken(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in driven_by:
            raise Broken(f"chain {index}: net {net} has no driver")
        kind, name, pin = driven_by[net]
        if kind == "port":
            if name != f"{scan_in}[{index}]":
                raise Broken(f"chain {index} begins at port {name}")
            break
        if kind == "assign":
            net = name
            continue
        cell, pins = netlist.instances[name]
        if SCAN_DATA_PIN in pins and SCAN_ENABLE_PIN in pins:
            flops.append(name)
            net = single(pins, SCAN_DATA_PIN, name)
        elif LATCH_GATE_PIN in pins and LATCH_DATA_PIN in pins:
            latches.append(name)
            net = single(pins, LATCH_DATA_PIN, name)
        elif INVERTING.match(cell) or PASSING.match(cell):
            inputs = [p for p in pins if p != pin]
            if len(inputs) != 1:
                raise Broken(f"chain {index} passes {cell} {name} with {len(inputs)} inputs")
            inversions += bool(INVERTING.match(cell))
            net = single(pins, inputs[0], name)
        else:
            raise Broken(f"chain {index} passes {cell} {name}, which is neither flop, latch nor buffer")
    flops.reverse()
    latches.reverse()
    return flops, latches, inversions


def single(pins, pin, name):
    nets = pins.get(pin, [])
    if len(nets) != 1:
        raise Broken(f"{name}/{pin} is not connected to one net")
    return nets[0]


def read_stitch_report(path):
    """Flop and lockup counts of each chain as the stitching wrote them."""
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)", line.strip())
        if match:
            current = int(match.group(1))
            chains[current] = {"flops": int(match.group(2)), "cells": 0}
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["cells"] += 1
        else:
            raise Unreadable(f"{path}:{number}: cannot read: {line.strip()}")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stitch-report", help="chains as written by the stitching, to compare")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--arguments", required=True, help="simulator plusargs to write")
    args = parser.parse_args()

    try:
        outputs = read_models(args.models)
        netlist = Netlist(args.netlist)
        driven_by = drivers(netlist, outputs)
        count = sum(1 for port in netlist.ports if re.fullmatch(rf"{args.scan_out}\[\d+\]", port))
        if count == 0:
            raise Broken(f"the netlist has no {args.scan_out} port")
        chains = [trace(netlist, driven_by, index, args.scan_in, args.scan_out) for index in range(count)]
        stitched = read_stitch_report(args.stitch_report) if args.stitch_report else None
    except Unreadable as error:
        print(f"ERROR  {error}")
        sys.exit(2)
    except Broken as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    failed = 0
    with open(args.table, "w") as table:
        table.write(f"netlist {args.netlist}\n")
        table.write(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverted':>8}  {'first flop':<60} last flop\n")
        for index, (flops, latches, inversions) in enumerate(chains):
            table.write(f"{index:>5} {len(flops):>6} {len(latches):>7} {inversions % 2:>8}  "
                        f"{flops[0] if flops else '-':<60} {flops[-1] if flops else '-'}\n")
    for index, (flops, latches, inversions) in enumerate(chains):
        verdict = "PASS"
        detail = f"{len(flops)} flops, {len(latches)} lockup latches"
        if not flops:
            verdict, detail = "FAIL", "no flop"
        if stitched is not None:
            expected = stitched.get(index)
            if expected is None:
                verdict, detail = "FAIL", "not in the stitch report"
            elif (expected["flops"], expected["cells"]) != (len(flops), len(flops) + len(latches)):
                verdict = "FAIL"
                detail += (f"; the stitch report has {expected['flops']} flops and "
                           f"{expected['cells'] - expected['flops']} lockup latches")
            else:
                detail += ", as stitched"
        failed += verdict == "FAIL"
        print(f"{verdict}  chain {index:<3} {detail}")
    if stitched is not None and set(stitched) != set(range(count)):
        print(f"FAIL  the stitch report has {len(stitched)} chains, the netlist {count}")
        failed += 1

    with open(args.arguments, "w") as plusargs:
        plusargs.write(f"+scan_chains={count}\n")
        for index, (flops, latches, inversions) in enumerate(chains):
            plusargs.write(f"+scan_length{index}={len(flops)}\n")
            plusargs.write(f"+scan_inverted{index}={inversions % 2}\n")
    print(f"{count} chains traced, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
