#!/usr/bin/env python3
"""Static drop map of a level from sign-off's per-pin voltage tables, as a PNG.

usage: drop_map.py IR_FOLDER SUPPLY_V WIDTH_UM HEIGHT_UM OUT.png [SCALE_MV]

Each pixel (1 um) shows the worst drop of the pins inside it, VDD on the left and VSS on the right,
from dark blue (no drop) to red (SCALE_MV, or the worst drop of both rails if it is not given).
"""
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def worst_drop(path, supply, power, width, height):
    grid = np.full((height, width), np.nan)
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if power else volts
            x = min(int(float(row["X location"])), width - 1)
            y = min(int(float(row["Y location"])), height - 1)
            if np.isnan(grid[y, x]) or drop > grid[y, x]:
                grid[y, x] = drop
    return grid


def colour(grid, scale):
    # blue, cyan, green, yellow, red
    stops = np.array([[20, 30, 120], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 20, 20]], float)
    level = np.clip(np.nan_to_num(grid, nan=0.0) / scale, 0, 1) * (len(stops) - 1)
    low = np.floor(level).astype(int).clip(0, len(stops) - 2)
    part = (level - low)[..., None]
    rgb = stops[low] * (1 - part) + stops[low + 1] * part
    rgb[np.isnan(grid)] = [255, 255, 255]
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    supply = float(sys.argv[2])
    width = int(float(sys.argv[3])) + 1
    height = int(float(sys.argv[4])) + 1
    maps = []
    for net, power in (("VDD", True), ("VSS", False)):
        table = folder / f"{net}.voltage.csv"
        if not table.is_file():
            sys.exit(f"drop_map: {table} is missing")
        maps.append(worst_drop(table, supply, power, width, height))
    scale = max(np.nanmax(grid) for grid in maps)
    if not np.isfinite(scale) or scale <= 0:
        sys.exit("drop_map: no pin voltages read")
    if len(sys.argv) == 7:
        scale = float(sys.argv[6]) / 1000

    # grow each pin to 3 x 3 um, so that single pins stay visible at a small size
    shown = []
    for grid in maps:
        padded = np.pad(np.nan_to_num(grid, nan=-1.0), 1, constant_values=-1.0)
        grown = np.max([padded[dy:dy + grid.shape[0], dx:dx + grid.shape[1]]
                        for dy in range(3) for dx in range(3)], axis=0)
        grown[grown < 0] = np.nan
        shown.append(colour(grown[::-1], scale))
    gap = np.full((height, 8, 3), 255, np.uint8)
    write_png(sys.argv[5], np.concatenate([shown[0], gap, shown[1]], axis=1))
    for net, grid in zip(("VDD", "VSS"), maps):
        print(f"{net} worst drop {1000 * np.nanmax(grid):.2f} mV "
              f"({100 * np.nanmax(grid) / supply:.2f}% of {supply} V)")
    print(f"scale top {1000 * scale:.2f} mV")


if __name__ == "__main__":
    main()
