#!/usr/bin/env python3
# ============================================================================
# probe_table.py : table of the held-clock reset probe
# ============================================================================
"""Read the runs of the held-clock reset probe and print their table.

    probe_table.py --dir DIR --periods P.. --offsets O.. --positions S..
                   --released-check TEXT --must-fire PERIOD

Each case PERIOD_OFFSET_POSITION has a log and an exit status for the
released and the corrected clocking unit. A unit's check fired when the
run exited with an error and its log names the check's place in the file.
The script fails if a case is missing or cannot be read, if a divided
period was short, if the corrected check fired, or if the released check
never fired at the period given by --must-fire.
"""

import argparse
import os
import re
import sys

RESULT = re.compile(
    r"^PROBE period_ns=(?P<period>[0-9.]+) offset=(?P<offset>-?\d+) position=(?P<position>\w+) "
    r"edges_across=(?P<edges>-?\d+) gap_across_ns=(?P<gap>[0-9.-]+) min_qtr_ns=(?P<qtr>[0-9.]+) "
    r"min_half_ns=(?P<half>[0-9.]+) short=(?P<short>yes|no)$", re.M)


def read_run(base, unit, check):
    """Result line and whether the unit's check fired, or an error text."""
    try:
        with open(f"{base}.{unit}.txt") as log_file:
            log = log_file.read()
        with open(f"{base}.{unit}.status") as status_file:
            status = int(status_file.read().strip())
    except (OSError, ValueError) as error:
        return None, None, f"{unit}: {error}"
    results = RESULT.findall(log)
    if len(results) != 1:
        return None, None, f"{unit}: {len(results)} result lines in {base}.{unit}.txt"
    named = check in log
    if status != 0 and not named:
        return None, None, f"{unit}: exit {status} without {check} in {base}.{unit}.txt"
    if status == 0 and named:
        return None, None, f"{unit}: exit 0 with {check} in {base}.{unit}.txt"
    return RESULT.search(log).groupdict(), status != 0, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--offsets", nargs="+", type=int, required=True)
    parser.add_argument("--positions", nargs="+", required=True)
    parser.add_argument("--released-check", required=True)
    parser.add_argument("--must-fire", required=True)
    args = parser.parse_args()
    if not args.released_check:
        sys.exit("reset_hold_probe: no place of the released check")

    # the corrected check stands at another line of the same file
    corrected_check = args.released_check.rsplit(":", 2)[0] + ":"

    errors = []
    rows = []
    fired = {period: [] for period in args.periods}
    for period in args.periods:
        for offset in args.offsets:
            for position in args.positions:
                base = os.path.join(args.dir, f"{period}_{offset}_{position}")
                released, released_fired, error = read_run(base, "released", args.released_check)
                if error:
                    errors.append(error)
                    continue
                corrected, corrected_fired, error = read_run(base, "corrected", corrected_check)
                if error:
                    errors.append(error)
                    continue
                asked = (float(period), offset, position)
                for result in (released, corrected):
                    if (float(result["period"]), int(result["offset"]), result["position"]) != asked:
                        errors.append(f"{base}: the result line names another case")
                if any(released[key] != corrected[key] for key in ("edges", "gap", "qtr", "half")):
                    errors.append(f"{base}: the two units gave other clocks")
                if released["short"] == "yes" or corrected["short"] == "yes":
                    errors.append(f"{base}: a divided period was short")
                if corrected_fired:
                    errors.append(f"{base}: the corrected check fired")
                if released_fired:
                    fired[period].append(f"offset {offset} {position}")
                rows.append((period, offset, position, released["edges"], released["gap"],
                             released["qtr"], released["half"], released["short"],
                             "fires" if released_fired else "holds",
                             "fires" if corrected_fired else "holds"))

    header = ("period_ns", "offset", "position", "edges_across", "gap_across_ns",
              "min_qtr_ns", "min_half_ns", "short", "released", "corrected")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))

    for period in args.periods:
        where = ", ".join(fired[period]) if fired[period] else "no offset"
        print(f"reset_hold_probe: at {period} ns the released check fires at {where}")
    if not fired.get(args.must_fire):
        errors.append(f"the released check never fired at {args.must_fire} ns")
    for error in errors:
        print(f"reset_hold_probe: {error}")
    if errors:
        sys.exit(1)
    print(f"reset_hold_probe: {len(rows)} cases read, no divided period short, the corrected check holds")


if __name__ == "__main__":
    main()
