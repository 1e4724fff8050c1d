#!/usr/bin/env python3
"""Layout gate of a routed level, judged from the facts of route_gate.tcl and the router's DRC report."""

import argparse
import json
import os
import re
import sys

# A slack this large means that the scene timed no path at all.
NO_PATH = 1e20

BOX = r"\s+bbox = \(\s*[-0-9.]+,\s*[-0-9.]+\s*\) - \(\s*[-0-9.]+,\s*[-0-9.]+\s*\) on Layer \S+"

FACT_FIELDS = {
    "level": 1, "database": 1, "macros": 1, "macro": 8, "macro_fault": None, "placement": None,
    "supply_pins": 1, "supply_fault": 3, "signal_nets": 1, "unrouted_net": 2, "router_routed": 1,
    "nomatch": None, "mode": 3, "unconstrained": 3, "unconstrained_endpoint": 3, "slack": 5, "end": 0,
}


def count_of(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def read_pending(path, level):
    """Reasons of the level's rows by item, or an error text."""
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return listed, f"cannot read {path}: {error.strerror}"
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        row_level, _, item = key.partition(":")
        if row_level == level:
            listed[item] = reason.strip()
    return listed, None


def read_facts(path):
    facts = {}
    unparsed = []
    complete = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return facts, [f"cannot read {path}: {error.strerror}"], False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in FACT_FIELDS:
            unparsed.append(f"line {number}: {line!r}")
            continue
        if complete:
            unparsed.append(f"line {number} after the end: {line!r}")
            continue
        fields = FACT_FIELDS[words[0]]
        if fields is not None and len(words) - 1 != fields:
            unparsed.append(f"line {number}: {line!r}")
            continue
        if words[0] == "end":
            complete = True
        facts.setdefault(words[0], []).append(words[1:])
    return facts, unparsed, complete


def read_drc(path):
    """Violation kinds and their counts, or an error text."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    kinds = {}
    boxes = 0
    for number, line in enumerate(lines, 1):
        kind = re.fullmatch(r"violation type: (.+)", line)
        if kind:
            kinds[kind.group(1)] = kinds.get(kind.group(1), 0) + 1
        elif re.fullmatch(BOX, line):
            boxes += 1
        elif not re.fullmatch(r"\s+srcs:.*", line):
            return None, f"{path} line {number} is not understood: {line!r}"
    if boxes != sum(kinds.values()):
        return None, f"{path} has {sum(kinds.values())} violations but {boxes} boxes"
    return kinds, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--modes", required=True, help="SDC modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    listed, pending_error = read_pending(args.pending, args.level)
    facts, unparsed, complete = read_facts(args.facts)
    results = []

    def judge(item, passed, text, waiver=None):
        waiver = waiver or f"gate:{item.split()[0]}"
        if passed:
            results.append(("PASS", item, text, None))
        else:
            results.append(("FAIL", item, text, waiver if waiver in listed else None))

    def first(key):
        rows = facts.get(key)
        return rows[0][0] if rows else None

    # inputs of the judge
    judge("pending", not pending_error, pending_error or f"{args.pending} read")

    problems = list(unparsed)
    if not complete:
        problems.append("no end line, so the session stopped early")
    if first("level") not in (None, args.level):
        problems.append(f"facts are of {first('level')}")
    judge("facts", not problems, "; ".join(problems[:3]) or f"{args.facts} complete")

    # database against the router's report
    # Routing writes the DRC report before the database, so a database older than the report was
    # left by an earlier run.
    database = first("database")
    try:
        fresh = os.path.getmtime(database) >= os.path.getmtime(args.drc)
        text = f"{database} was written after the router's DRC report" if fresh else \
            f"{database} is older than the router's DRC report, so it is not the last routing's"
    except (OSError, TypeError):
        fresh, text = False, "no database or DRC report to compare"
    judge("database", fresh, text)

    # macros and partitions
    if first("macros") is None:
        judge("macros", False, "no macro facts")
    else:
        faults = [" ".join(row) for row in facts.get("macro_fault", [])]
        count = int(first("macros"))
        text = f"{count} macros and partitions inside the core, on the grid, FIRM or LOCKED, apart"
        if faults:
            text = f"{count_of(len(faults), 'fault')}: " + "; ".join(faults[:4])
        judge("macros", not faults and count == len(facts.get("macro", [])), text)

    # placement of every instance
    placement = facts.get("placement")
    if not placement:
        judge("placement", False, "no placement check")
    else:
        verdict = placement[0]
        text = "every instance legally placed"
        if verdict != ["legal"]:
            text = f"placement check failed, see {verdict[-1]}"
            try:
                categories = json.load(open(verdict[-1]))["DPL"]["category"]
                text = "placement check failed: " + ", ".join(
                    f"{len(found['violations'])} {name}" for name, found in categories.items())
            except (OSError, ValueError, KeyError, TypeError):
                pass
        judge("placement", verdict == ["legal"], text)

    # supply pins
    if first("supply_pins") is None:
        judge("supply", False, "no supply facts")
    else:
        faults = facts.get("supply_fault", [])
        text = f"{first('supply_pins')} supply pins on VDD or VSS"
        if faults:
            text = f"{count_of(len(faults), 'supply pin')} off VDD/VSS, such as " + \
                ", ".join(f"{inst}/{pin} on {net}" for inst, pin, net in faults[:3])
        judge("supply", not faults and int(first("supply_pins")) > 0, text)

    # signal nets
    if first("signal_nets") is None or first("router_routed") is None:
        judge("unrouted", False, "no routing facts")
    else:
        nets = facts.get("unrouted_net", [])
        routed = first("router_routed") == "1"
        text = f"{first('signal_nets')} signal nets with wires, and the router finds the design routed"
        if nets or not routed:
            text = f"{count_of(len(nets), 'net')} without a wire"
            if nets:
                text += f" (such as {', '.join(name for name, _ in nets[:3])})"
            if not routed:
                text += ", and the router finds unrouted nets"
        judge("unrouted", not nets and routed and int(first("signal_nets")) > 0, text)

    # router DRC
    kinds, error = read_drc(args.drc)
    if error:
        judge("drc", False, error)
    else:
        total = sum(kinds.values())
        text = count_of(total, "violation")
        if total:
            text += ": " + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
        judge("drc", total == 0, text)

    # constraints, per mode
    seen_modes = {row[0] for row in facts.get("mode", [])}
    for mode in modes:
        if mode not in seen_modes:
            judge(f"sdc {mode}", False, "mode was not timed")
            judge(f"unconstrained {mode}", False, "mode was not timed")
            continue
        misses = [" ".join(row[1:]) for row in facts.get("nomatch", []) if row[0] == mode]
        text = "every name in the SDC's queries finds an object" if not misses else \
            f"no object for {count_of(len(misses), 'name')}: " + "; ".join(misses[:4])
        judge(f"sdc {mode}", not misses, text)

        check = [row for row in facts.get("unconstrained", []) if row[0] == mode]
        listing = [row for row in facts.get("unconstrained_endpoint", []) if row[0] == mode]
        endpoints = [name for _, name, kind in listing if kind == "endpoint"]
        unloaded = [name for _, name, kind in listing if kind == "unloaded_input"]
        if not check:
            judge(f"unconstrained {mode}", False, "no unconstrained-endpoint check")
            continue
        failed = check[0][1] == "fail"
        passed = not endpoints and (not failed or unloaded)
        text = count_of(len(endpoints), "unconstrained endpoint")
        if endpoints:
            text += f" ({', '.join(endpoints[:4])})"
        if failed and not listing:
            text = "the check failed and listed nothing"
        if unloaded:
            text += f"; {len(unloaded)} input ports drive nothing ({', '.join(unloaded[:3])})"
        judge(f"unconstrained {mode}", passed, text)

    # slack, per mode, corner and check
    slacks = {(mode, corner, check): (float(worst), float(total))
              for mode, corner, check, worst, total in facts.get("slack", [])}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                item = f"slack {mode} {corner} {check}"
                if (mode, corner, check) not in slacks:
                    judge(item, False, "not timed")
                    continue
                worst, total = slacks[(mode, corner, check)]
                if worst > NO_PATH:
                    judge(item, False, "no path was timed")
                else:
                    judge(item, worst >= 0, f"worst {worst:.2f} ps, total {total:.2f} ps", "slack")

    failures = 0
    for verdict, item, text, waiver in results:
        if waiver:
            text += f" (listed miss, {args.level}:{waiver})"
        elif verdict == "FAIL":
            failures += 1
        print(f"{verdict} {args.level} {item}: {text}")
    # A listed kind is reported as gone only where all of its items were judged and passed.
    used = {waiver for _, _, _, waiver in results if waiver}
    for key in sorted(listed):
        kind = [verdict for verdict, item, _, _ in results
                if (item.startswith("slack ") if key == "slack" else f"gate:{item.split()[0]}" == key)]
        if key in used:
            print(f"LISTED {args.level}:{key}  {listed[key]}")
        elif kind and all(verdict == "PASS" for verdict in kind):
            print(f"NOTE {args.level}:{key} is listed, but this gate finds no such miss")
    print(f"route gate {args.level}: {len(results)} items, {failures} failing, {len(used)} kinds listed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
