#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, checksum, the commit and the step that wrote it.

Each step of the hand-off records the files that it wrote, one line each: PATH, STEP and SOURCE
separated by tabs, PATH relative to the hand-off folder. A file without a record, or a record
without its file, stops the manifest.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def fail(text):
    sys.exit(f"handoff_manifest: {text}")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--steps", action="append", required=True, help="a file of records written by the steps")
    parser.add_argument("--note", action="append", default=[], help="a file of lines for the manifest's head")
    parser.add_argument("--out", required=True, help="the manifest, inside the hand-off folder")
    arguments = parser.parse_args()

    records = {}
    for path in arguments.steps:
        if not os.path.isfile(path):
            fail(f"missing the records {path}")
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number} is not PATH, STEP and SOURCE")
            if fields[0] in records:
                fail(f"{fields[0]} is recorded twice")
            records[fields[0]] = fields[1:]

    manifest = os.path.relpath(arguments.out, arguments.dir)
    present = []
    for folder, _, names in os.walk(arguments.dir):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.dir)
            if relative != manifest:
                present.append(relative)
    unrecorded = sorted(set(present) - set(records))
    missing = sorted(set(records) - set(present))
    if unrecorded:
        fail(f"{len(unrecorded)} files with no step, such as {unrecorded[0]}")
    if missing:
        fail(f"{len(missing)} recorded files are missing, such as {missing[0]}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    state = f"with {len(changed)} changed tracked files" if changed else "clean"
    with open(arguments.out, "w") as out:
        out.write(f"# Hand-off of hix_top, built from commit {commit} ({state} at the time)\n")
        out.write("# The layout and sign-off files were taken as they stood in build/; each source says which.\n")
        for path in arguments.note:
            if not os.path.isfile(path):
                fail(f"missing the note {path}")
            for line in open(path):
                out.write(f"# {line.rstrip()}\n")
        out.write("# path size_bytes sha256 step source\n")
        for relative in sorted(present):
            full = os.path.join(arguments.dir, relative)
            step, source = records[relative]
            out.write(f"{relative} {os.path.getsize(full)} {checksum(full)} {step} {source}\n")
    print(f"handoff_manifest: {len(present)} files listed in {arguments.out} at {commit[:12]} ({state})")


if __name__ == "__main__":
    main()
