#!/usr/bin/env python3
"""Breaks sign-off's count of excepted ends down by exception, mode and corner.

Reads the 'covers' lines of the timing audit that sign-off leaves for each mode and corner
(timing/MODE/CORNER/audit.tsv in its folder), and prints one row per exception with its ends in
each mode and corner, and the totals. A mode or corner without an audit is printed as such, and a
folder without any audit fails.
"""
import argparse
import collections
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_folder", help="a sign-off run's folder, such as build/signoff/hix_top_eco2")
    parser.add_argument("--root", action="append", default=[],
                        help="checkout prefix to strip from the constraint paths (repeatable)")
    args = parser.parse_args()

    timing = pathlib.Path(args.signoff_folder) / "timing"
    columns = []
    ends = collections.defaultdict(dict)
    missing = []
    for mode in sorted(path.name for path in timing.iterdir() if path.is_dir()):
        for corner in sorted(path.name for path in (timing / mode).iterdir() if path.is_dir()):
            audit = timing / mode / corner / "audit.tsv"
            if not audit.exists():
                missing.append(f"{mode}/{corner}")
                continue
            lines = audit.read_text().splitlines()
            # The audit ends with a line of its own; without it the run had not finished the audit.
            if "end" not in (line.split("\t")[0] for line in lines):
                raise SystemExit(f"exception_ends: {audit} has no end line; the audit is not complete")
            columns.append(f"{mode}/{corner}")
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "covers":
                    continue
                if len(fields) != 4 or not fields[3].isdigit():
                    raise SystemExit(f"exception_ends: {audit}: line not understood: {line}")
                where = fields[2]
                for root in args.root:
                    where = where.replace(root.rstrip("/") + "/", "")
                ends[f"{fields[1]} {where}"][columns[-1]] = int(fields[3])
    if not columns:
        raise SystemExit(f"exception_ends: no timing audit under {timing}")

    width = max(len(name) for name in ends) if ends else 10
    print(f"{'exception':<{width}}  " + "  ".join(f"{column:>11}" for column in columns) + "  total")
    totals = collections.Counter()
    for name in sorted(ends):
        row = [ends[name].get(column, 0) for column in columns]
        totals.update(dict(zip(columns, row)))
        print(f"{name:<{width}}  " + "  ".join(f"{value:>11}" for value in row) + f"  {sum(row):>5}")
    print(f"{'all':<{width}}  " + "  ".join(f"{totals[column]:>11}" for column in columns)
          + f"  {sum(totals.values()):>5}")
    for name in missing:
        print(f"{name}: no audit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
