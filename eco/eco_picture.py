#!/usr/bin/env python3
"""Draws the ECO's changes on the routed top: the whole die and the changed area, as PNG files.

Cells are drawn from the DEFs' placements and the LEFs' sizes: start cells in grey, cells that the
ECO added in red, resized ones in blue, and the cells that it removed as black outlines where they
stood in the start layout. Macros and partitions are dark outlines.
"""
import argparse
import pathlib
import re
import struct
import sys
import zlib

GREY = (200, 200, 200)
RED = (220, 30, 30)
BLUE = (30, 60, 230)
BLACK = (0, 0, 0)
MACRO = (90, 90, 90)
WHITE = (255, 255, 255)


def read_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                kinds[macro] = words[1]
    return sizes, kinds


def read_def(path):
    """Die box in microns and components: name -> (master, x, y, orientation)."""
    units = 1000.0
    die = None
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = pattern.match(pending)
                    if match:
                        name = match.group(1).replace("\\", "")
                        components[name] = (match.group(2), int(match.group(3)) / units,
                                            int(match.group(4)) / units, match.group(5))
                    pending = ""
    if die is None:
        raise SystemExit(f"eco_picture: no DIEAREA in {path}")
    return die, components


class Image:
    def __init__(self, area, width):
        self.x0, self.y0, x1, y1 = area
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = max(1, int((y1 - self.y0) * self.scale))
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def box(self, x, y, w, h, colour, outline=False, grow=0):
        left = int((x - self.x0) * self.scale) - grow
        right = max(left + 1, int((x + w - self.x0) * self.scale) + grow)
        top = self.height - int((y + h - self.y0) * self.scale) - grow
        bottom = max(top + 1, self.height - int((y - self.y0) * self.scale) + grow)
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        for row in range(top, bottom):
            for column in range(left, right):
                if outline and top < row < bottom - 1 and left < column < right - 1:
                    continue
                offset = 3 * (row * self.width + column)
                self.pixels[offset:offset + 3] = bytes(colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * r:3 * self.width * (r + 1)])
                        for r in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                                       + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def names(path):
    return {line.strip().replace("\\", "") for line in pathlib.Path(path).read_text().splitlines() if line.strip()}


def draw(image, components, sizes, kinds, added, resized, removed_cells, grow):
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes or kinds.get(master) == "CORE" and master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if kinds.get(master) == "BLOCK":
            image.box(x, y, w, h, MACRO, outline=True)
        elif name not in added and name not in resized:
            image.box(x, y, w, h, GREY)
    for master, x, y, w, h in removed_cells:
        image.box(x, y, w, h, BLACK, outline=True, grow=grow)
    for name in sorted(added | resized):
        master, x, y, _ = components[name]
        w, h = sizes[master]
        image.box(x, y, w, h, RED if name in added else BLUE, grow=grow)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--resized", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--die-image", required=True)
    parser.add_argument("--area-image", required=True)
    args = parser.parse_args()

    sizes, kinds = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    _, start = read_def(args.start_def)
    added, resized, removed = names(args.added), names(args.resized), names(args.removed)
    missing = sorted((added | resized) - set(components)) + sorted(removed - set(start))
    if missing:
        raise SystemExit(f"eco_picture: not in the DEFs: {missing[:5]}")
    removed_cells = [(start[n][0], start[n][1], start[n][2], *sizes[start[n][0]]) for n in sorted(removed)]

    whole = Image(die, 2000)
    draw(whole, components, sizes, kinds, added, resized, removed_cells, grow=2)
    whole.write(args.die_image)

    changed = [components[n][1:3] for n in added | resized] + [cell[1:3] for cell in removed_cells]
    xs = [x for x, _ in changed]
    ys = [y for _, y in changed]
    area = (min(xs) - 5, min(ys) - 5, max(xs) + 5, max(ys) + 5)
    zoom = Image(area, 1600)
    draw(zoom, components, sizes, kinds, added, resized, removed_cells, grow=0)
    zoom.write(args.area_image)
    print(f"eco_picture: {len(added)} added, {len(resized)} resized, {len(removed)} removed; "
          f"changed area {area[0]:.1f} {area[1]:.1f} {area[2]:.1f} {area[3]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
