#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by unit, cell class and register
# ============================================================================
"""Split the sign-off power figure of one level and list clock-gating candidates."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = ["g_engine[0].u_engine", "g_engine[1].u_engine", "g_engine[2].u_engine", "u_track",
         "u_regen", "u_track_code", "u_correlator", "u_ingest", "u_estimator", "u_combiner",
         "u_ring", "u_clocking", "top"]
CLASSES = ["clock", "flops", "combinational", "memories", "other"]
FIGURES = ["power", "clock", "sequential", "combinational", "macro", "pad", "leakage",
           "internal", "switching"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KEYWORDS = {"module", "input", "output", "inout", "wire"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
FLOP = re.compile(r"sg13g2_(sdfrbp|dfrbp|sdfbbp|dllrq|dlhrq|dlhq|dllq)")
GATE = re.compile(r"sg13g2_s?lgcp")
TREE = re.compile(r"sg13g2_(buf|inv|dlygate|mux2)")
OTHER = re.compile(r"sg13g2_(fill|decap|antenna|tie|tap)")
STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
REGISTER = re.compile(r"(\[\d+\])?(\$_\w+)?$")
TOLERANCE = 0.001
EVERY_EDGE = 0.02


class Refused(Exception):
    pass


def read_lines(folder, name):
    try:
        with open(os.path.join(folder, name)) as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise Refused(f"cannot read {name}: {error.strerror}")


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Refused(f"{where}: '{text}' is not a finite number")
    return value


def unit_of(instance):
    return instance.split("/", 1)[0] if "/" in instance else "top"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_figures(folder):
    try:
        document = json.loads("\n".join(read_lines(folder, "report.json")))
    except ValueError as error:
        raise Refused(f"report.json is not JSON: {error}")
    checks = document.get("checks") if isinstance(document, dict) else None
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict):
        raise Refused("report.json has no power section")
    if not isinstance(power.get("figures"), dict):
        raise Refused("report.json has no power figures")
    figures = {}
    for name in FIGURES + ["workload"]:
        key = {"power": "power_mw", "workload": "workload_ns"}.get(name, f"{name}_power_mw")
        entry = power["figures"].get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Refused(f"report.json has no power figure {key}")
        figures[name] = float(value)
    return figures


def read_instances(folder):
    name = "power/instances.tsv"
    lines = read_lines(folder, name)
    if lines[0].split("\t") != HEADER:
        raise Refused(f"{name}: the header is not {' '.join(HEADER)}")
    lines = lines[:-1] if lines[-1] == "" else lines
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Refused(f"{name} line {number}: {len(fields)} fields, not {len(HEADER)}")
        rows[fields[0]] = (fields[1], [finite(text, f"{name} line {number}") * 1e3 for text in fields[2:]])
    return rows


def read_activity(folder):
    activity = {}
    for number, line in enumerate(read_lines(folder, "activity/activity.tcl"), 1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.fullmatch(line)
            if not match:
                raise Refused(f"activity/activity.tcl line {number}: cannot read it")
            rate = finite(match.group(2), f"activity/activity.tcl line {number}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if "clk_main" not in activity:
        raise Refused("activity/activity.tcl has no activity for clk_main")
    return activity


def read_netlist(folder):
    cells = {}
    for text in "\n".join(read_lines(folder, "layout/final.v")).split(";"):
        words = text.split()
        if not words or words[0] in KEYWORDS or words == ["endmodule"]:
            continue
        match = STATEMENT.fullmatch(text)
        if not match:
            raise Refused(f"layout/final.v: cannot read the statement '{' '.join(words)[:60]}'")
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_network(cells):
    """Each clock cell with the unit it is charged to."""
    driver, loads, sinks = {}, defaultdict(list), []
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.endswith("DOUT"):
                driver[net] = name
            else:
                loads[net].append(name)
            if (FLOP.match(cell) and pin in CLOCK_PINS) or \
                    (cell.startswith("RM_") and pin.endswith("_CLK") and "BIST" not in pin):
                sinks.append(net)

    # Back from the clock pins
    clock, stack, seen = set(), list(sinks), set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell, pins = cells[name]
        if GATE.match(cell) or TREE.match(cell):
            clock.add(name)
            stack += [pins[pin] for pin in ("A", "A0", "A1", "CLK") if pin in pins]

    # Flops and memories below each cell
    # A memory counts a millionth of a flop, so that memories decide only
    # where no flop is below.
    below = {}
    def votes(name):
        if name not in below:
            below[name] = Counter()
            for load in [load for pin, net in cells[name][1].items() if pin in OUTPUTS for load in loads[net]]:
                if load in clock:
                    below[name].update(votes(load))
                elif FLOP.match(cells[load][0]) or cells[load][0].startswith("RM_"):
                    below[name][unit_of(load)] += 1 if FLOP.match(cells[load][0]) else 1e-6
        return below[name]

    charged = {name: unit_of(name) for name in clock}
    for name in [name for name in clock if "/" not in name and votes(name)]:
        charged[name] = min(votes(name).items(), key=lambda item: (-item[1], item[0]))[0]
    return charged


# ----------------------------------------------------------------------------
# Splits
# ----------------------------------------------------------------------------

def unit_split(instances, charged, figures):
    power, count = defaultdict(float), Counter()
    sums = [0.0] * 4
    for name, (cell, values) in instances.items():
        if name in charged or GATE.match(cell):
            unit, kind = charged.get(name, unit_of(name)), "clock"
        else:
            unit = unit_of(name)
            kind = "memories" if cell.startswith("RM_") else "flops" if FLOP.match(cell) else \
                "other" if OTHER.match(cell) else "combinational"
        power[unit, kind] += values[3]
        count[unit, kind] += 1
        sums = [total + value for total, value in zip(sums, values)]
    checks = [("instance total", sums[3], figures["power"]), ("internal", sums[0], figures["internal"]),
              ("switching", sums[1], figures["switching"]), ("leakage", sums[2], figures["leakage"]),
              ("table total", sum(power.values()), figures["power"]),
              ("report's group", sum(figures[name] for name in FIGURES[1:6]), figures["power"])]
    for label, value, reference in checks:
        if abs(value - reference) > TOLERANCE * abs(reference):
            raise Refused(f"the {label} sum, {value:.4f} mW, is not the report's {reference:.4f} mW")
    return power, count


def register_split(cells, instances, activity, load_rate):
    clock_rate = activity["clk_main"]
    registers = defaultdict(list)
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        if name not in instances:
            raise Refused(f"{name} has no row in power/instances.tsv")
        rates = []
        for pin in (next((pin for pin in pins if pin in CLOCK_PINS), "CLK"), "Q"):
            key = f"{name.replace('/', '.')}.{pin}"
            if pin not in pins or key not in activity:
                raise Refused(f"no activity for the {pin} net of {name} ({pins.get(pin, 'not connected')})")
            rates.append(activity[key])
        if abs(rates[0] - clock_rate) <= EVERY_EDGE * clock_rate:
            bits = registers[unit_of(name), REGISTER.sub("", name)]
            bits.append((instances[name][1][3], rates[1] * 2 / clock_rate))
    listed = []
    for (unit, name), bits in registers.items():
        high = max(rate for power, rate in bits)
        kind = "candidate" if high <= load_rate else "rotating" if high > 0.5 else "loaded"
        listed.append((unit, name, len(bits), sum(power for power, rate in bits), high,
                       sum(rate for power, rate in bits) / len(bits), kind))
    return sorted(listed, key=lambda item: (-item[3], item[1]))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(head, rows, groups=(), total=None):
    every = [head] + rows + ([total] if total else [])
    widths = [max(len(str(row[index])) for row in every) for index in range(len(head))]
    for label, first, span in groups:
        widths[first] += max(0, len(label) - sum(widths[first:first + span]) - 2 * (span - 1))
    form = lambda row: "  ".join(f"{str(text):{'<' if index == 0 else '>'}{widths[index]}}"
                                 for index, text in enumerate(row)).rstrip()
    line = ""
    for label, first, span in groups:
        line = line.ljust(sum(widths[:first + span]) + 2 * (first + span - 1) - len(label)) + label
    rule = "-" * len(form(head))
    lines = [line] * bool(groups) + [form(head), rule] + [form(row) for row in rows]
    return lines + ([rule, form(total)] if total else [])


def report(folder, figures, instances, power, count, charged, listed, activity, load_rate):
    units = UNITS + sorted({unit for unit, kind in count} - set(UNITS))
    total = sum(power.values())
    moved = [name for name, unit in charged.items() if "/" not in name and unit != "top"]
    rows = [[name, f"{figures[name]:.3f}", f"{100 * figures[name] / figures['power']:.1f}"] for name in FIGURES]
    lines = [f"Power split of {folder}",
             f"clk_main {activity['clk_main']:.6g} transitions/s ({2e9 / activity['clk_main']:.3f} ns a cycle), "
             f"workload {figures['workload']:.0f} ns", "", "Power by class, from the report", ""]
    lines += table(["class", "mW", "%"], rows)
    sheet = [["section", "unit", "name", "cells", "mw", "percent", "change_max", "change_mean", "kind"]]
    sheet += [["class", "", name, "", mw, percent, "", "", ""] for name, mw, percent in rows]

    # Units and cell classes
    rows = []
    for unit in units + ["total"]:
        row = [unit]
        for kind in CLASSES:
            keys = [key for key in power if key[1] == kind and unit in (key[0], "total")]
            row += [f"{sum(power[key] for key in keys):.3f}", sum(count[key] for key in keys)]
        mw = sum(power[key] for key in power if unit in (key[0], "total"))
        row += [f"{mw:.3f}", sum(row[2::2]), f"{100 * mw / total:.1f}"]
        rows.append(row)
        sheet += [["unit", unit, kind, row[2 + 2 * index], row[1 + 2 * index], row[13] * (kind == "total"),
                   "", "", ""]
                  for index, kind in enumerate(CLASSES + ["total"])]
    groups = [(kind, 1 + 2 * index, 2) for index, kind in enumerate(CLASSES + ["total"])]
    lines += ["", "Power by unit and cell class", ""]
    lines += table(["unit"] + ["mW", "cells"] * 6 + ["%"], rows[:-1], groups, rows[-1])
    lines += ["",
              f"The table adds to {total:.3f} mW in {rows[-1][12]} cells, within 0.1 % of the report's "
              f"{figures['power']:.3f} mW.",
              "Clock cells are the buffers, delay cells and multiplexers that drive flop, latch or memory",
              "clock pins, and all clock gates. Each top-level one is charged to the unit that holds most of",
              "the flops below it, or most of the memories where no flop is below. This moved "
              f"{len(moved)} cells of",
              f"{sum(instances[name][1][3] for name in moved):.3f} mW out of top. All clock cells add to "
              f"{sum(power[key] for key in power if key[1] == 'clock'):.3f} mW, the report's clock group to "
              f"{figures['clock']:.3f} mW."]

    # Registers clocked on every edge
    rows = []
    for unit in units:
        row = [unit]
        for kinds in (("candidate", "rotating", "loaded"), ("candidate",), ("rotating",)):
            chosen = [item for item in listed if item[0] == unit and item[6] in kinds]
            row += [len(chosen), sum(item[2] for item in chosen), f"{sum(item[3] for item in chosen):.3f}"]
        rows.append(row)
    flops = sum(count[key] for key in count if key[1] == "flops")
    lines += ["", f"Registers clocked on every clk_main edge, {sum(row[2] for row in rows)} of {flops} flops "
              "and latches, by unit", ""]
    lines += table(["unit"] + ["registers", "bits", "mW"] * 3, rows,
                   [("every cycle", 1, 3), (f"candidates, at most {load_rate:g}", 4, 3),
                    ("rotating, above 0.5", 7, 3)])
    for title, kind, shown in [(f"The 40 largest candidates, changing in at most {load_rate:g} of the cycles",
                                "candidate", 40),
                               ("Rotating state, changing in more than half the cycles", "rotating", None)]:
        chosen = [item for item in listed if item[6] == kind][:shown]
        lines += ["", title, ""]
        lines += table(["register", "bits", "mW", "change max", "change mean"],
                       [[item[1], item[2], f"{item[3]:.3f}", f"{item[4]:.3f}", f"{item[5]:.3f}"]
                        for item in chosen])
    sheet += [["register", unit, name, bits, f"{mw:.4f}", "", f"{high:.4f}", f"{mean:.4f}", kind]
              for unit, name, bits, mw, high, mean, kind in listed]
    lines += ["",
              "The change rate is the Q transitions of a bit for each clk_main cycle, read at the flop's Q pin,",
              "and a register is placed by its busiest bit. The activity counts changes of Q only, so a load of",
              "an equal value is not seen, and the rate is a lower bound of the load rate."]
    return lines, sheet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of one sign-off run")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--csv", help="tables as CSV, by default beside the report")
    parser.add_argument("--load-rate", type=float, default=0.25)
    args = parser.parse_args()
    csv_path = args.csv or os.path.splitext(args.out)[0] + ".csv"
    for path in [path for path in (args.out, csv_path) if os.path.exists(path)]:
        os.remove(path)
    try:
        figures = read_figures(args.folder)
        instances = read_instances(args.folder)
        activity = read_activity(args.folder)
        cells = read_netlist(args.folder)
        charged = clock_network(cells)
        power, count = unit_split(instances, charged, figures)
        listed = register_split(cells, instances, activity, args.load_rate)
    except Refused as error:
        print(f"power_split: {error}")
        sys.exit(1)
    lines, sheet = report(args.folder, figures, instances, power, count, charged, listed, activity,
                          args.load_rate)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(csv_path, "w", newline="") as stream:
        csv.writer(stream).writerows(sheet)


if __name__ == "__main__":
    main()
