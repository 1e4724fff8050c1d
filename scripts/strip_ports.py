#!/usr/bin/env python3
"""Turns output ports of a flat netlist's top module into wires.

strip_ports.py NETLIST OUT TOP PORT...  The scan outputs exist only after scan insertion, so the
equivalence check compares the netlist without them.
"""
import re
import sys


def main():
    netlist, out, top, *ports = sys.argv[1:]
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"strip_ports: module {top} not found in {netlist}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    for port in ports:
        pattern = r"\b%s\b\s*,?" % re.escape(port)
        if not re.search(pattern, header):
            sys.exit(f"strip_ports: port {port} not in the header of {top}")
        header = re.sub(pattern, "", header, count=1)
    header = re.sub(r",\s*$", "", header.rstrip())
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    open(out, "w").write(text[:start.end()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
