#!/usr/bin/env python3
"""Port budgets of a level, one table for all modes, from what the router's sessions noted of the constraints.

Each session (flow/scripts/budgets.tcl) writes one mode's notes, tab-separated. Every port of the
level gets one row per mode and clock, or one row that says why it has no budget.
"""
import argparse
import os
import sys

KINDS = {"mode": 2, "port": 3, "clock": 5, "uncertainty": 4, "delay": 9, "driving_cell": 4,
         "input_transition": 3, "load": 3, "case": 3, "exception": 6, "reference": 6}


def fail(text):
    sys.exit(f"handoff_budgets: {text}")


def number(text):
    value = float(text)
    return f"{value:.1f}" if value != int(value) else str(int(value))


def read_notes(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing the notes {path}")
    notes = {kind: [] for kind in KINDS}
    for count, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in KINDS or len(fields) != KINDS[fields[0]]:
            fail(f"{path}:{count} not understood: {line.strip()[:80]}")
        notes[fields[0]].append(fields[1:])
    if len(notes["mode"]) != 1:
        fail(f"{path} names {len(notes['mode'])} modes")
    return notes


def mode_rows(notes):
    ports = {name: direction for name, direction in notes["port"]}
    for kind in ("delay", "driving_cell", "input_transition", "load", "case", "exception"):
        for fields in notes[kind]:
            if fields[0] not in ports:
                fail(f"{kind} of {fields[0]}, which is no port of the level")

    clock_ports = {}
    for name, period, waveform, members in notes["clock"]:
        for port in members.split():
            clock_ports[port] = name
    drive = {port: f"{cell}/{pin}" if pin else cell for port, cell, pin in notes["driving_cell"]}
    for port, value in notes["input_transition"]:
        drive[port] = f"transition {number(value)}"
    load = {port: number(value) for port, value in notes["load"]}
    case = {port: value for port, value in notes["case"]}
    exceptions = {}
    for port, side, kind, value, flags in notes["exception"]:
        text = f"{kind} {number(value)}" if value else kind
        text += f" {side} port" + (f" ({' '.join(flag.lstrip('-') for flag in flags.split())})" if flags else "")
        exceptions.setdefault(port, []).append(text)

    delays = {}
    for port, direction, clock, edge, side, value, reference, edges in notes["delay"]:
        if direction != ports[port]:
            fail(f"{port} is an {ports[port]} but has an {direction} delay")
        if edges != "rise fall":
            fail(f"{port} has a delay for the {edges} edge of the data only, which the table can't hold")
        key = (port, clock, edge, reference)
        entry = delays.setdefault(key, {})
        if side in entry:
            fail(f"{port} has two {side} delays against {clock}")
        entry[side] = number(value)

    rows = []
    for port, direction in notes["port"]:
        notes_of_port = []
        if port in case:
            notes_of_port.append(f"case {case[port]}")
        if port in clock_ports:
            notes_of_port.append(f"clock {clock_ports[port]}")
        notes_of_port += exceptions.get(port, [])
        timed = [key for key in delays if key[0] == port]
        if direction in ("power", "ground"):
            notes_of_port.append("supply")
        if not timed and not notes_of_port:
            notes_of_port.append("unconstrained")
        for _, clock, edge, reference in timed or [(port, "-", "-", "-")]:
            entry = delays.get((port, clock, edge, reference), {})
            rows.append([port, direction, clock, edge, entry.get("max", "-"), entry.get("min", "-"),
                         reference or "-", drive.get(port, "-") if direction == "input" else "-",
                         load.get(port, "-") if direction == "output" else "-", "; ".join(notes_of_port) or "-"])
    return ports, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--notes", action="append", required=True, metavar="FILE",
                        help="one mode's notes from a budgets session")
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="the routed database, as the head should name it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clocks, references, table, modes = [], [], [], []
    first_ports = None
    corners = None
    for path in arguments.notes:
        notes = read_notes(path)
        mode = notes["mode"][0][0]
        modes.append(mode)
        ports, rows = mode_rows(notes)
        if first_ports is None:
            first_ports = ports
        elif ports != first_ports:
            fail(f"the ports of mode {mode} differ from those of the first mode")

        uncertainty = {(clock, side): number(value) for clock, side, value in notes["uncertainty"]}
        for name, period, waveform, members in notes["clock"]:
            clocks.append([mode, name, number(period), "/".join(number(edge) for edge in waveform.split()),
                           members or "-", uncertainty.get((name, "setup"), "-"), uncertainty.get((name, "hold"), "-")])

        referenced = {row[6] for row in rows if row[6] != "-"}
        found = {}
        for clock, pin, corner, early, late in notes["reference"]:
            found.setdefault(pin, set()).add(corner)
            references.append([mode, clock, pin, corner, f"{float(early):.1f}", f"{float(late):.1f}"])
        mode_corners = set().union(*found.values()) if found else set()
        corners = mode_corners if corners is None else corners
        for pin in referenced:
            if found.get(pin) != corners:
                fail(f"mode {mode}: the reference {pin} has no arrival at some corner")
        table += [[row[0], row[1], mode] + row[2:] for row in rows]

    table.sort(key=lambda row: (row[0], modes.index(row[2])))
    with open(arguments.out, "w") as out:
        out.write(f"# Port budgets of {arguments.level}, written by scripts/handoff_budgets.py from the constraints of each\n"
                  f"# mode as the router read them on {arguments.source} with sign-off's parasitics.\n"
                  "# Times in ps, loads in fF. Each delay counts from the clock's arrival at the reference register:\n"
                  "# add the late arrival to an input's max delay and the early one to its min delay, and take the\n"
                  "# early one from an output's max delay and the late one from its min delay, to count from the\n"
                  "# clock port instead.\n")
        out.write("# clock mode name period_ps waveform_ps port setup_uncertainty hold_uncertainty\n")
        for row in clocks:
            out.write("clock " + " ".join(row) + "\n")
        out.write("# reference mode clock register_pin corner early_ps late_ps\n")
        for row in references:
            out.write("reference " + " ".join(row) + "\n")
        out.write("# port name direction mode clock clock_edge max_ps min_ps reference driving_cell load_fF notes\n")
        for row in table:
            out.write("port " + " ".join(row) + "\n")
    print(f"handoff_budgets: {len(first_ports)} ports in {len(modes)} modes, {len(table)} rows, in {arguments.out}")


if __name__ == "__main__":
    main()
