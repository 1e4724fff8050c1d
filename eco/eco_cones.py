#!/usr/bin/env python3
"""Finds the registers whose next state an ECO changes, and writes the new logic in front of them.

Both synthesized netlists of the top are read. A register's cone is the logic from its data pin (or
a clock gate's enable) back to register outputs, ports and other boundaries. A cone whose structure
differs between the two netlists belongs to a changed register, and the new netlist's cells of all
such cones are written as a Tcl list for the layout's ECO script, which finds every boundary in the
routed database by the register or port that it names.
"""
import argparse
import collections
import hashlib
import pathlib
import re
import sys

# Cells whose outputs bound a cone. Macros and the partitions are boundaries too: any cell that the
# cell libraries below do not list as combinational.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
ENDPOINT_PINS = {"D", "ENA"}
LOGIC = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^BUF")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_port_directions(path):
    """Port directions of every module in a netlist, for instances of kept units."""
    directions = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").replace(",", " ").split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            directions[module] = {}
        elif words[0] in ("input", "output", "inout") and module:
            for name in words[1:]:
                if not name.startswith("["):
                    directions[module][name] = words[0].upper()
    return directions


def read_module(path, module):
    """Instances of one module: name -> (cell, {pin: net})."""
    instances = {}
    inside = False
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "inout"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        match = CONNECTION.match(line)
        if match:
            current[2][match.group(1)] = match.group(2).strip()
        elif line.strip() == ");":
            instances[current[1]] = (current[0], current[2])
            current = None
    if not instances:
        raise SystemExit(f"eco_cones: no instances of module {module} in {path}")
    return instances


DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[^\s;]+)\s*;")
CONSTANT = re.compile(r"^(\d+)'([hbd])([0-9a-fA-FxXzZ]+)$")


def read_widths(path, module):
    """Declared ranges of one module's ports and wires: name -> (msb, lsb), None for a single bit."""
    widths = {}
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
            continue
        if inside and line.startswith("endmodule"):
            break
        match = DECLARATION.match(line) if inside else None
        if match:
            name = match.group(4)
            widths[name] = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
    return widths


def split_bits(value, widths):
    """The single-bit nets of a connection, most significant first."""
    value = value.strip()
    if value.startswith("{"):
        bits = []
        for part in value[1:-1].split(","):
            bits += split_bits(part, widths)
        return bits
    constant = CONSTANT.match(value)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        number = int(digits, {"h": 16, "b": 2, "d": 10}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    select = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", value)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if widths.get(value):
        high, low = widths[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    return [value]


def flatten(path, top, units):
    """Instances of the top with the kept units' logic in place of their instances, named as in the
    flat routed netlist (unit instance, a slash, the name inside the unit). A unit's port nets become
    the nets that the top connects to them."""
    instances = read_module(path, top)
    top_widths = read_widths(path, top)
    flat = {}
    for name, (cell, pins) in instances.items():
        if cell not in units:
            flat[name] = (cell, pins)
            continue
        unit_widths = read_widths(path, cell)
        alias = {}
        for port, value in pins.items():
            inner = split_bits(port, unit_widths)
            outer = split_bits(value, top_widths)
            if len(inner) != len(outer):
                raise SystemExit(f"eco_cones: {name}.{port} joins {len(inner)} bits to {len(outer)}")
            alias.update(zip(inner, outer))

        def outer_net(net, name=name, alias=alias):
            if net in alias:
                return alias[net]
            if CONSTANT.match(net):
                return net
            return f"{name}/{net.lstrip(chr(92)).strip()}"

        for inner_name, (inner_cell, inner_pins) in read_module(path, cell).items():
            flat[f"{name}/{inner_name}"] = (inner_cell, {pin: outer_net(net) for pin, net in inner_pins.items()})
    # A unit's output joins a top net, and its driver inside the unit now drives that net.
    return flat


class Netlist:
    def __init__(self, path, module, directions, units=()):
        directions = {**read_port_directions(path), **directions}
        self.instances = flatten(path, module, set(units)) if units else read_module(path, module)
        self.drivers = {}
        self.unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                self.unknown.add(cell)
                continue
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT" and net:
                    self.drivers[net] = (name, pin)
        self.directions = directions
        self.memo = {}

    def is_boundary(self, cell):
        return bool(SEQUENTIAL.match(cell)) or cell not in self.directions or not LOGIC.search(cell)

    def expression(self, net):
        """Structure of the logic that drives a net, with boundaries named by register and pin."""
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
            text = f"const {net}"
        elif net not in self.drivers:
            text = f"port {net}"
        else:
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if self.is_boundary(cell):
                text = f"reg {name}/{pin}"
            elif BUFFER.match(cell):
                return self.expression(pins["A"])
            else:
                inputs = sorted((p, n) for p, n in pins.items() if self.directions[cell].get(p) == "INPUT")
                text = cell + "(" + ",".join(f"{p}={self.expression(n)}" for p, n in inputs) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def cone(self, net, cells, boundary, added=frozenset()):
        """Cells of the logic that drives a net, and the boundary nets that it reads. Registers and
        clock gates named in added are new, so the cone takes them in with their own inputs."""
        if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
            boundary[net] = ("const", net.split("'")[1][1:], "")
            return
        if net not in self.drivers:
            boundary[net] = ("port", net, "")
            return
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        if self.is_boundary(cell) and name not in added:
            boundary[net] = ("pin", name, pin)
            return
        if name in cells:
            return
        cells[name] = (cell, pins)
        for input_pin, input_net in pins.items():
            if self.directions[cell].get(input_pin) == "INPUT":
                self.cone(input_net, cells, boundary, added)


def endpoints(netlist, patterns):
    """Data pins of registers and enables of clock gates whose names match the patterns."""
    found = []
    for name, (cell, pins) in netlist.instances.items():
        if not SEQUENTIAL.match(cell) or not any(p.fullmatch(name.split("$")[0].replace("/", ".")) for p in patterns):
            continue
        for pin in sorted(ENDPOINT_PINS & set(pins)):
            found.append((name, pin, pins[pin]))
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", default="hix_top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--candidates", required=True, help="file of register name patterns to compare")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells' and nets' names")
    parser.add_argument("--tcl", required=True, help="cone list for the layout's ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="list of the changed registers' pins, for the equivalence of the rest")
    parser.add_argument("--unit", action="append", default=[],
                        help="kept unit whose logic the cones may enter, as in the flat routed netlist")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    patterns = [line.split("#")[0].strip() for line in pathlib.Path(args.candidates).read_text().splitlines()]
    # Brackets in the patterns are bit indices, so only * is a wildcard.
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns if p]
    old = Netlist(args.old, args.top, directions, args.unit)
    new = Netlist(args.new, args.top, directions, args.unit)

    # Registers are matched by name without synthesis's suffix, which names the kind of flop that it
    # inferred and changes with the register's next-state logic. The routed top keeps the old name.
    old_endpoints = {(name.split("$")[0], pin): (name, net) for name, pin, net in endpoints(old, patterns)}
    new_endpoints = endpoints(new, patterns)
    if not new_endpoints:
        raise SystemExit("eco_cones: no register of the new netlist matches the candidates")

    # A register or clock gate that the start lacks is added whole, with its cones; the layout's ECO
    # script puts a new flop on a scan chain and a new clock gate on the clock tree.
    old_bases = {name.split("$")[0] for name in old.instances}
    added = {name for name, _, _ in new_endpoints if name.split("$")[0] not in old_bases}
    changed = []
    same = 0
    for new_name, pin, net in new_endpoints:
        if new_name in added:
            continue
        key = (new_name.split("$")[0], pin)
        name, old_net = old_endpoints[key]
        if old.expression(old_net) == new.expression(net):
            same += 1
        else:
            changed.append((name, pin, net, old_net))
    missing = set(old_endpoints) - {(name.split("$")[0], pin) for name, pin, _ in new_endpoints}
    if missing:
        raise SystemExit(f"eco_cones: registers gone from the new netlist: {sorted(missing)[:5]}")

    cells = {}
    boundary = {}
    for name, pin, net, _ in changed:
        new.cone(net, cells, boundary, added)
    for name in sorted(added):
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if net and new.directions[cell].get(pin) == "OUTPUT" and name not in cells:
                new.cone(net, cells, boundary, added)
    unused = added - set(cells)
    if unused:
        raise SystemExit(f"eco_cones: new registers that no changed cone reads: {sorted(unused)[:5]}")
    # A port that clocks a new clock gate or flop is joined to the tree at a nearby leaf.
    for net, (kind, ref, pin) in list(boundary.items()):
        if kind == "port" and any(pins.get("CLK") == net for cell, pins in cells.values()):
            boundary[net] = ("clock", ref, "")
    old_cells = {}
    old_boundary = {}
    for name, pin, _, old_net in changed:
        old.cone(old_net, old_cells, old_boundary)
    changed = [(name, pin, net) for name, pin, net, _ in changed]

    # A boundary register whose suffix changed keeps its old name in the routed top.
    old_names = {name.split("$")[0]: name for name in old.instances if "$" in name}

    def routed_name(name):
        if name in old.instances:
            return name
        return old_names.get(name.split("$")[0], name)

    def local(net):
        return f"{args.prefix}_{net.strip(chr(92)).strip('_').replace(' ', '').replace('/', '_')}"

    lines = ["# Generated by eco/eco_cones.py from the two synthesized netlists of the top; do not edit.",
             "# cells: name cell {pin net ...}; nets named ${prefix}_* are new, the others are boundaries."]
    lines.append("set eco_boundary {")
    for net, (kind, ref, pin) in sorted(boundary.items()):
        if kind == "pin":
            ref = routed_name(ref)
        lines.append(f"  {{{local(net)} {kind} {tcl_word(ref)} {tcl_word(pin)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, (cell, pins) in sorted(cells.items()):
        connections = " ".join(f"{p} {local(n)}" for p, n in sorted(pins.items()) if n)
        # A new register keeps the name that synthesis gave it, as the other registers do.
        cell_name = tcl_word(name) if name in added else local(name)
        lines.append(f"  {{{cell_name} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin, net in sorted(changed):
        lines.append(f"  {{{tcl_word(name)} {pin} {local(net)}}}")
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    if args.endpoints:
        pathlib.Path(args.endpoints).write_text("".join(f"{name} {pin}\n" for name, pin, _ in sorted(changed)))

    kinds = collections.Counter(kind for kind, _, _ in boundary.values())
    report = [
        f"candidate endpoints: {len(new_endpoints)}, changed {len(changed)}, unchanged {same}"
        + (f", new registers and clock gates {len(added)}" if added else ""),
        f"new cone cells: {len(cells)}",
        f"start cone cells (synthesized start, before layout): {len(old_cells)}",
        f"boundary nets: {len(boundary)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})",
        "changed endpoints:",
    ]
    report += [f"  {name}/{pin}" for name, pin, _ in sorted(changed)]
    report.append("new cells by type:")
    for cell, count in sorted(collections.Counter(c for c, _ in cells.values()).items()):
        report.append(f"  {cell} {count}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    if new.unknown or old.unknown:
        print("cells without a LEF (taken as boundaries):", sorted(new.unknown | old.unknown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
