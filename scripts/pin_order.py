#!/usr/bin/env python3
"""Pin order of a routed level from its DEF: every signal pin by edge and offset, then the supply straps.

pin_order.py DEF OUT [--supply-layer LAYER]
"""
import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# Interfaces by port name, first match wins. A pin that matches none stops the script.
INTERFACES = {
    "hix_top": (
        (r"key_", "key stream"),
        (r"res_", "results"),
        (r"fl_req_", "flash request"),
        (r"fl_rsp_|fl_idle$", "flash response"),
        (r"ahb_", "AHB"),
        (r"scan_", "scan"),
        (r"bist_", "BIST"),
        (r"(clk|hclk)$", "clock"),
        (r"(rst_n|hresetn)$", "reset"),
    ),
    "hix_bank": (
        (r"req_credit$", "credit"),
        (r"req_", "request"),
        (r"rsp_", "response"),
        (r"scan_", "scan"),
        (r"bist_", "BIST"),
        (r"clk$", "clock"),
        (r"rst_n$", "reset"),
    ),
}

# DEF orientations as (x, y) -> (x', y') on a pin's own shape
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def fail(text):
    sys.exit(f"pin_order: {text}")


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and section):
        fail(f"{path} lacks DESIGN, UNITS, DIEAREA or PINS")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    pins = []
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not head or not direction:
            fail(f"pin statement not understood: {' '.join(statement.split()[:8])}")
        shapes = []
        # Every port has its own shapes and its own place.
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if layers and not place:
                fail(f"pin {head.group(1)} has a shape but no place")
            for layer, *corners in layers:
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                turn = TURNS[orientation]
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, (x + min(a[0], b[0])) / units, (y + min(a[1], b[1])) / units,
                               (x + max(a[0], b[0])) / units, (y + max(a[1], b[1])) / units))
        if not shapes:
            fail(f"pin {head.group(1)} has no shape")
        pins.append((head.group(1), direction.group(1).lower(), use.group(1) if use else "SIGNAL", shapes))
    return design.group(1), die, pins


def interface_of(level, name):
    for pattern, interface in INTERFACES[level]:
        if re.match(pattern, name):
            return interface
    fail(f"pin {name} of {level} belongs to no known interface")


def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = (centre_x - die[0], centre_y - die[1], die[2] - centre_x, die[3] - centre_y)
    return EDGES[distances.index(min(distances))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--supply-layer", help="the layer whose supply shapes are listed (default: all)")
    arguments = parser.parse_args()

    level, die, pins = read_def(arguments.def_file)
    if level not in INTERFACES:
        fail(f"no interfaces known for {level}")
    rows = []
    straps = []
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            for layer, *box in shapes:
                if arguments.supply_layer in (None, layer):
                    straps.append((name, layer, box))
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 - die[1] if edge in ("west", "east") else (box[0] + box[2]) / 2 - die[0]
        width = box[3] - box[1] if edge in ("west", "east") else box[2] - box[0]
        depth = box[2] - box[0] if edge in ("west", "east") else box[3] - box[1]
        rows.append((EDGES.index(edge), along, name, direction, layer, width, depth, interface_of(level, name), edge))
    if arguments.supply_layer and not straps:
        fail(f"no supply shape on {arguments.supply_layer}")
    rows.sort()

    counts = {}
    with open(arguments.out, "w") as out:
        out.write(f"# Pin order of {level}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                  f"written by scripts/pin_order.py from {arguments.def_file.rsplit('/', 1)[-1]}\n")
        out.write("# Offsets are the pin's centre along its edge, from the south end of the west and east edges\n"
                  "# and from the west end of the south and north edges. Width is along the edge, depth into the die.\n")
        out.write("# edge offset_um pin direction layer width_um depth_um interface\n")
        for _, along, name, direction, layer, width, depth, interface, edge in rows:
            out.write(f"{edge} {along:.3f} {name} {direction} {layer} {width:.3f} {depth:.3f} {interface}\n")
            counts.setdefault((edge, interface), 0)
            counts[(edge, interface)] += 1
        out.write("# supply net layer orientation centre_um width_um from_um to_um\n")
        for name, layer, box in sorted(straps, key=lambda strap: (strap[0], strap[1], strap[2])):
            upright = box[3] - box[1] > box[2] - box[0]
            centre = (box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2
            width = box[2] - box[0] if upright else box[3] - box[1]
            start, end = (box[1], box[3]) if upright else (box[0], box[2])
            out.write(f"supply {name} {layer} {'vertical' if upright else 'horizontal'} {centre:.3f} {width:.3f} "
                      f"{start:.3f} {end:.3f}\n")
        out.write("# count edge interface\n")
        for (edge, interface), count in sorted(counts.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
            out.write(f"# {count} {edge} {interface}\n")
    print(f"pin_order: {len(rows)} signal pins and {len(straps)} supply shapes of {level} written to {arguments.out}")


if __name__ == "__main__":
    main()
