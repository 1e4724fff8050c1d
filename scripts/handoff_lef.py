#!/usr/bin/env python3
"""Finishes a level's LEF abstract for the hand-off: supply pins on their top layer, obstructions below.

The router's abstract covers every layer in use over the whole die and gives the supply pins every
piece of the grid that meets the die edge. Here the supply pins keep only their straps on the supply
layer, the routing layers above the signal layers lose the whole-die cover and get the straps that
are really there, and every shape is held to the macro's outline.
"""
import argparse
import re
import sys


def fail(text):
    sys.exit(f"handoff_lef: {text}")


def routing_layers(path):
    """Routing layers of the technology LEF, bottom first."""
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(path).read(), re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            order.append(name)
    if not order:
        fail(f"no routing layer in {path}")
    return order


def clip(rectangle, size):
    x1, y1, x2, y2 = rectangle
    x1, y1, x2, y2 = max(x1, 0.0), max(y1, 0.0), min(x2, size[0]), min(y2, size[1])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def within(inner, outer, slack=0.002):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def shapes(body):
    """(layer, rectangle) of a PORT or OBS body, in order."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail(f"a RECT before any LAYER: {line.strip()}")
            found.append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] not in ("PORT", "END"):
            fail(f"line not understood: {line.strip()}")
    return found


def write_shapes(found, indent):
    lines = []
    layer = None
    for name, rectangle in found:
        if name != layer:
            lines.append(f"{indent}LAYER {name} ;")
            layer = name
        lines.append(f"{indent}  RECT  {rectangle[0]:.3f} {rectangle[1]:.3f} {rectangle[2]:.3f} {rectangle[3]:.3f} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the router's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--signal-top", required=True, help="highest layer whose obstruction covers the die")
    parser.add_argument("--supply-layer", required=True, help="the one layer of the supply pins")
    parser.add_argument("--straps", required=True, help="supply straps of the upper layers: NET LAYER X1 Y1 X2 Y2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order = routing_layers(arguments.tech_lef)
    for layer in (arguments.signal_top, arguments.supply_layer):
        if layer not in order:
            fail(f"{layer} is no routing layer")
    upper = order[order.index(arguments.signal_top) + 1:]

    text = open(arguments.lef).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        fail(f"{arguments.lef} has no MACRO with a SIZE")
    name = macro.group(1)
    size = (float(size.group(1)), float(size.group(2)))

    straps = []
    mesh = {}
    for line in open(arguments.straps):
        words = line.split()
        if len(words) != 6:
            fail(f"strap line not understood: {line.strip()}")
        rectangle = clip(tuple(float(word) for word in words[2:]), size)
        if not rectangle:
            continue
        if words[1] == arguments.supply_layer:
            mesh.setdefault(words[0], []).append(rectangle)
        elif words[1] in upper:
            straps.append((words[1], rectangle))

    out = []
    pins = 0
    supply = 0
    body = macro.group(2)
    position = 0
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n|^  OBS\n(.*?)^  END\n", body, re.S | re.M):
        out.extend(body[position:block.start()].rstrip("\n").splitlines())
        position = block.end()
        if block.group(1):
            pin, inner = block.group(1), block.group(2)
            use = re.search(r"USE (\S+) ;", inner)
            ports = re.findall(r"^    PORT\n(.*?)^    END\n", inner, re.S | re.M)
            found = [(layer, clip(rectangle, size)) for port in ports for layer, rectangle in shapes(port)]
            found = [(layer, rectangle) for layer, rectangle in found if rectangle]
            if use and use.group(1) in ("POWER", "GROUND"):
                found = [(layer, rectangle) for layer, rectangle in found if layer == arguments.supply_layer]
                if not found:
                    fail(f"supply pin {pin} has no shape on {arguments.supply_layer}")
                # A pin shape must lie on a strap of its own net, or the chip would connect to the wrong metal.
                for _, rectangle in found:
                    if not any(within(rectangle, strap) for strap in mesh.get(pin, [])):
                        fail(f"supply pin {pin} at {rectangle} lies on no {arguments.supply_layer} strap of {pin}")
                supply += 1
                out += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use.group(1)} ;", "    PORT"]
            else:
                if not found:
                    fail(f"pin {pin} has no shape inside the outline")
                if any(layer in upper for layer, _ in found):
                    fail(f"signal pin {pin} lies above {arguments.signal_top}")
                pins += 1
                head = inner[:inner.index("    PORT")].rstrip("\n").splitlines()
                out += [f"  PIN {pin}"] + head + ["    PORT"]
            out += write_shapes(found, "      ") + ["    END", f"  END {pin}"]
        else:
            found = [(layer, clip(rectangle, size)) for layer, rectangle in shapes(block.group(3))]
            found = [(layer, rectangle) for layer, rectangle in found if rectangle and layer not in upper]
            covered = {layer for layer, _ in found}
            missing = [layer for layer in order[:order.index(arguments.signal_top) + 1] if layer not in covered]
            if missing:
                fail(f"the abstract leaves {', '.join(missing)} open")
            out += ["  OBS"] + write_shapes(found + sorted(straps), "    ") + ["  END"]
    out.extend(body[position:].rstrip("\n").splitlines())
    if supply == 0 or "  OBS" not in out:
        fail(f"{arguments.lef} has no supply pin or no OBS")

    header = text[:macro.start()]
    with open(arguments.out, "w") as handle:
        handle.write(header + f"MACRO {name}\n" + "\n".join(out) + f"\nEND {name}\n\nEND LIBRARY\n")
    print(f"handoff_lef: {name} with {pins} signal pins, {supply} supply pins on {arguments.supply_layer}, "
          f"obstructions over the die up to {arguments.signal_top} and {len(straps)} straps above, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
