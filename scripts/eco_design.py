#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================
"""Print the design description of a patched copy of the RTL and bench.

Paths in the description count from the project's root, so the RTL, bench
and model paths of the patched description are moved into the copy. The
specification and flow entries stay with the project.

    eco_design.py PATCHED_DESIGN.json COPY_FOLDER
"""

import json
import os
import sys


def moved(paths, folder):
    return [os.path.join(folder, path) for path in paths]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, folder = sys.argv[1:]
    with open(source) as stream:
        design = json.load(stream)
    design["files"] = moved(design["files"], folder)
    design["inc"] = moved(design.get("inc", []), folder)
    bench = design["bench"]
    bench["files"] = moved(bench["files"], folder)
    bench["inc"] = moved(bench.get("inc", []), folder)
    design["model"] = os.path.join(folder, design["model"])
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing from the copy")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
