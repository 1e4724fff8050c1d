#!/usr/bin/env python3
"""Copies the part of a netlist that one module needs, for a check of that module alone.

netlist_unit.py NETLIST OUT TOP [BOX ...]  Modules that TOP does not reach are left out, and so are the
modules named as black boxes, which the reference's box file declares again.
"""
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", re.M | re.S)
INSTANCE = re.compile(r"^\s+(\S+)\s+\S+\s*\(\s*$", re.M)


def main():
    netlist, out, top, *boxes = sys.argv[1:]
    text = open(netlist).read()
    modules = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if top not in modules:
        sys.exit(f"netlist_unit: module {top} not found in {netlist}")
    keep = []
    todo = [top]
    while todo:
        name = todo.pop()
        if name in keep or name in boxes or name not in modules:
            continue
        keep.append(name)
        todo.extend(INSTANCE.findall(modules[name]))
    header = text[:MODULE.search(text).start()]
    with open(out, "w") as handle:
        handle.write(header)
        for name in modules:
            if name in keep:
                handle.write(modules[name] + "\n\n")


if __name__ == "__main__":
    main()
