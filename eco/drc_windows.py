#!/usr/bin/env python3
"""Lists the windows that one of sign-off's sampled DRC runs checked, from their GDS files.

Prints the number of windows, their share of the die, and the windows that meet a given area
(the ECO's changed area), so that the draws of several runs can be compared. A window's extent is
estimated from its shapes, to within the width of a wire or cell that crosses its edge. Needs the klayout
module (run with $PYTHON_EXE).
"""
import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_folder", nargs="+", help="sign-off runs' drc folders; several are reported together too")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cells", nargs=2, action="append", default=[], metavar=("DEF", "NAMES"),
                        help="a DEF and a file of cell names in it, one a line (the ECO's added, resized or "
                             "removed cells); the footprints of all such cells are the changed cells' area")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the cells' sizes, with --cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    draws = []
    for folder in args.drc_folder:
        files = sorted(pathlib.Path(folder).glob("window*.gds"),
                       key=lambda path: int(re.search(r"(\d+)", path.name).group(1)))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {folder}")
        boxes = []
        for path in files:
            layout = kdb.Layout()
            layout.read(str(path))
            top = layout.top_cell()
            # A window keeps whole the wires and cells that cross its edge, so its own extent is
            # taken as the smallest bounding box of a layer that spans at least 9 um either way.
            best = None
            for index in layout.layer_indexes():
                region = kdb.Region(top.begin_shapes_rec(index))
                if region.is_empty():
                    continue
                box = region.bbox().to_dtype(layout.dbu)
                if box.width() >= 9 and box.height() >= 9 and (best is None or box.area() < best.area()):
                    best = box
            if best is None:
                raise SystemExit(f"drc_windows: no layer of {path} spans a window")
            boxes.append((path.stem, best.left, best.bottom, best.right, best.top))
        draws.append((folder, boxes))

    die_area = (args.die[2] - args.die[0]) * (args.die[3] - args.die[1])
    ax0, ay0, ax1, ay1 = args.area
    area_region = kdb.Region(kdb.Box(int(ax0 * 1000), int(ay0 * 1000), int(ax1 * 1000), int(ay1 * 1000)))

    # footprints of the changed cells, from the DEF that holds each list's cells
    cell_region = kdb.Region()
    if args.cells:
        sizes = {}
        for lef in args.lef:
            macro = None
            for line in pathlib.Path(lef).read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
        for def_path, names_path in args.cells:
            wanted = {line.strip().replace("\\", "") for line in pathlib.Path(names_path).read_text().splitlines()
                      if line.strip()}
            units = 1000
            found = 0
            for line in pathlib.Path(def_path).read_text().splitlines():
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    cell_region.insert(kdb.Box(int(x * 1000), int(y * 1000), int((x + width) * 1000), int((y + height) * 1000)))
                    found += 1
            if found != len(wanted):
                raise SystemExit(f"drc_windows: {len(wanted) - found} cells of {names_path} are not in {def_path}")
        cell_region.merge()

    def coverage(boxes):
        region = kdb.Region()
        for _, x0, y0, x1, y1 in boxes:
            region.insert(kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))
        region = region.merged()
        meeting = [b for b in boxes if b[1] < ax1 and b[3] > ax0 and b[2] < ay1 and b[4] > ay0]
        cells_covered = (cell_region & region).area() / max(cell_region.area(), 1)
        return (region.area() / 1e6, (area_region & region).area() / 1e6, meeting, cells_covered)

    lines = []
    for folder, boxes in draws + ([("all draws together", [b for _, bs in draws for b in bs])] if len(draws) > 1 else []):
        covered, area_covered, meeting, cells_covered = coverage(boxes)
        lines.append(f"{folder}: {len(boxes)} windows, covering {covered:.0f} um2 of the die's {die_area:.0f} um2 "
                     f"({100 * covered / die_area:.1f}%); {len(meeting)} meet the changed area "
                     f"{ax0} {ay0} {ax1} {ay1} um and cover {100 * area_covered / ((ax1 - ax0) * (ay1 - ay0)):.1f}% of it"
                     + (f"; the changed cells' footprints ({cell_region.area() / 1e6:.0f} um2) are "
                        f"{100 * cells_covered:.1f}% covered" if args.cells else ""))
    summary = len(lines)
    for folder, boxes in draws:
        lines.append(f"windows of {folder}:")
        lines += [f"  {name} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}" for name, x0, y0, x1, y1 in boxes]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
