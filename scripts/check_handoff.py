#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off constraints, abstract and timing views
# ============================================================================
"""Hand-off SDC, LEF and Liberty views of the routed block.

Exits 1 if a check fails or a timing session cannot run, and 2 if an input is
missing or cannot be read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.005
CORNERS = ("slow", "fast")
SESSION_TIMEOUT_S = 900

FREE_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"

# Operating point of each Liberty view: volts, degrees.
CORNER_POINTS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}

# Commands that a plain SDC may hold, and the queries inside its brackets.
SDC_COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator",
    "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_case_analysis",
    "set_load", "set_driving_cell", "set_drive", "set_input_transition",
    "set_port_fanout_number", "set_fanout_load", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_data_check", "set_min_pulse_width",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_max_area", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_ideal_network", "set_ideal_latency",
    "set_ideal_transition", "set_resistance", "set_logic_zero",
    "set_logic_one", "set_logic_dc", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "all_inputs", "all_outputs",
    "all_clocks", "all_registers", "list",
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        self.say(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)


# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

def sdc_commands(text):
    """(line number, command) with continuations joined and comments left out."""
    commands = []
    current, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not current:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append((start, current + line))
        current = ""
    if current:
        commands.append((start, current))
    return commands


def plain_offences(text):
    """Each place where the SDC asks Tcl for more than a literal command."""
    offences = []
    for number, command in sdc_commands(text):
        if not command.split():
            continue
        first = command.split()[0]
        if first not in SDC_COMMANDS:
            offences.append(f"line {number}: command {first}")
            continue
        depth = 0
        index = 0
        while index < len(command):
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                if depth == 0 and command.startswith("{*}", index):
                    offences.append(f"line {number}: argument expansion {{*}}")
                depth += 1
            elif char == "}":
                depth -= 1
                if depth < 0:
                    offences.append(f"line {number}: unbalanced brace")
                    break
            elif depth == 0 and char == "$":
                offences.append(f"line {number}: variable {command[index:index + 20].split()[0]}")
            elif depth == 0 and char == ";":
                offences.append(f"line {number}: second command after ';'")
            elif depth == 0 and char == "[":
                query = re.match(r"\s*([\w:]+)", command[index + 1:])
                name = query.group(1) if query else "?"
                if name not in SDC_QUERIES:
                    offences.append(f"line {number}: [{name} ...]")
            index += 1
        if depth > 0:
            offences.append(f"line {number}: unbalanced brace")
    return offences


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

SESSION = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design {top}
{before}
puts "@@ read begin"
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "@@ read error [string map {{\\n {{ }}}} $message]"
  exit 1
}}
puts "@@ read end"
{after}
foreach {{check delay}} {{setup max hold min}} {{
  puts "@@ $check worst [worst_slack -$delay]"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {{
    set clock [get_property $path endpoint_clock]
    set name [expr {{$clock eq "" ? "none" : [get_name $clock]}}]
    puts "@@ $check clock $name [get_property $path slack]"
  }}
}}
"""

# The project's constraints are read as sign-off reads them, after the
# parasitics and with the tree built. A load set after the parasitics is
# timed wrongly until they are read again.
PROJECT_BEFORE = "read_spef {{{spef}}}\nset ::clock_tree_built 1"
PROJECT_AFTER = "read_spef {{{spef}}}"
HANDOFF_BEFORE = ""
HANDOFF_AFTER = "read_spef {{{spef}}}"


def session_text(kind, sdc, libs, args):
    before, after = (PROJECT_BEFORE, PROJECT_AFTER) if kind == "project" else \
        (HANDOFF_BEFORE, HANDOFF_AFTER)
    spef = os.path.abspath(args.spef)
    return SESSION.format(
        libs=" ".join(os.path.abspath(lib) for lib in libs),
        netlist=os.path.abspath(args.netlist), top=args.top, sdc=os.path.abspath(sdc),
        before=before.format(spef=spef), after=after.format(spef=spef))


def run_session(kind, mode, corner, sdc, libs, args):
    """Log lines and figures of one session: read state, warnings, slacks."""
    base = os.path.join(args.out, f"{mode}_{corner}_{kind}")
    with open(base + ".tcl", "w") as stream:
        stream.write(session_text(kind, sdc, libs, args))
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", base + ".tcl"]
    result = {"kind": kind, "mode": mode, "corner": corner, "log": base + ".log"}
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_TIMEOUT_S, cwd=args.out)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output, code = output + f"\n@@ timeout after {SESSION_TIMEOUT_S} s\n", None
    except OSError as error:
        output, code = f"@@ cannot start {args.sta}: {error.strerror}\n", None
    with open(result["log"], "w") as stream:
        stream.write(output)

    result.update(code=code, read=None, warnings=[], worst={}, clocks={})
    reading = False
    for line in output.splitlines():
        if line.startswith("@@ read begin"):
            reading = True
        elif line.startswith("@@ read end"):
            reading, result["read"] = False, "ok"
        elif line.startswith("@@ read error"):
            reading, result["read"] = False, line[len("@@ read error "):]
        elif reading and re.match(r"(Warning|Error)", line):
            result["warnings"].append(line.strip())
        else:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "@@" and fields[2] == "worst":
                result["worst"][fields[1]] = float(fields[3])
            elif len(fields) == 5 and fields[0] == "@@" and fields[2] == "clock":
                check, clock, slack = fields[1], fields[3], float(fields[4])
                known = result["clocks"].setdefault(check, {})
                known[clock] = min(slack, known.get(clock, slack))
    if result["read"] is None:
        tail = [line for line in output.splitlines() if line.strip()][-1:]
        result["failure"] = "session ended before the constraints were read" + \
            (f": {tail[0]}" if tail else "")
    elif code != 0:
        result["failure"] = f"session exit {code}"
    elif set(result["worst"]) != {"setup", "hold"}:
        result["failure"] = "no worst slack in the log"
    return result


def compare(report, mode, corner, handoff, project):
    log = f"({os.path.basename(handoff['log'])})"
    if handoff["read"] is None:
        report.item(f"read {mode} {corner}", False, f"{handoff['failure']} {log}")
    elif handoff["read"] != "ok":
        report.item(f"read {mode} {corner}", False, f"error: {handoff['read']} {log}")
    elif handoff["warnings"]:
        report.item(f"read {mode} {corner}", False,
                    f"{len(handoff['warnings'])} warnings, first: {handoff['warnings'][0]}")
    else:
        report.item(f"read {mode} {corner}", True, "no error or warning")

    untimed = None
    if handoff["read"] != "ok" or handoff.get("failure"):
        untimed = f"hand-off session: {handoff.get('failure') or 'constraints not read'} {log}"
    elif project["read"] != "ok" or project.get("failure"):
        untimed = (f"project session: {project.get('failure') or project['read']} "
                   f"({os.path.basename(project['log'])})")
    for check in ("setup", "hold"):
        if untimed:
            report.item(f"{check} {mode} {corner}", False, untimed)
            continue
        worst = handoff["worst"][check] - project["worst"][check]
        ours, theirs = handoff["clocks"].get(check, {}), project["clocks"].get(check, {})
        apart = [clock for clock in sorted(set(ours) | set(theirs))
                 if clock not in ours or clock not in theirs
                 or abs(ours[clock] - theirs[clock]) > TOLERANCE_NS]
        ok = abs(worst) <= TOLERANCE_NS and not apart
        detail = (f"{handoff['worst'][check]:.4f} against {project['worst'][check]:.4f} ns, "
                  f"{worst * 1000:+.1f} ps")
        for clock in apart[:3]:
            detail += f"; {clock} " + (f"{ours[clock]:.4f} against {theirs[clock]:.4f}"
                                       if clock in ours and clock in theirs else
                                       "in one session only")
        report.item(f"{check} {mode} {corner}", ok, detail)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def netlist_ports(path, top):
    """Port bits and directions of the top module of a flat netlist."""
    text = read_text(path)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb is None or msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"no ports in module {top} of {path}")
    return ports


def lef_macro(path, top):
    """Pins (direction, use, layers with shapes) and obstruction layers of a macro."""
    text = read_text(path)
    bare_text = "\n".join(line.split("#")[0] for line in text.splitlines())
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$",
                      bare_text, re.S | re.M)
    if not macro:
        raise Unreadable(f"no MACRO {top} in {path}")
    pins, obstructions = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1),
                                 re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        layers = set()
        for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\s*$", body, re.S | re.M):
            for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", port, re.S):
                if re.search(r"\b(RECT|POLYGON)\b", shapes):
                    layers.add(layer)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                      layers)
    for body in re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", macro.group(1), re.S | re.M):
        obstructions |= set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return text, pins, obstructions


def check_lef(report, args):
    text, pins, obstructions = lef_macro(args.lef, args.top)

    free = [number for number, line in enumerate(text.splitlines(), 1)
            if re.search(rf"\b{FREE_LAYER}\b", line.split("#")[0])]
    report.item("lef topmetal2", not free,
                f"{FREE_LAYER} on {len(free)} lines, first {free[0]}" if free else
                f"no {FREE_LAYER} shape, pin or obstruction")

    ports = netlist_ports(args.netlist, args.top)
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals)
                    if signals[name][0].lower() != ports[name])
    bare = sorted(name for name, pin in signals.items() if not pin[2])
    problems = [f"{len(group)} {what}, first {group[0]}" for group, what in (
        (missing, "ports without a pin"), (extra, "pins without a port"),
        (turned, "pins of the wrong direction"), (bare, "pins without a shape")) if group]
    report.item("lef pins", not problems,
                "; ".join(problems) if problems else
                f"{len(signals)} signal pins, one for each port bit of the netlist")

    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    uses = {pin[1] for pin in supplies.values()}
    stray = sorted(f"{name} on {', '.join(sorted(pin[2] - {SUPPLY_LAYER}))}"
                   for name, pin in supplies.items() if pin[2] - {SUPPLY_LAYER})
    empty = sorted(name for name, pin in supplies.items() if SUPPLY_LAYER not in pin[2])
    ok = uses == {"POWER", "GROUND"} and not stray and not empty
    report.item("lef supply", ok,
                f"{', '.join(sorted(supplies))} on {SUPPLY_LAYER} only" if ok else
                f"uses {', '.join(sorted(uses)) or 'none'}; off {SUPPLY_LAYER}: "
                f"{', '.join(stray) or 'none'}; without {SUPPLY_LAYER}: {', '.join(empty) or 'none'}")

    report.item("lef obstructions", bool(obstructions),
                f"on {', '.join(sorted(obstructions))}" if obstructions else "no OBS layer")


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

def group_body(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Unreadable("unbalanced braces in a Liberty group")


def liberty_view(path, top):
    """Operating point, and each pin's direction and least clock-to-output time."""
    text = read_text(path)
    point = []
    for name in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\b{name}\s*:\s*([-+\d.eE]+)", text)
        if not found:
            raise Unreadable(f"no {name} in {path}")
        point.append(float(found.group(1)))
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        raise Unreadable(f"no cell {top} in {path}")
    body = group_body(text, cell.end())
    pins = {}
    for pin in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)', body):
        content = group_body(body, pin.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", content)
        times = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)", content):
            arc = group_body(content, timing.end())
            if re.search(r"\btiming_type\s*:\s*\"?rising_edge\b", arc):
                rise = re.search(r'\bcell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-\d.eE+]+)',
                                 arc)
                if rise:
                    times.append(float(rise.group(1)))
        pins[pin.group(1)] = (direction.group(1) if direction else "", min(times, default=None))
    return tuple(point), pins


def check_liberty(report, args):
    ports = netlist_ports(args.netlist, args.top)
    views = {}
    for corner, path in args.liberty:
        if corner not in CORNER_POINTS:
            raise Unreadable(f"no corner {corner}: {', '.join(CORNER_POINTS)}")
        point, pins = liberty_view(path, args.top)
        views[corner] = pins
        voltage, temperature = CORNER_POINTS[corner]
        missing = sorted(set(ports) - set(pins))
        ok = point == (voltage, temperature) and not missing
        detail = f"{point[0]:g} V {point[1]:g} C, {len(set(ports) & set(pins))} of {len(ports)} ports"
        if point != (voltage, temperature):
            detail += f"; the {corner} corner is {voltage:g} V {temperature:g} C"
        if missing:
            detail += f"; no pin for {missing[0]}"
        report.item(f"liberty {corner}", ok, detail)

    if set(views) != {"slow", "fast"}:
        return
    # The fast view must hold fast-corner times, and not the slow corner's.
    compared = []
    for name, (direction, slow) in views["slow"].items():
        fast = views["fast"].get(name, ("", None))[1]
        if direction == "output" and slow is not None and fast is not None:
            compared.append((fast / slow, name, fast, slow))
    if not compared:
        report.item("liberty fast outputs", False, "no output with a clock arc in both views")
        return
    ratio, name, fast, slow = max(compared)
    report.item("liberty fast outputs", ratio < 1.0,
                f"{len(compared)} outputs, the closest {name} at {fast:.3f} fast against "
                f"{slow:.3f} slow ns")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs=2, action="append", default=[],
                        metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--mode", nargs=3, action="append", default=[],
                        metavar=("NAME", "HANDOFF_SDC", "PROJECT_SDC"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        if not args.mode and not args.lef and not args.liberty:
            raise Unreadable("nothing to check: give --mode, --lef or --liberty")
        os.makedirs(args.out, exist_ok=True)
        args.out = os.path.abspath(args.out)
        libraries = {"slow": args.slow_libs, "fast": args.fast_libs}
        inputs = [args.netlist] + ([args.lef] if args.lef else [])
        inputs += [path for _, path in args.liberty]
        if args.mode:
            inputs += [args.spef] + args.slow_libs + args.fast_libs
            inputs += [path for mode in args.mode for path in mode[1:]]
            if not args.spef or not args.slow_libs or not args.fast_libs:
                raise Unreadable("--mode needs --spef, --slow-libs and --fast-libs")
        for path in inputs:
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")

        report.say("Hand-off check")
        report.say(f"  netlist     {args.netlist}")
        if args.mode:
            report.say(f"  parasitics  {args.spef}")
            for name, handoff, project in args.mode:
                report.say(f"  {name:<11} {handoff} against {project}")
        if args.lef:
            report.say(f"  abstract    {args.lef}")
        for corner, path in args.liberty:
            report.say(f"  {corner:<11} {path}")
        report.say("")

        for name, handoff, _ in args.mode:
            offences = plain_offences(read_text(handoff))
            report.item(f"plain {name}", not offences,
                        f"{len(offences)} offences, first {offences[0]}" if offences else
                        "SDC commands with literal values only")

        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for name, handoff, project in args.mode:
                for corner in CORNERS:
                    for kind, sdc in (("handoff", handoff), ("project", project)):
                        sessions[name, corner, kind] = pool.submit(
                            run_session, kind, name, corner, sdc, libraries[corner], args)
            for name, _, _ in args.mode:
                for corner in CORNERS:
                    compare(report, name, corner, sessions[name, corner, "handoff"].result(),
                            sessions[name, corner, "project"].result())

        if args.lef:
            check_lef(report, args)
        if args.liberty:
            check_liberty(report, args)
    except Unreadable as error:
        report.say(f"ERROR  {error}")
        report.say(f"{report.passed} passed, {report.failed + 1} failed")
        return 2

    report.say("")
    report.say(f"{report.passed} passed, {report.failed} failed")
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
