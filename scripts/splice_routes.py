#!/usr/bin/env python3
# ============================================================================
# splice_routes.py : routed ECO nets spliced into the patched DEF
# ============================================================================
"""Replace the listed nets of a patched DEF with their routed entries.

The routed DEF comes from a session in which every other net was held as
a special net, so only the listed nets are taken from it. Each listed net
must have the same pins in both files and must be routed in the second.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(lines, path):
    """Start and end line of each net of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                sys.exit("splice_routes: %s ends its NETS section inside net %s" % (path, name))
            return entries
        if not inside:
            continue
        if start is None:
            match = NET_START.match(line)
            if not match:
                sys.exit("splice_routes: %s line %d is not a net: %s" % (path, number + 1, line.strip()))
            start, name = number, match.group(1)
        if line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    sys.exit("splice_routes: %s has no complete NETS section" % path)


def pins_of(text):
    """The pins of a net entry, from its first line up to its first option."""
    head = text.split("+", 1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="patched DEF with the listed nets unrouted")
    parser.add_argument("--routes", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.into) as stream:
            into = stream.read().splitlines(keepends=True)
        with open(args.routes) as stream:
            routes = stream.read().splitlines(keepends=True)
        with open(args.nets) as stream:
            names = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        sys.exit("splice_routes: %s" % error)
    if not names:
        sys.exit("splice_routes: no net in %s" % args.nets)

    into_entries = net_entries(into, args.into)
    route_entries = net_entries(routes, args.routes)
    replacement = {}
    for name in names:
        def_name = name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")
        key = name if name in into_entries else def_name
        if key not in into_entries:
            sys.exit("splice_routes: net %s is not in %s" % (name, args.into))
        if key not in route_entries:
            sys.exit("splice_routes: net %s is not a regular net of %s" % (name, args.routes))
        start, end = into_entries[key]
        route_start, route_end = route_entries[key]
        old = "".join(into[start:end + 1])
        new = "".join(routes[route_start:route_end + 1])
        if pins_of(old) != pins_of(new):
            sys.exit("splice_routes: net %s has other pins in %s" % (name, args.routes))
        if len(pins_of(new)) > 1 and "+ ROUTED" not in new:
            sys.exit("splice_routes: net %s is not routed in %s" % (name, args.routes))
        replacement[start] = (end, new)

    with open(args.out, "w") as stream:
        number = 0
        while number < len(into):
            if number in replacement:
                end, new = replacement[number]
                stream.write(new)
                number = end + 1
            else:
                stream.write(into[number])
                number += 1
    print("splice_routes: %d nets spliced into %s" % (len(replacement), args.out))


if __name__ == "__main__":
    main()
