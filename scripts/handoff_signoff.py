#!/usr/bin/env python3
"""Checks that a level's sign-off report judged the files that the hand-off takes, and notes its verdict.

Sign-off's report holds a checksum of every input that it read. Every input under the named folders
(the layout, the netlists, the constraints and the RTL) must still have that checksum, or the
hand-off would pair sign-off's parasitics with other files. Inputs elsewhere, such as the bench,
are only counted in the note.
"""
import argparse
import hashlib
import json
import os
import sys


def fail(text):
    sys.exit(f"handoff_signoff: {text}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--root", default=".", help="the folder that the report's paths start from")
    parser.add_argument("--held", action="append", required=True, metavar="FOLDER",
                        help="inputs under this folder must be unchanged")
    parser.add_argument("--note", required=True, help="where the one-line note goes")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.report):
        fail(f"no sign-off report {arguments.report}; sign-off of {arguments.level} has not finished")
    try:
        report = json.load(open(arguments.report))
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{arguments.report} not understood: {error}")
    if not inputs:
        fail(f"{arguments.report} names no inputs")

    held = [folder.rstrip("/") + "/" for folder in arguments.held]
    kept = 0
    changed = []
    others = []
    for path, expected in sorted(inputs.items()):
        full = os.path.join(arguments.root, path)
        now = checksum(full) if os.path.isfile(full) else None
        if any(path.startswith(folder) for folder in held):
            if now == expected:
                kept += 1
            else:
                changed.append(path)
        elif now != expected:
            others.append(path)
    if changed:
        fail(f"{len(changed)} inputs of {arguments.level}'s sign-off have changed since it ran, such as "
             f"{changed[0]}; run sign-off again")

    skipped = report.get("not_run") or []
    note = (f"{arguments.level}: sign-off {verdict}"
            + (f", with {len(skipped)} checks not run" if skipped else ", every check run")
            + f"; its {kept} inputs under {', '.join(arguments.held)} unchanged since")
    if others:
        note += f"; {len(others)} other inputs changed ({', '.join(others[:3])}{' and more' if len(others) > 3 else ''})"
    with open(arguments.note, "w") as out:
        out.write(note + "\n")
    print(f"handoff_signoff: {note}")


if __name__ == "__main__":
    main()
