#!/usr/bin/env python3
# ============================================================================
# mark_layout.py : mark spare clusters, cells and nets on a layout picture
# ============================================================================
"""Draw spare clusters, listed spare cells and the wires of listed nets of a
DEF over a picture of it.

The picture must show exactly the given area of the layout, as the layout
viewer writes it when given that area. A cluster is boxed and named in white
(the pin gap clusters north and south in yellow), a spare is boxed in orange
and named by its cluster, and a net's wires and vias are drawn in white over
the layout, which --dim darkens. Any listed cluster, cell or net that the DEF
lacks stops the script with the picture left as it was. Needs KLayout's
Python module.

    mark_layout.py --image PICTURE.png --area X0 Y0 X1 Y1 --def LAYOUT.def
                   --lef CELLS.lef [MORE.lef ...]
                   [--clusters TABLE] [--spares LIST] [--nets LIST] [--net NAME ...]
                   [--dim FACTOR]

TABLE is the spare cluster table (a header, then cluster x_um y_um first on
each line); LIST of spares holds cluster/role, one a line, for instance
spare_<cluster>_<role>; LIST of nets holds DEF names, one a line.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours and sizes
# ----------------------------------------------------------------------------

BLACK  = 0xFF000000
WHITE  = 0xFFFFFFFF
YELLOW = 0xFFFFE000
ORANGE = 0xFFFF8C00

CLUSTER_COLOUR = WHITE
EDGE_COLOUR    = YELLOW
SPARE_COLOUR   = ORANGE
NET_COLOUR     = WHITE

# Pixels, whatever the picture's scale
CLUSTER_MARGIN = 3
CLUSTER_LINE   = 2
SPARE_MIN      = 7
SPARE_LINE     = 2
WIRE_LINE      = 3
LABEL_HEIGHT   = 13
LABEL_GAP      = 3

# KLayout's built-in sans serif stroke font
LABEL_FONT = 2

EDGE_CLUSTERS = ("north", "south")
SPARE_PREFIX  = "spare_"


class Refused(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_list(path, what):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Refused(f"cannot read {what} {path}: {error.strerror}")
    if not names:
        raise Refused(f"{what} {path} lists nothing")
    return names


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_sizes(paths):
    """Width and height in um of each macro of the LEF files."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Refused(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Refused(f"no macro with a size in {' '.join(paths)}")
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
# Statements that hold wiring
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Wire options with a value, and without
VALUE_KEYS = {"MASK", "TAPERRULE", "STYLE"}
BARE_KEYS  = {"TAPER"}


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.wires = {}


def route_shapes(text, units):
    """Segments, patches and vias in um of one net's DEF text."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments, patches, vias = [], [], []
    routing = False
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYS
            last = None
            index += 3 if routing else 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            last = None
            index += 2
        elif token in VALUE_KEYS:
            index += 2
        elif token in BARE_KEYS:
            index += 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            if token == "RECT" and last is not None:
                dx0, dy0, dx1, dy1 = (int(value) / units for value in values)
                patches.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            elif token == "VIRTUAL":
                last = (int(values[0]) / units, int(values[1]) / units)
            index = close + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                segments.append((last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif token == ";":
            break
        else:
            # A via at the last point
            if last is not None:
                vias.append(last)
            index += 1
    return segments, patches, vias


def read_def(path, nets):
    """Placed components and the wires of the named nets of a DEF."""
    layout = Layout()
    wanted = {plain(name) for name in nets}
    section = None
    net_name, net_text = None, []
    try:
        stream = open(path)
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if layout.units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    layout.units = int(match.group(1))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = PLACEMENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout.components[plain(name)] = (master, int(x) / layout.units,
                                                      int(y) / layout.units, orient)
            elif section == "NETS":
                if net_name is None and words[0] == "-":
                    name = plain(NET_START.match(line).group(1))
                    if name in wanted:
                        net_name, net_text = name, []
                if net_name is not None:
                    net_text.append(line)
                    if line.rstrip().endswith(";"):
                        layout.wires[net_name] = route_shapes(" ".join(net_text), layout.units)
                        net_name = None
    if layout.units is None:
        raise Refused(f"{path} has no UNITS")
    if not layout.components:
        raise Refused(f"{path} has no placed component")
    return layout


def outline(layout, sizes, name):
    """Box in um of a placed component."""
    master, x, y, orient = layout.components[name]
    if master not in sizes:
        raise Refused(f"{name}: cell {master} is in no LEF given")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

def spare_clusters(table, layout, sizes):
    """Box in um of each cluster of the table, around its spare cells.

    The table's point of a cluster must lie in that box; a table from
    another placement than the layout's fails there."""
    points = {}
    for line in read_list(table, "cluster table"):
        words = line.split()
        if words[0] == "cluster":
            continue
        try:
            points[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            raise Refused(f"{table}: '{line}' is not cluster x_um y_um")
    if not points:
        raise Refused(f"cluster table {table} lists no cluster")
    boxes = {name: [] for name in points}
    for component in layout.components:
        if not component.startswith(SPARE_PREFIX):
            continue
        cluster = component[len(SPARE_PREFIX):].split("_", 1)[0]
        if cluster not in boxes:
            raise Refused(f"{component} belongs to no cluster of {table}")
        boxes[cluster].append(outline(layout, sizes, component))
    empty = [name for name, cells in boxes.items() if not cells]
    if empty:
        raise Refused(f"{len(empty)} clusters of {table} have no cell in the layout, such as {empty[0]}")
    clusters = {name: (min(box[0] for box in cells), min(box[1] for box in cells),
                       max(box[2] for box in cells), max(box[3] for box in cells))
                for name, cells in boxes.items()}
    astray = [name for name, (x, y) in points.items()
              if not (clusters[name][0] <= x <= clusters[name][2] and clusters[name][1] <= y <= clusters[name][3])]
    if astray:
        raise Refused(f"{len(astray)} clusters of {table} lie outside their cells in the layout, such as {astray[0]}")
    return clusters


def used_spares(listing, layout, sizes):
    """Box in um of each listed spare, by cluster/role."""
    boxes = {}
    for entry in read_list(listing, "spare list"):
        if "/" not in entry:
            raise Refused(f"{listing}: '{entry}' is not cluster/role")
        cluster, role = entry.split("/", 1)
        name = f"{SPARE_PREFIX}{cluster}_{role}"
        if name not in layout.components:
            raise Refused(f"spare {entry}: no component {name} in the layout")
        boxes[entry] = outline(layout, sizes, name)
    return boxes


class Picture:
    """A layout picture with um to pixel mapping for the marks."""

    def __init__(self, path, area):
        if not os.path.isfile(path):
            raise Refused(f"no picture {path}")
        self.path = path
        self.buffer = lay.PixelBuffer.read_png(path)
        self.width = self.buffer.width()
        self.height = self.buffer.height()
        self.area = area
        x0, y0, x1, y1 = area
        self.scale = self.width / (x1 - x0)
        if abs((y1 - y0) * self.scale - self.height) > 1.5:
            raise Refused(f"{path} is {self.width} x {self.height}, not the area's shape")

    def pixel(self, x, y):
        return ((x - self.area[0]) * self.scale, (self.area[3] - y) * self.scale)

    def pixels(self, box):
        """Columns and rows of a box in um, lowest first."""
        left, top = self.pixel(box[0], box[3])
        right, bottom = self.pixel(box[2], box[1])
        return left, top, right, bottom

    def fill(self, left, top, right, bottom, colour):
        for column in range(max(0, round(left)), min(self.width, round(right) + 1)):
            for row in range(max(0, round(top)), min(self.height, round(bottom) + 1)):
                self.buffer.set_pixel(column, row, colour)

    def frame(self, left, top, right, bottom, line, colour):
        self.fill(left - 1, top - 1, right + 1, top + line, BLACK)
        self.fill(left - 1, bottom - line, right + 1, bottom + 1, BLACK)
        self.fill(left - 1, top - 1, left + line, bottom + 1, BLACK)
        self.fill(right - line, top - 1, right + 1, bottom + 1, BLACK)
        self.fill(left, top, right, top + line - 1, colour)
        self.fill(left, bottom - line + 1, right, bottom, colour)
        self.fill(left, top, left + line - 1, bottom, colour)
        self.fill(right - line + 1, top, right, bottom, colour)

    def dim(self, factor):
        for row in range(self.height):
            for column in range(self.width):
                value = self.buffer.pixel(column, row)
                red = int(((value >> 16) & 0xFF) * factor)
                green = int(((value >> 8) & 0xFF) * factor)
                blue = int((value & 0xFF) * factor)
                self.buffer.set_pixel(column, row, 0xFF000000 | red << 16 | green << 8 | blue)

    def holds(self, box):
        left, top, right, bottom = self.pixels(box)
        return left >= 0 and top >= 0 and right < self.width and bottom < self.height

    def write(self):
        self.buffer.write_png(self.path)


def box_mark(picture, box, margin, least, line, colour):
    """Frame around a box, no less than least pixels a side."""
    left, top, right, bottom = picture.pixels(box)
    left, top, right, bottom = left - margin, top - margin, right + margin, bottom + margin
    column, row = (left + right) / 2, (top + bottom) / 2
    half = max(least / 2, (right - left) / 2), max(least / 2, (bottom - top) / 2)
    picture.frame(column - half[0], row - half[1], column + half[0], row + half[1], line, colour)
    return column - half[0], row - half[1], column + half[0], row + half[1]


def net_boxes(shapes):
    """Boxes in um of a net's segments and patches."""
    segments, patches, vias = shapes
    return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) for x0, y0, x1, y1 in segments] + patches


def wire_marks(picture, shapes, colour):
    """Wires, patches and vias of the nets, edged in black."""
    half = WIRE_LINE / 2
    for edge, shade in ((1, BLACK), (0, colour)):
        for segments, patches, vias in shapes:
            for x0, y0, x1, y1 in segments:
                left, top, right, bottom = picture.pixels((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                picture.fill(left - half - edge, top - half - edge, right + half + edge, bottom + half + edge, shade)
            for box in patches:
                left, top, right, bottom = picture.pixels(box)
                picture.fill(left - edge, top - edge, right + edge, bottom + edge, shade)
            for x, y in vias:
                column, row = picture.pixel(x, y)
                picture.fill(column - half - 1 - edge, row - half - 1 - edge,
                             column + half + 1 + edge, row + half + 1 + edge, shade)


# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

def label_marks(picture, labels):
    """Names in a stroke font, edged in black, centred above their points.

    KLayout renders the names alone on a black ground over exactly the
    picture's area; every lit pixel of that rendering is a stroke."""
    if not labels:
        return
    size = LABEL_HEIGHT / picture.scale
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("LABELS")
    layer = layout.layer(1, 0)
    for text, column, row, colour in labels:
        x = picture.area[0] + column / picture.scale
        y = picture.area[3] - row / picture.scale
        label = db.DText(text, db.DTrans(db.DVector(x, y)), size, LABEL_FONT)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layer).insert(label)
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    node = lay.LayerPropertiesNode()
    node.source = "1/0"
    node.frame_color = 0xFFFFFF
    node.fill_color = 0xFFFFFF
    view.clear_layers()
    view.insert_layer(view.begin_layers(), node)
    x0, y0, x1, y1 = picture.area
    strokes = view.get_pixels_with_options(picture.width, picture.height, 1, 1, 0, db.DBox(x0, y0, x1, y1))

    for text, column, row, colour in labels:
        reach = int(len(text) * LABEL_HEIGHT) // 2 + 4
        lit = []
        for scan_column in range(max(0, int(column) - reach), min(picture.width, int(column) + reach)):
            for scan_row in range(max(0, int(row) - 2 * LABEL_HEIGHT), min(picture.height, int(row) + 4)):
                if strokes.pixel(scan_column, scan_row) & 0xFFFFFF:
                    lit.append((scan_column, scan_row))
        if not lit:
            raise Refused(f"label {text} did not render")
        for scan_column, scan_row in lit:
            picture.fill(scan_column - 1, scan_row - 1, scan_column + 1, scan_row + 1, BLACK)
        for scan_column, scan_row in lit:
            picture.buffer.set_pixel(scan_column, scan_row, colour)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--image", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", help="spare cluster table; each cluster boxed and named")
    parser.add_argument("--spares", help="spares as cluster/role; each boxed")
    parser.add_argument("--nets", help="DEF net names; their wires drawn")
    parser.add_argument("--net", action="append", default=[], help="one more net to draw, by DEF name")
    parser.add_argument("--dim", type=float, default=1.0, help="layout brightness under the marks, 0 to 1")
    args = parser.parse_args()
    if not (args.clusters or args.spares or args.nets or args.net):
        parser.error("nothing to mark: give --clusters, --spares, --nets or --net")

    try:
        nets = (read_list(args.nets, "net list") if args.nets else []) + args.net
        sizes = read_sizes(args.lef)
        layout = read_def(args.def_path, nets)
        picture = Picture(args.image, args.area)

        clusters = spare_clusters(args.clusters, layout, sizes) if args.clusters else {}
        spares = used_spares(args.spares, layout, sizes) if args.spares else {}
        missing = [name for name in nets if plain(name) not in layout.wires]
        if missing:
            raise Refused(f"{len(missing)} listed nets not in {args.def_path}, such as {missing[0]}")
        bare = [name for name in nets if not any(layout.wires[plain(name)])]
        if bare:
            raise Refused(f"{len(bare)} listed nets have no wires in {args.def_path}, such as {bare[0]}")
    except Refused as error:
        sys.exit(f"mark_layout: {error}")

    if args.dim < 1.0:
        picture.dim(args.dim)

    labels = []
    wire_marks(picture, [layout.wires[plain(name)] for name in nets], NET_COLOUR)
    for name, box in clusters.items():
        colour = EDGE_COLOUR if name in EDGE_CLUSTERS else CLUSTER_COLOUR
        left, top, right, bottom = box_mark(picture, box, CLUSTER_MARGIN, 2 * CLUSTER_MARGIN, CLUSTER_LINE, colour)
        labels.append((name, (left + right) / 2, top - LABEL_GAP, colour))
    # One name for each cluster that lends spares
    lenders = {}
    for entry, box in spares.items():
        left, top, right, bottom = box_mark(picture, box, 1, SPARE_MIN, SPARE_LINE, SPARE_COLOUR)
        cluster = entry.split("/", 1)[0]
        spread = lenders.get(cluster, (left, top, right))
        lenders[cluster] = (min(spread[0], left), min(spread[1], top), max(spread[2], right))
    for cluster, (left, top, right) in lenders.items():
        labels.append((cluster, (left + right) / 2, top - LABEL_GAP, SPARE_COLOUR))
    visible = [label for label in labels if 0 <= label[1] < picture.width and 0 <= label[2] < picture.height]
    try:
        label_marks(picture, visible)
    except Refused as error:
        sys.exit(f"mark_layout: {error}")
    picture.write()

    whole = sum(1 for name in nets if all(picture.holds(box) for box in net_boxes(layout.wires[plain(name)])))
    parts = []
    if clusters:
        parts.append(f"{len(clusters)} clusters")
    if spares:
        parts.append(f"{len(spares)} spares")
    if nets:
        parts.append(f"{len(nets)} nets ({whole} wholly in the picture)")
    print(f"mark_layout: {', '.join(parts)} marked on {args.image}")


if __name__ == "__main__":
    main()
