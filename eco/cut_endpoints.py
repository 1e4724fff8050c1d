#!/usr/bin/env python3
"""Gives each listed register pin of a flat netlist its own new input port.

With the changed registers' data and enable pins cut the same way in the start's and the ECO's
netlists, the equivalence of the two covers all the logic that the ECO was to leave as it was.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="hix_top")
    parser.add_argument("--endpoints", required=True, help="lines of INSTANCE PIN")
    args = parser.parse_args()

    cuts = {}
    for number, line in enumerate(pathlib.Path(args.endpoints).read_text().split("\n")):
        if line.strip():
            instance, pin = line.split()
            cuts[instance] = cuts.get(instance, []) + [(pin, f"eco_cut_{number}")]

    lines = pathlib.Path(args.netlist).read_text().split("\n")
    header = next(i for i, line in enumerate(lines) if re.match(rf"module {args.top}\s*\(", line))
    end = next(i for i in range(header, len(lines)) if lines[i].rstrip().endswith(");"))
    ports = [port for pins in cuts.values() for _, port in pins]
    lines[header] = lines[header].replace("(", "(" + ", ".join(ports) + ", ", 1)

    done = set()
    current = None
    for i in range(end + 1, len(lines)):
        if lines[i].startswith("endmodule"):
            break
        match = re.match(r"^\s*[A-Za-z_]\S*\s+\\?(\S+)\s*\(", lines[i])
        if current is None and match:
            current = match.group(1)
        if current in cuts:
            for pin, port in cuts[current]:
                new, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({port})", lines[i])
                if count:
                    lines[i] = new
                    done.add((current, pin))
        if lines[i].rstrip().endswith(");"):
            current = None
    missing = {(instance, pin) for instance, pins in cuts.items() for pin, _ in pins} - done
    if missing:
        raise SystemExit(f"cut_endpoints: not found in {args.netlist}: {sorted(missing)[:5]}")
    lines[end] = lines[end] + "\n" + "\n".join(f"  input {port};" for port in ports)
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"cut_endpoints: {len(done)} pins cut in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
