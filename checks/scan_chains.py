#!/usr/bin/env python3
"""Scan chains of each level, traced in the layout's netlist from scan_in[i] to scan_out[i]."""
import argparse
import re

from layout import read_lefs, Def, Netlist
from verdict import run

SCAN_FLOP = re.compile(r"^SDFH")
# Repair and hold fixing may put buffers or inverter pairs between two stages.
PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
LOCKUP = re.compile(r"^DLL")


def trace(netlist, chain):
    """The scan flops of one chain in order, or an error text."""
    net = netlist.design.pins.get(f"scan_in[{chain}]", (None, None, None))[2]
    end = f"scan_out[{chain}]"
    if net is None:
        return None, "no scan_in port"
    flops = []
    visited = set()
    while True:
        stages = []
        ended = False
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for instance, pin in netlist.loads.get(current, []):
                if instance == "PIN":
                    ended = ended or pin == end
                    continue
                master = netlist.master_name(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    stages.append(instance)
                elif LOCKUP.match(master) and pin == "D":
                    stages.append(instance)
                elif PASSING.match(master):
                    following = netlist.output_net(instance)
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append(following)
        if ended and not stages:
            return flops, None
        if len(stages) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return None, (f"breaks after {where}" if not stages else f"forks into {len(stages)} stages after {where}")
        stage = stages[0]
        if stage in visited:
            return None, f"loop at {stage}"
        visited.add(stage)
        if SCAN_FLOP.match(netlist.master_name(stage)):
            flops.append(stage)
            net = netlist.net_of.get((stage, "QN"))
        else:
            net = netlist.net_of.get((stage, "Q"))
        if net is None:
            return None, f"{stage} drives nothing"


def check_level(path, masters, chains, spread):
    netlist = Netlist(Def(path), masters)
    lengths = []
    problems = []
    chained = set()
    for chain in range(chains):
        flops, error = trace(netlist, chain)
        if error:
            problems.append(f"chain {chain}: {error}")
            continue
        lengths.append(len(flops))
        chained.update(flops)
    scan_flops = {name for name, component in netlist.design.components.items()
                  if SCAN_FLOP.match(component.master)}
    left_out = len(scan_flops - chained)
    if left_out:
        problems.append(f"{left_out} scan flops on no chain")
    # At the top the next scan input feeds a bank, so a chain of flops there is one too many.
    if f"scan_in[{chains}]" in netlist.design.pins:
        extra, error = trace(netlist, chains)
        if extra:
            problems.append(f"a chain beyond the {chains} expected")
    if lengths and min(lengths) > 0 and max(lengths) > spread * min(lengths):
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than {100 * (spread - 1):.0f}%")
    if lengths and min(lengths) == 0:
        problems.append("an empty chain")
    return lengths, len(scan_flops), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME:DEF:CHAINS")
    parser.add_argument("--spread-pct", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    def measure():
        masters = read_lefs(arguments.lef)
        figures = []
        failures = []
        for level in arguments.level:
            name, path, chains = level.rsplit(":", 2)
            lengths, flops, problems = check_level(path, masters, int(chains), 1 + arguments.spread_pct / 100)
            if lengths:
                figures.append(f"{name} {len(lengths)} of {chains} chains, {min(lengths)} to {max(lengths)} "
                               f"flops ({flops} scan flops)")
            else:
                figures.append(f"{name} no chain traced")
            failures.extend(f"{name} {problem}" for problem in problems)
        figure = "; ".join(figures)
        if failures:
            figure += " -- " + "; ".join(failures[:6]) + (f" and {len(failures) - 6} more" if len(failures) > 6 else "")
        return not failures, figure

    run("scan-chains", measure)


if __name__ == "__main__":
    main()
