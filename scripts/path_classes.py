#!/usr/bin/env python3
"""Worst setup endpoints of a stage grouped by start and end unit."""
import argparse
import collections
import re
import statistics
import sys

COLUMNS = ["slack_ps", "startpoint", "endpoint", "end_pin", "stages", "arrival_ps", "input_delay_ps",
           "cell_ps", "wire_ps", "launch_latency_ps", "capture_latency_ps", "clock_gate",
           "vt_R", "vt_L", "vt_SL", "vt_other"]
TIMES = ["slack_ps", "arrival_ps", "input_delay_ps", "cell_ps", "wire_ps", "launch_latency_ps",
         "capture_latency_ps"]
COUNTS = ["stages", "vt_R", "vt_L", "vt_SL", "vt_other"]
VTS = ["vt_R", "vt_L", "vt_SL", "vt_other"]

# Each time is printed to 0.1 ps, so the four parts of an arrival may miss it by a few tenths.
SUM_TOLERANCE = 0.5


def fail(text):
    sys.exit(f"path_classes: {text}")


def unit(name):
    """u_core/g_entry[7].u_entry.state_q[0]$_DFF_P_ becomes u_core/g_entry[*].u_entry.state_q."""
    name = name.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: the header is not the one of worst_paths.tcl")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for column in TIMES:
                row[column] = float(row[column])
            for column in COUNTS:
                row[column] = int(row[column])
        except ValueError as error:
            fail(f"{path}:{number}: {error}")
        if not row["startpoint"] or not row["endpoint"] or not row["clock_gate"]:
            fail(f"{path}:{number}: an empty name")
        if any(row[column] < 0 for column in COUNTS):
            fail(f"{path}:{number}: a negative count")
        if sum(row[column] for column in VTS) != row["stages"]:
            fail(f"{path}:{number}: the Vt counts do not add up to {row['stages']} stages")
        parts = row["launch_latency_ps"] + row["input_delay_ps"] + row["cell_ps"] + row["wire_ps"]
        if abs(parts - row["arrival_ps"]) > SUM_TOLERANCE:
            fail(f"{path}:{number}: latency, input delay, cell and wire delay add up to {parts:.1f} ps, "
                 f"not the arrival of {row['arrival_ps']:.1f} ps")
        row["skew_ps"] = row["capture_latency_ps"] - row["launch_latency_ps"]
        row["class"] = f"{unit(row['startpoint'])} -> {unit(row['endpoint'])}"
        rows.append(row)
    if not rows:
        fail(f"{path}: no endpoints")
    return rows


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    text = []
    for cells in [header] + lines:
        # The last column holds the class, so it is left unpadded.
        padded = [str(cell).rjust(width) if re.fullmatch(r"-?[0-9][0-9./]*", str(cell))
                  else str(cell).ljust(width) for cell, width in zip(cells[:-1], widths)]
        text.append("  ".join(padded + [str(cells[-1])]))
    text.insert(1, "  ".join("-" * width for width in widths))
    return text


def median(rows, column):
    return statistics.median(row[column] for row in rows)


def vt_mix(rows):
    totals = [sum(row[column] for row in rows) for column in VTS]
    cells = sum(totals) or 1
    return "/".join(f"{round(100 * total / cells)}" for total in totals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoints as flow/scripts/worst_paths.tcl writes them")
    parser.add_argument("--out", required=True, help="text table to write")
    parser.add_argument("--title", default="", help="first line of the table, such as the level and stage")
    args = parser.parse_args()

    rows = read_paths(args.paths)
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    ordered = sorted(classes.values(), key=lambda members: (min(row["slack_ps"] for row in members),
                                                            members[0]["class"]))

    failing = sum(row["slack_ps"] < 0 for row in rows)
    total = sum(row["slack_ps"] for row in rows if row["slack_ps"] < 0)
    text = [args.title] if args.title else []
    worst = min(row["slack_ps"] for row in rows)
    text.append(f"{len(rows)} endpoints in {len(classes)} classes. Worst slack {worst:.1f} ps, {failing} of these "
                f"endpoints failing with {total:.1f} ps of negative slack among them.")
    text.append("Delays are medians in ps. Stages count the launching register. Skew is capture less launch "
                "latency. Vt mix is the share of the cells in % (R/L/SL/other).")
    text.append("")

    lines = []
    for members in ordered:
        lines.append([len(members), f"{min(row['slack_ps'] for row in members):.1f}",
                      f"{median(members, 'stages'):g}", f"{median(members, 'cell_ps'):.1f}",
                      f"{median(members, 'wire_ps'):.1f}", f"{median(members, 'skew_ps'):.1f}",
                      vt_mix(members), members[0]["class"]])
    text += table(["count", "worst", "stages", "cell", "wire", "skew", "Vt mix", "class"], lines)

    text += ["", "Worst path of each class", ""]
    lines = []
    for members in ordered:
        worst = min(members, key=lambda row: row["slack_ps"])
        end = worst["endpoint"]
        if worst["end_pin"] != "-" and not end.endswith("/" + worst["end_pin"]):
            end += "/" + worst["end_pin"]
        lines.append([f"{worst['slack_ps']:.1f}", worst["stages"], f"{worst['cell_ps']:.1f}",
                      f"{worst['wire_ps']:.1f}", f"{worst['skew_ps']:.1f}", worst["clock_gate"],
                      f"{worst['startpoint']} -> {end}"])
    text += table(["slack", "stages", "cell", "wire", "skew", "capture gate", "path"], lines)

    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
