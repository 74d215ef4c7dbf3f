#!/usr/bin/env python3
# ============================================================================
# apply_table.py : table of the parameter apply probe
# ============================================================================
"""Read the runs of the parameter apply probe and print their table."""

import argparse
import os
import re
import sys

RESULT = re.compile(
    r"^PROBE case=(?P<case>\S+) slot=(?P<slot>\S+) load=(?P<load>[01]) start=(?P<start>\w+) "
    r"cut=(?P<cut>\w+) idle=(?P<idle>\d) stopped=(?P<stopped>\d+) apply=(?P<apply>\S+) "
    r"applies=(?P<sent>\d+)/(?P<wanted>\d+) samples=(?P<samples>\d+) late_seen=(?P<late_seen>\d+) "
    r"early_seen=(?P<early_seen>\d+) before_test=(?P<before_test>\d+) "
    r"before_release=(?P<before_release>\d+) test_model=(?P<test_model>\d+) "
    r"test_release=(?P<test_release>\d+) release_model=(?P<release_model>\d+) "
    r"test_fit=(?P<test_fit>\w+) release_fit=(?P<release_fit>\w+)$")
FIRST = re.compile(r"^MISMATCH case=(?P<case>\S+) against (?P<reference>the model|release 1\.2): (?P<text>.*)$")
ENGINES = 3
SYNTH_SLOTS = 4 * ENGINES
FIT_TEXT = {"on_time": "on time", "late": "one slot late", "early": "one slot early", "none": "no shift"}


def case_name(slot, load, start, cut, idle):
    tag = "all" if slot == "all" else "%02d" % int(slot)
    ending = "none" if cut == "none" else "%s%s" % (cut, idle)
    return "s%s_%s_%s_%s" % (tag, "load" if load == "1" else "keep", start, ending)


def read_case(folder, fields):
    """Result fields and first mismatches of one case, or a reason it did not run."""
    slot, load, start, cut, idle = fields
    name = case_name(slot, load, start, cut, idle)
    base = os.path.join(folder, name)
    try:
        with open(base + ".txt") as log_file:
            log = log_file.read().splitlines()
        with open(base + ".status") as status_file:
            status = int(status_file.read().strip())
    except (OSError, ValueError) as error:
        return name, None, None, "not run: %s" % error
    if status != 0:
        said = [line.strip() for line in log if "probe:" in line or "Error" in line or "rror:" in line]
        return name, None, None, "not run: the simulator exited %d (%s)" % (
            status, said[0] if said else "no message")
    results = [RESULT.match(line) for line in log if line.startswith("PROBE ")]
    if len(results) != 1 or results[0] is None:
        return name, None, None, "not run: %d result lines, %d read" % (
            len(results), sum(1 for result in results if result))
    result = results[0].groupdict()
    if (result["case"], result["slot"], result["load"], result["start"], result["cut"], result["idle"]) != \
            (name, slot, load, start, cut, idle):
        return name, None, None, "not run: the result line names another case"
    first = {}
    for line in log:
        match = FIRST.match(line)
        if match and match.group("case") == name:
            first.setdefault(match.group("reference"), match.group("text"))
    return name, result, first, None


def judge(result, first, known_early):
    """Reasons a case fails, empty if it passes."""
    reasons = []
    count = {key: int(result[key]) for key in (
        "sent", "wanted", "samples", "late_seen", "early_seen", "before_test", "before_release",
        "test_model", "test_release", "release_model", "stopped")}
    flagged = SYNTH_SLOTS if result["slot"] == "all" else 1
    stopped = 0 if result["start"] == "running" else ENGINES
    cut_copy = result["cut"] == "apply"

    # stimulus
    if count["sent"] != count["wanted"] or count["wanted"] != flagged:
        reasons.append("not run: %d of %d applies reached the engines" % (count["sent"], flagged))
    if count["stopped"] != stopped:
        reasons.append("not run: %d engines stopped before the commit, %d wanted" % (count["stopped"], stopped))
    if count["samples"] == 0:
        reasons.append("not run: no sample compared")
    if count["late_seen"] == 0 or count["early_seen"] == 0:
        reasons.append("not run: the case cannot tell a shifted apply from an on-time one")
    if count["before_release"] or (not cut_copy and count["release_model"]):
        reasons.append("release 1.2 differs from the model, so the stimulus is outside the model")

    # engine under test against the model, and a listed early apply
    if count["before_test"]:
        reasons.append("the engine under test differs from the model before the probe's commit; first at %s"
                       % first.get("the model", "?"))
    elif result["case"] in known_early:
        if result["test_fit"] != "early":
            reasons.append("the engine under test does not apply exactly one slot early, as listed")
    elif count["test_model"]:
        shift = {"late": "applies one slot late", "early": "applies one slot early"}.get(
            result["test_fit"], "differs from the model")
        reasons.append("the engine under test %s; first at %s" % (shift, first.get("the model", "?")))

    # release 1.2 is a second reference where it follows the model
    if count["test_release"] and not count["release_model"] and not count["before_test"] \
            and result["case"] not in known_early:
        reasons.append("the engine under test differs from release 1.2; first at %s"
                       % first.get("release 1.2", "?"))
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--known-early", help="cases in which the engine under test must apply one slot early")
    args = parser.parse_args()

    known_early = set()
    if args.known_early:
        try:
            with open(args.known_early) as known_file:
                known_early = {line.split("#")[0].strip() for line in known_file} - {""}
        except OSError as error:
            sys.exit("apply_probe: %s" % error)
        if not known_early:
            print("apply_probe: the list %s of early applies is empty" % args.known_early)
            print("PROBE FAIL")
            sys.exit(1)

    try:
        with open(args.cases) as cases_file:
            cases = [line.split() for line in cases_file if line.strip()]
    except OSError as error:
        sys.exit("apply_probe: %s" % error)
    if not cases or any(len(fields) != 5 for fields in cases):
        print("apply_probe: the case list %s is empty or unreadable" % args.cases)
        print("PROBE FAIL")
        sys.exit(1)

    header = ("case", "engine.channel", "load", "start", "cut", "apply", "stopped", "samples",
              "model", "release_1.2", "release_vs_model", "verdict")
    rows = []
    failures = []
    notes = []
    for fields in cases:
        name, result, first, error = read_case(args.dir, fields)
        slot, load, start, cut, idle = fields
        where = "all" if slot == "all" else "%d.%d" % (int(slot) // 4, int(slot) % 4)
        if error:
            failures.append((name, error))
            rows.append((name, where, load, start, cut if cut == "none" else cut + idle,
                         "-", "-", "-", "-", "-", "-", "FAIL"))
            continue
        reasons = judge(result, first, known_early)
        failures.extend((name, reason) for reason in reasons)
        model_text = "%s %s" % (int(result["before_test"]) + int(result["test_model"]),
                                FIT_TEXT[result["test_fit"]])
        release_text = "%s %s" % (result["release_model"], FIT_TEXT[result["release_fit"]])
        if name in known_early:
            model_text += " (listed)"
        if int(result["release_model"]):
            release_text += " (shown)"
            notes.append("%s: release 1.2 applies %s against the model's epoch slot c + 2"
                         % (name, FIT_TEXT[result["release_fit"]]))
        rows.append((name, where, load, start, cut if cut == "none" else cut + idle, result["apply"],
                     result["stopped"], result["samples"], model_text, result["test_release"], release_text,
                     "FAIL" if reasons else "pass"))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    for note in notes:
        print("apply_probe: %s" % note)
    for name, reason in failures:
        print("FAIL  %s  %s" % (name, reason))
    missing = known_early - {row[0] for row in rows}
    failures.extend((name, "not run: a listed case is not in the case list") for name in sorted(missing))
    failed = len({name for name, _ in failures})
    print("apply_probe: %d cases, %d failed" % (len(rows), failed))
    if failures:
        print("PROBE FAIL")
        sys.exit(1)
    print("PROBE PASS")


if __name__ == "__main__":
    main()
