#!/usr/bin/env python3
"""Checks a level's streamed GDS for the hand-off and copies it unchanged.

The flow streams each level with the platform's layer map and merges the partitions' GDS into the
top, which is the GDS that sign-off's DRC and LVS read. Here we make sure that it has one top cell,
that every partition in it is the partition's own routed GDS, that the level's own shapes lie on
layers of the map, and that only the named macros are empty.

Run it with the Python that has the klayout module ($PYTHON_EXE).
"""
import argparse
import re
import shutil
import sys

import klayout.db as db


def fail(text):
    sys.exit(f"handoff_gds: {text}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def layer_map(path):
    """(layer, datatype) pairs of the technology file's layer map."""
    text = open(path).read()
    pairs = {tuple(int(value) for value in pair) for pair in re.findall(r":\s*(\d+)/(\d+)", text)}
    if not pairs:
        fail(f"no layer map in {path}")
    return pairs


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def compare_block(top_layout, name, block_path):
    """The partition's cell in the top against its own GDS, layer by layer, as merged geometry and labels.

    The flow's merge reads the library cells once from the platform and once more from the partition's
    GDS, so a cell that both levels use holds every shape twice. Merged geometry hides that.
    """
    block_layout = read(block_path)
    block = block_layout.cell(name)
    inside = top_layout.cell(name)
    if block is None:
        fail(f"{block_path} has no cell {name}")
    if inside is None:
        fail(f"the top has no cell {name}")
    if abs(top_layout.dbu - block_layout.dbu) > 1e-12:
        fail(f"{block_path} has a database unit of {block_layout.dbu}, the top {top_layout.dbu}")
    names = {block_layout.cell(index).name for index in block.called_cells()} | {name}
    if names != {top_layout.cell(index).name for index in inside.called_cells()} | {name}:
        fail(f"{name} in the top holds other cells than {block_path}")
    top_layers, block_layers = layers(top_layout), layers(block_layout)
    store = db.DeepShapeStore()
    for key in sorted(set(top_layers) | set(block_layers)):
        shapes = []
        labels = []
        for layout, cell, table in ((top_layout, inside, top_layers), (block_layout, block, block_layers)):
            if key in table:
                shapes.append(db.Region(cell.begin_shapes_rec(table[key]), store))
                labels.append({str(text) for text in db.Texts(cell.begin_shapes_rec(table[key])).each()})
            else:
                shapes.append(db.Region())
                labels.append(set())
        if not (shapes[0] ^ shapes[1]).is_empty():
            fail(f"{name} in the top differs from {block_path} on layer {key[0]}/{key[1]}")
        if labels[0] != labels[1]:
            fail(f"{name} in the top has other labels than {block_path} on layer {key[0]}/{key[1]}")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the level's streamed GDS")
    parser.add_argument("--top", required=True, help="the level's cell")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a partition and its own routed GDS")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file with the layer map")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer outside the map that the level's own shapes may use")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may be empty (macros without layout)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has the top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)

    mapped = layer_map(arguments.tech)
    for extra in arguments.extra_layer:
        mapped.add(tuple(int(value) for value in extra.split("/")))
    own = set()
    for index in layout.layer_indexes():
        if not top.shapes(index).is_empty():
            info = layout.get_info(index)
            own.add((info.layer, info.datatype))
    unmapped = sorted(own - mapped)
    if unmapped:
        fail(f"{arguments.top} has shapes on layers outside the layer map: {unmapped}")

    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
            if not (arguments.allow_empty and re.fullmatch(arguments.allow_empty, cell.name)):
                empty.append(cell.name)
    if empty:
        fail(f"empty cells that are not allowed to be: {empty[:5]}")

    checked = []
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        count = compare_block(layout, name, path)
        checked.append(f"{name} ({count} cells) equal to {path}")

    shutil.copyfile(arguments.gds, arguments.out)
    print(f"handoff_gds: {arguments.top}, one top cell, {len(own)} layers of its own in the map"
          + (", " + "; ".join(checked) if checked else "") + f"; copied to {arguments.out}")


if __name__ == "__main__":
    main()
