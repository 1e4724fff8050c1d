#!/usr/bin/env python3
"""Writes the pin order of a level from its final DEF: one line a signal pin, by edge and position.

pin_order.py DEF OUT
"""
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order: no PINS section in {path}")
    pins = []
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"LAYER (\S+)", statement)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"DIRECTION (\S+)", statement)
        if not (layer and place and direction):
            sys.exit(f"pin_order: pin {name.group(1)} has no layer, place or direction")
        pins.append((name.group(1), direction.group(1).lower(), layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    distances = (x - die[0], y - die[1], die[2] - x, die[3] - y)
    return EDGES[distances.index(min(distances))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, die, pins = read_def(sys.argv[1])
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, name, direction, layer, x, y, edge))
    rows.sort()
    with open(sys.argv[2], "w") as out:
        out.write(f"# pin order of {sys.argv[1].rsplit('/', 1)[-1]}, written by scripts/pin_order.py\n")
        out.write("# edge  position_um  pin  direction  layer  x_um  y_um\n")
        for _, along, name, direction, layer, x, y, edge in rows:
            out.write(f"{edge} {along / units:.3f} {name} {direction} {layer} {x / units:.3f} {y / units:.3f}\n")
    print(f"pin_order: {len(rows)} pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
