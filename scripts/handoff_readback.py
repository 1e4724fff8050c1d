#!/usr/bin/env python3
"""Read-back of the top's hand-off as a chip integrator would see it.

prepare: writes the chip netlist, one instance of the block with every port on a chip port, and the
chip's constraints of each mode and corner from the budget table.
check: compares the chip's boundary timing with the routed top timed flat in each mode, and the
LEF's pins with the netlist, the Liberty models and the pin order file, then writes the report. A
port where the chip reads more slack than flat timing, beyond the tolerance, is a miss. Any miss not
listed as known fails the check, and so does a missing or unreadable file.
"""
import argparse
import os
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")
CHECKS = ("setup", "hold")


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty: {path}")
    return path


def bus_of(name):
    match = BIT.match(name)
    return match.group(1) if match else name


# inputs

def read_netlist_ports(path, top):
    """Ports of the top module as declared in the netlist, bits expanded: {name: direction}, {bus: (msb, lsb)}."""
    text = open(need(path)).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise CannotRun(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports, buses = {}, {}
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M)
    if not declared:
        raise CannotRun(f"{path}: no port declarations in module {top}")
    for direction, msb, lsb, names in declared:
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise CannotRun(f"{path}: port declaration not understood: {name}")
            if msb:
                buses[name] = (int(msb), int(lsb))
                step = 1 if int(msb) >= int(lsb) else -1
                for index in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports, buses


def understood_row(fields):
    """Whether a port row of the budget table has its fields in place."""
    def number_or_dash(text):
        return text == "-" or re.fullmatch(r"-?\d+(\.\d+)?", text) is not None
    direction, edge, largest, smallest, load = fields[2], fields[5], fields[6], fields[7], fields[10]
    return (direction in ("input", "output", "inout", "power", "ground") and edge in ("rise", "fall", "-")
            and number_or_dash(largest) and number_or_dash(smallest) and number_or_dash(load))


def read_budgets(path, mode):
    clocks, references, rows = [], {}, []
    for count, line in enumerate(open(need(path)), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 8:
            if fields[1] == mode:
                clocks.append(dict(zip(("name", "period", "waveform", "port", "setup", "hold"), fields[2:])))
        elif fields[0] == "reference" and len(fields) == 7:
            if fields[1] == mode:
                references[(fields[2], fields[3], fields[4])] = (float(fields[5]), float(fields[6]))
        elif fields[0] == "port" and len(fields) >= 12 and understood_row(fields):
            fields = line.split(maxsplit=11)
            if fields[3] == mode:
                rows.append(dict(zip(("name", "direction", "mode", "clock", "edge", "max", "min", "reference",
                                      "drive", "load", "notes"), fields[1:12])))
                rows[-1]["notes"] = rows[-1]["notes"].strip()
        else:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
    if not clocks or not rows:
        raise CannotRun(f"{path} has no clocks or ports of mode {mode}")
    return clocks, references, rows


def read_slacks(path):
    slacks = {}
    for count, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[2] not in CHECKS:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
        corner, port, check, slack, other = fields
        slacks[(port, corner, check)] = (None if slack == "none" else float(slack), other)
    return slacks


def read_lef_pins(path):
    size, pins = None, {}
    for count, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 9:
            entry = pins.setdefault(fields[1], {"direction": fields[2].lower(), "use": fields[3], "shapes": []})
            entry["shapes"].append((fields[4], *map(float, fields[5:9])))
        else:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
    if size is None or not pins:
        raise CannotRun(f"{path} has no size or no pins")
    return size, pins


def read_lib_pins(path):
    pins = {}
    for count, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
        pins[fields[0]] = fields[1]
    return pins


def read_pin_order(path):
    pins, straps = {}, []
    for count, line in enumerate(open(need(path)), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] in ("west", "south", "east", "north") and len(fields) >= 8:
            pins[fields[2]] = {"edge": fields[0], "offset": float(fields[1]), "direction": fields[3],
                               "layer": fields[4], "width": float(fields[5]), "depth": float(fields[6])}
        elif fields[0] == "supply" and len(fields) == 8:
            straps.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        else:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
    return pins, straps


def read_known(path):
    """Known misses as [(key, pattern, reason)]; a * in a key stands for any text."""
    known = []
    for count, line in enumerate(open(need(path)), 1):
        if line.startswith("#") or not line.strip():
            continue
        key, _, reason = line.partition(": ")
        if not reason.strip() or len(key.split()) < 2:
            raise CannotRun(f"{path}:{count} is not KIND KEY: REASON")
        key = " ".join(key.split())
        pattern = re.compile(re.escape(key).replace(r"\*", ".*") + "$")
        known.append((key, pattern, reason.strip()))
    return known


# prepare

def write_chip_netlist(path, top, ports, buses):
    names = sorted({bus_of(name) for name in ports})
    with open(path, "w") as out:
        out.write(f"// Chip level of the read-back: one {top} with every port on a chip port\n")
        out.write(f"module hix_chip ({', '.join(names)});\n")
        for name in names:
            direction = ports[f"{name}[{buses[name][1]}]"] if name in buses else ports[name]
            width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
            out.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {top} u_hix (\n    {connections});\nendmodule\n")


def ports_text(names):
    return "[get_ports {" + " ".join(sorted(names)) + "}]"


def write_chip_sdc(path, mode, corner, clocks, references, rows):
    """Constraints of the chip for one corner: the budgets, moved from the reference register to the clock port."""
    commands = {}

    def add(command, port):
        commands.setdefault(command, []).append(port)

    clocked = {}
    for row in rows:
        if row["clock"] != "-":
            clocked[row["name"]] = clocked.get(row["name"], 0) + 1

    for row in rows:
        port = row["name"]
        if row["drive"] != "-":
            cell, _, pin = row["drive"].partition("/")
            if cell == "transition":
                add(f"set_input_transition {pin}", port)
            else:
                add(f"set_driving_cell -lib_cell {cell}" + (f" -pin {pin}" if pin else ""), port)
        if row["load"] != "-":
            add(f"set_load {row['load']}", port)
        for note in row["notes"].split("; "):
            case = re.fullmatch(r"case (\S+)", note)
            exception = re.fullmatch(r"(max_delay|min_delay|false_path|multicycle_path)(?: (\S+))? (from|to|through) port"
                                     r"(?: \(([^)]*)\))?", note)
            if case:
                add(f"set_case_analysis {case.group(1)}", port)
            elif exception:
                kind, value, side, flags = exception.groups()
                options = " ".join(f"-{flag}" for flag in (flags or "").split())
                add(" ".join(part for part in (f"set_{kind}", options, value or "") if part) + f" -{side}", port)
            elif note not in ("-", "supply", "unconstrained") and not note.startswith("clock "):
                raise CannotRun(f"the budget note of {port} is not understood: {note}")
        if row["clock"] == "-":
            continue
        timing = references.get((row["clock"], row["reference"], corner))
        if row["reference"] != "-" and timing is None:
            raise CannotRun(f"no arrival of {row['reference']} at {corner} in the budgets")
        early, late = timing or (0.0, 0.0)
        edge = " -clock_fall" if row["edge"] == "fall" else ""
        if row["direction"] == "input":
            shifts = {"max": late, "min": early}
            command = "set_input_delay"
        else:
            shifts = {"max": -early, "min": -late}
            command = "set_output_delay"
        for side in ("max", "min"):
            if row[side] != "-":
                value = float(row[side]) + shifts[side]
                add_delay = " -add_delay" if clocked[port] > 1 else ""
                add(f"{command} -clock {row['clock']}{edge} -{side} {value:.2f}{add_delay}", port)

    with open(path, "w") as out:
        out.write(f"# Chip constraints of the read-back in {mode} mode at the {corner} corner, written by\n"
                  "# scripts/handoff_readback.py from the hand-off's budgets. Each delay counts from the clock\n"
                  "# port, with the reference register's arrival at this corner taken into it.\n")
        for clock in clocks:
            rise, fall = clock["waveform"].split("/")
            out.write(f"create_clock -name {clock['name']} -period {clock['period']} -waveform {{{rise} {fall}}} "
                      f"[get_ports {clock['port']}]\n")
            for side in ("setup", "hold"):
                if clock[side] != "-":
                    out.write(f"set_clock_uncertainty -{side} {clock[side]} [get_clocks {clock['name']}]\n")
        # The models' arcs hold the block's own clock tree. An ideal clock would have its clock tree
        # path taken off again, as if the block had no tree.
        out.write("set_propagated_clock [all_clocks]\n")
        for command, names in commands.items():
            out.write(f"{command} {ports_text(names)}\n")


def prepare(arguments):
    ports, buses = read_netlist_ports(arguments.netlist, arguments.top)
    os.makedirs(arguments.out, exist_ok=True)
    write_chip_netlist(os.path.join(arguments.out, "chip.v"), arguments.top, ports, buses)
    for mode in arguments.modes:
        clocks, references, rows = read_budgets(arguments.budgets, mode)
        for corner in arguments.corners:
            write_chip_sdc(os.path.join(arguments.out, f"chip_{mode}_{corner}.sdc"), mode, corner, clocks,
                           references, rows)
    print(f"handoff_readback: chip of {len(ports)} ports and constraints of {', '.join(arguments.modes)} at "
          f"{', '.join(arguments.corners)} in {arguments.out}")


# check

def compare_pins(netlist, buses, lef, libs, order, straps, size):
    """Misses as (key, text) of the LEF against the netlist, the Liberty models and the pin order file."""
    misses = []
    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(netlist) - set(signals)):
        misses.append((f"pins {name}", f"netlist port {name} has no pin in the LEF"))
    for name in sorted(set(signals) - set(netlist)):
        misses.append((f"pins {name}", f"LEF pin {name} is no port of the netlist"))
    for name in sorted(set(netlist) & set(signals)):
        if signals[name]["direction"] != netlist[name]:
            misses.append((f"pins {name}", f"{name} is {signals[name]['direction']} in the LEF, "
                                           f"{netlist[name]} in the netlist"))
    lef_buses = {}
    for name in signals:
        match = BIT.match(name)
        if match:
            lef_buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    for bus in sorted(set(lef_buses) | set(buses)):
        declared = buses.get(bus)
        indices = lef_buses.get(bus, set())
        expected = set(range(min(declared), max(declared) + 1)) if declared else set()
        if indices != expected:
            have = f"[{max(indices)}:{min(indices)}] with {len(indices)} bits" if indices else "no bits"
            want = f"[{declared[0]}:{declared[1]}]" if declared else "no bus"
            misses.append((f"pins {bus}", f"bus {bus} has {have} in the LEF and {want} in the netlist"))

    for corner, pins in libs.items():
        for name in sorted(set(netlist) ^ set(pins)):
            where = "the netlist only" if name in netlist else "the Liberty model only"
            misses.append((f"liberty {name}", f"{name} is in {where} ({corner})"))
        for name in sorted(set(netlist) & set(pins)):
            if pins[name] != netlist[name]:
                misses.append((f"liberty {name}", f"{name} is {pins[name]} in the {corner} model, "
                                                  f"{netlist[name]} in the netlist"))

    width, height = size
    for name in sorted(set(order) ^ set(signals)):
        where = "the pin order file only" if name in order else "the LEF only"
        misses.append((f"order {name}", f"{name} is in {where}"))
    for name in sorted(set(order) & set(signals)):
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            misses.append((f"order {name}", f"{name} has {len(shapes)} shapes in the LEF"))
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        if x1 == 0:
            edge, offset, along, depth = "west", (y1 + y2) / 2, y2 - y1, x2 - x1
        elif y1 == 0:
            edge, offset, along, depth = "south", (x1 + x2) / 2, x2 - x1, y2 - y1
        elif x2 == width:
            edge, offset, along, depth = "east", (y1 + y2) / 2, y2 - y1, x2 - x1
        elif y2 == height:
            edge, offset, along, depth = "north", (x1 + x2) / 2, x2 - x1, y2 - y1
        else:
            misses.append((f"order {name}", f"{name} lies on no edge of the LEF's outline"))
            continue
        entry = order[name]
        found = []
        if entry["edge"] != edge:
            found.append(f"edge {entry['edge']} against {edge}")
        if abs(entry["offset"] - offset) > 0.0015:
            found.append(f"offset {entry['offset']:.3f} against {offset:.3f} um")
        if entry["layer"] != layer:
            found.append(f"layer {entry['layer']} against {layer}")
        if abs(entry["width"] - along) > 0.0015 or abs(entry["depth"] - depth) > 0.0015:
            found.append(f"size {entry['width']:.3f} x {entry['depth']:.3f} against {along:.3f} x {depth:.3f} um")
        if entry["direction"] != signals[name]["direction"]:
            found.append(f"direction {entry['direction']} against {signals[name]['direction']}")
        if found:
            misses.append((f"order {name}", f"{name}: pin order file has {', '.join(found)} in the LEF"))

    # Vertical straps only: the top's supply pins are straps of M9 across the whole die.
    lef_straps = set()
    for name, pin in lef.items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                lef_straps.add((name, layer, round((x1 + x2) / 2, 3), round(x2 - x1, 3)))
    order_straps = set()
    for net, layer, orientation, centre, strap_width in straps:
        if orientation != "vertical":
            misses.append((f"supply {net}", f"{net} has a {orientation} strap at {centre:.3f}, which the check can't place"))
            continue
        order_straps.add((net, layer, round(centre, 3), round(strap_width, 3)))
    for net, layer, centre, strap_width in sorted(order_straps ^ lef_straps):
        where = "the pin order file only" if (net, layer, centre, strap_width) in order_straps else "the LEF only"
        misses.append((f"supply {net}", f"{net} strap on {layer} at {centre:.3f} um, {strap_width:.3f} um wide, "
                                        f"is in {where}"))
    return misses


def compare_timing(mode, rows, flat, chips, tolerance):
    """Per port, corner and check of one mode: (port, mode, corner, check, flat, chip, chip minus flat, far end),
    and the misses, where the chip reads more slack than flat timing beyond the tolerance."""
    compared, misses, skipped = [], [], []
    for row in rows:
        port = row["name"]
        if row["direction"] not in ("input", "output"):
            continue
        if row["notes"].startswith("clock "):
            skipped.append((port, "clock port"))
            continue
        for corner in chips:
            for check in CHECKS:
                key = (port, corner, check)
                if key not in flat or key not in chips[corner]:
                    raise CannotRun(f"no {check} slack of {port} at {corner} in {mode} mode on the "
                                    f"{'flat' if key not in flat else 'chip'} side")
                flat_slack, flat_end = flat[key]
                chip_slack, _ = chips[corner][key]
                entry = (port, mode, corner, check, flat_slack, chip_slack)
                if flat_slack is None and chip_slack is None:
                    compared.append(entry + (None, "-"))
                elif chip_slack is None:
                    compared.append(entry + (None, flat_end))
                    misses.append((f"timing {port} {mode} {corner} {check}",
                                   f"flat timing has a path ({flat_slack:.2f} ps) and the chip none"))
                elif flat_slack is None:
                    compared.append(entry + (None, "-"))
                else:
                    difference = chip_slack - flat_slack
                    compared.append(entry + (difference, flat_end))
                    if difference > tolerance:
                        misses.append((f"timing {port} {mode} {corner} {check}",
                                       f"chip {chip_slack:.2f} ps against flat {flat_slack:.2f} ps "
                                       f"({difference:+.2f} ps)"))
    return compared, misses, skipped


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def group_table(compared):
    """One line per port group, mode, corner and check: worst slacks, and the ports of the largest
    optimism (chip minus flat at its highest) and the largest pessimism (at its lowest)."""
    groups = {}
    for port, mode, corner, check, flat, chip, difference, _ in compared:
        groups.setdefault((bus_of(port), mode, corner, check), []).append((port, flat, chip, difference))
    lines = [f"{'group':<14} {'bits':>4} {'mode':<4} {'corner':<6} {'check':<5} {'flat':>8} {'chip':>8} "
             f"{'optimism':>9} {'at':<18} {'pessimism':>9} at"]
    for (group, mode, corner, check), members in sorted(groups.items()):
        flats = [flat for _, flat, _, _ in members if flat is not None]
        chips = [chip for _, _, chip, _ in members if chip is not None]
        differences = [(difference, port) for port, _, _, difference in members if difference is not None]
        high = max(differences, default=None)
        low = min(differences, default=None)
        flat_only = [port for port, flat, chip, _ in members if flat is not None and chip is None]
        chip_only = [port for port, flat, chip, _ in members if flat is None and chip is not None]
        high_text, high_port = (f"{high[0]:+.1f}", high[1]) if high else ("-", "-")
        low_text, low_port = (f"{low[0]:+.1f}", low[1]) if low else ("-", "-")
        if flat_only:
            high_text, high_port = "flat only", flat_only[0]
        if chip_only and not low:
            low_text, low_port = "chip only", chip_only[0]
        lines.append(f"{group:<14} {len(members):>4} {mode:<4} {corner:<6} {check:<5} "
                     f"{slack_text(min(flats) if flats else None):>8} {slack_text(min(chips) if chips else None):>8} "
                     f"{high_text:>9} {high_port:<18} {low_text:>9} {low_port}")
    return lines


def check(arguments):
    problems = [f"STEP FAILED: {step}" for step in arguments.failed]
    lines, misses = [], []
    lef, netlist, libs, order, straps = {}, {}, {}, {}, []
    compared, skipped = [], []
    try:
        known = read_known(arguments.known)
        netlist, buses = read_netlist_ports(arguments.netlist, arguments.top)
        size, lef = read_lef_pins(arguments.lef_pins)
        order, straps = read_pin_order(arguments.pin_order)
        libs = {f"{mode} {corner}": read_lib_pins(os.path.join(arguments.work, f"lib_pins_{mode}_{corner}.txt"))
                for mode in arguments.modes for corner in arguments.corners}
        misses += compare_pins(netlist, buses, lef, libs, order, straps, size)
        for mode in arguments.modes:
            _, _, rows = read_budgets(arguments.budgets, mode)
            flat = read_slacks(os.path.join(arguments.work, f"slacks_flat_{mode}.txt"))
            chips = {corner: read_slacks(os.path.join(arguments.work, f"slacks_chip_{mode}_{corner}.txt"))
                     for corner in arguments.corners}
            mode_compared, mode_misses, skipped = compare_timing(mode, rows, flat, chips, arguments.tolerance)
            compared += mode_compared
            misses += mode_misses
    except CannotRun as error:
        problems.append(f"CANNOT RUN: {error}")
        compared, skipped, known = [], [], []

    def known_entry(key):
        return next((entry for entry in known if entry[1].match(key)), None)

    open_misses = [(key, text) for key, text in misses if known_entry(key) is None]
    listed = {}
    for key, text in misses:
        entry = known_entry(key)
        if entry:
            listed.setdefault(entry[0], []).append((key, text))
    stale = [entry[0] for entry in known if entry[0] not in listed]

    timed = [entry for entry in compared if entry[6] is not None]
    lines.append(f"Read-back of the {arguments.top} hand-off ({', '.join(arguments.modes)} modes)")
    lines.append(f"  chip side: {arguments.lef} and the Liberty models in {arguments.models} of "
                 f"{', '.join(arguments.modes)} at {', '.join(arguments.corners)}, the budgets of {arguments.budgets}")
    lines.append(f"  flat side: {arguments.flat_source}")
    lines.append(f"  rule: chip slack minus flat slack at most {arguments.tolerance:.1f} ps at every port, check, "
                 f"corner and mode")
    lines.append("")
    if compared:
        one_sided = [entry for entry in compared if entry[6] is None and (entry[4] is None) != (entry[5] is None)]
        lines.append(f"Timing: {len(timed)} port checks compared in {', '.join(arguments.modes)} at "
                     f"{', '.join(arguments.corners)}, {len(compared) - len(timed) - len(one_sided)} without a "
                     f"timed path on either side, {len(one_sided)} on one side only, {len(skipped)} clock ports "
                     f"not compared ({', '.join(port for port, _ in skipped)})")
        for mode in arguments.modes:
            for corner in arguments.corners:
                these = [entry for entry in timed if entry[1] == mode and entry[2] == corner]
                if not these:
                    continue
                high = max(these, key=lambda entry: entry[6])
                low = min(these, key=lambda entry: entry[6])
                lines.append(f"  {mode} {corner}: largest optimism {high[6]:+.2f} ps at {high[0]} {high[3]}, "
                             f"largest pessimism {low[6]:+.2f} ps at {low[0]} {low[3]}")
        lines.append("")
        lines += group_table(compared)
        lines.append("")
    if lef:
        lines.append(f"Pins: {len(lef)} LEF pins against {len(netlist)} netlist ports, the Liberty models of "
                     f"{', '.join(libs)}, and {len(order)} pins and {len(straps)} supply straps of the pin order file")
        lines.append("")
    lines.append(f"Misses: {len(open_misses)} open, {sum(len(texts) for texts in listed.values())} known")
    for key, text in open_misses:
        lines.append(f"  MISS {key}: {text}")
    for key, texts in listed.items():
        reason = next(entry[2] for entry in known if entry[0] == key)
        lines.append(f"  known, {len(texts)} as {key}: {reason}")
        lines += [f"    {key}: {text}" for key, text in texts]
    for key in stale:
        lines.append(f"  listed as known but not seen: {key}")
    for problem in problems:
        lines.append(f"  {problem}")
    passed = not problems and not open_misses
    lines.append("")
    lines.append(f"READBACK {'PASS' if passed else 'FAIL'}")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if compared:
        with open(os.path.join(arguments.work, "slacks_compared.txt"), "w") as out:
            out.write("# port mode corner check flat_ps chip_ps chip_minus_flat_ps flat_far_end\n")
            for port, mode, corner, check_name, flat_slack, chip_slack, difference, end in compared:
                out.write(f"{port} {mode} {corner} {check_name} {slack_text(flat_slack)} {slack_text(chip_slack)} "
                          f"{'-' if difference is None else f'{difference:+.2f}'} {end}\n")
    print("\n".join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "check"):
        sub = commands.add_parser(name)
        sub.add_argument("--top", default="hix_top")
        sub.add_argument("--netlist", required=True, help="the hand-off's netlist of the top")
        sub.add_argument("--budgets", required=True, help="the hand-off's budget table")
        sub.add_argument("--modes", nargs="+", default=["func", "bist"])
        sub.add_argument("--corners", nargs="+", default=["slow", "fast"])
    prepare_parser, check_parser = commands.choices["prepare"], commands.choices["check"]
    prepare_parser.add_argument("--out", required=True, help="the read-back's folder")
    check_parser.add_argument("--work", required=True, help="the read-back's folder, with the sessions' files")
    check_parser.add_argument("--models", required=True, help="the folder of the Liberty models, for the report")
    check_parser.add_argument("--lef", required=True, help="the LEF that the chip sessions read, for the report")
    check_parser.add_argument("--lef-pins", required=True, help="the LEF's pins as the chip session found them")
    check_parser.add_argument("--pin-order", required=True)
    check_parser.add_argument("--flat-source", required=True, help="what the flat side timed, for the report")
    check_parser.add_argument("--tolerance", type=float, required=True,
                              help="ps of chip slack above flat slack that still pass")
    check_parser.add_argument("--known", required=True, help="the committed list of known misses")
    check_parser.add_argument("--failed", action="append", default=[], help="a step that did not finish")
    check_parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except CannotRun as error:
        sys.exit(f"handoff_readback: cannot run: {error}")


if __name__ == "__main__":
    sys.exit(main())
