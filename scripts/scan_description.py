#!/usr/bin/env python3
"""Scan chains of a routed level, traced in its netlist and its partitions' netlists, for the hand-off.

Writes a summary (each chain's ends, length, inversions, clocks and lockup latch, with the shift
protocol) and a cell list (every element of every chain in shift order).
"""
import argparse
import os
import re
import sys

# The netlist reader is the scan checks' own, and no bytecode should land beside it in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_shift_netlist import read_netlist  # noqa: E402
from verdict import CannotRun  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}


def protocol(ports, clocks, latches):
    """The shift protocol, as it applies to the level's own clock and reset ports and lockup latches."""
    resets = [port for port in ("rst_n", "hresetn") if port in ports]
    if len(clocks) > 1:
        clocking = f"{' and '.join(clocks)} both carry the tester clock at 100 MHz (10 ns), in phase"
    else:
        clocking = f"{clocks[0]} carries the tester clock at 100 MHz (10 ns)"
    lines = [
        "Shift protocol",
        "  bist_mode = 0 and scan_en = 1 for the whole shift.",
        f"  {clocking}, rising edge active.",
        f"  {' and '.join(resets)} {'are' if len(resets) > 1 else 'is'} held high.",
        "  scan_in and scan_en may change from a rising edge until 5 ns after it, and scan_out is",
        "  stable 5 ns after a rising edge. The block's shift SDC gives each side half the period.",
        "  A chain of length L takes a bit from scan_in to its last flop in L rising edges, and the bit",
        "  is then on scan_out, inverted where the chain's polarity says so.",
    ]
    for master in sorted(latches):
        phase = "low" if master.startswith("DLL") else "high"
        lines += [
            f"  The lockup latch ({master}) is open while its clock is {phase}, so it holds the last bit of",
            "  the flops before it for half a period, and the first flop after it takes that bit at the",
            "  next rising edge of its own clock.",
        ]
    return "".join(f"# {line}\n" for line in lines)


def fail(text):
    sys.exit(f"scan_description: {text}")


class Level:
    """One module with its drivers, and the chains of the partitions that it instantiates."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        for (instance, pin), net in module.conn.items():
            if pin in OUTPUT_PINS and module.masters[instance] not in blocks:
                self.driver[net] = (instance, pin)

    def clock_of(self, instance, pin="CLK"):
        """Input port that clocks a pin, and whether the tree inverts it on the way."""
        module = self.module
        net = module.conn.get((instance, pin))
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if module.port_bits().get(net) == "input":
                return net, inverted
            if net not in self.driver:
                break
            source, _ = self.driver[net]
            master = module.masters[source]
            if CLOCK_GATE.match(master):
                net = module.conn.get((source, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = module.conn.get((source, "A"))
            else:
                raise CannotRun(f"the clock of {instance} passes through {source} ({master})")
        raise CannotRun(f"the clock of {instance} reaches no input port")

    def next_stages(self, net):
        """Chain stages reached from a net through buffers and inverters, with the inversions on the way."""
        module = self.module
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop()
            if module.port_bits().get(current) == "output" and current.startswith("scan_out["):
                found.append(("end", current, None, inversions))
            for instance, pin in module.loads.get(current, []):
                master = module.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, "QN", inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, "Q", inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin.replace("scan_in", "scan_out"), inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    following = module.conn.get((instance, "Y"))
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append((following, inversions + bool(INVERTER.match(master))))
        return found

    def trace(self, chain):
        """Elements of one chain in shift order: (kind, name, clock, inverted clock, inversions before it)."""
        module = self.module
        net = f"scan_in[{chain}]"
        elements = []
        inversions = 0
        visited = set()
        while True:
            found = self.next_stages(net)
            if len(found) != 1:
                where = elements[-1][1] if elements else net
                raise CannotRun(f"chain {chain} {'breaks' if not found else f'forks into {len(found)} stages'} "
                                f"after {where}")
            kind, instance, output, passed = found[0]
            inversions += passed
            if kind == "end":
                if instance != f"scan_out[{chain}]":
                    raise CannotRun(f"chain {chain} ends at {instance}")
                return elements, inversions
            if (instance, output) in visited:
                raise CannotRun(f"chain {chain} loops at {instance}")
            visited.add((instance, output))
            if kind == "block":
                index = int(output[output.index("[") + 1:-1])
                inner_chains, inner_totals, _ = self.blocks[module.masters[instance]]
                port, port_inverted = self.clock_of(instance, "clk")
                for element in inner_chains[index]:
                    inner_kind, name, clock, clock_inverted, before = element
                    if clock != "clk":
                        raise CannotRun(f"{instance}/{name} is clocked by {clock}, not the partition's clk")
                    elements.append((inner_kind, f"{instance}/{name}", port, clock_inverted ^ port_inverted,
                                     inversions + before))
                inversions += inner_totals[index]
            else:
                clock, clock_inverted = self.clock_of(instance)
                elements.append((kind, instance, clock, clock_inverted, inversions))
                if kind == "flop":
                    inversions += 1
            net = module.conn.get((instance, output))
            if net is None:
                raise CannotRun(f"{instance} drives nothing")


def level_master(module, blocks, name):
    """Master of an instance of the level, or of a partition's instance named PARTITION/NAME."""
    if name in module.masters:
        return module.masters[name]
    partition, inner = name.split("/", 1)
    return blocks[module.masters[partition]][2].masters[inner]


def chains_of(level, count):
    chains = []
    totals = []
    for chain in range(count):
        elements, inversions = level.trace(chain)
        chains.append(elements)
        totals.append(inversions)
    return chains, totals


def lockups(elements):
    """Each latch with the flops on either side, and every clock change that has no latch."""
    found = []
    flops = [element for element in elements if element[0] == "flop"]
    previous = None
    pending = None
    for element in elements:
        if element[0] == "latch":
            pending = element
            continue
        if previous is not None and (previous[2], previous[3]) != (element[2], element[3]) and pending is None:
            raise CannotRun(f"{previous[1]} on {previous[2]} feeds {element[1]} on {element[2]} with no lockup latch")
        if pending is not None:
            found.append((pending, previous, element, flops.index(previous) + 1 if previous else 0))
            pending = None
        previous = element
    if pending is not None:
        found.append((pending, previous, None, len(flops)))
    return found


def clock_counts(elements):
    counts = {}
    for kind, _, clock, inverted, _ in elements:
        if kind == "flop":
            key = clock + (" falling" if inverted else "")
            counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{clock} {count}" for clock, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out ports of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:NETLIST:CHAINS",
                        help="a partition that the level instantiates")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--cells", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, path, count = entry.rsplit(":", 2)
            modules = read_netlist(path)
            if name not in modules:
                raise CannotRun(f"{path} defines no module {name}")
            inner = Level(modules[name], {})
            blocks[name] = (*chains_of(inner, int(count)), modules[name])
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CannotRun(f"{arguments.netlist} defines no module {arguments.top}")
        module = modules[arguments.top]
        for name in blocks:
            if name in modules:
                raise CannotRun(f"{arguments.netlist} defines {name} itself, so the partition's netlist is not used")
        level = Level(module, blocks)
        chains, totals = chains_of(level, arguments.chains)
        if f"scan_in[{arguments.chains}]" in module.port_bits():
            raise CannotRun(f"{arguments.top} has more than {arguments.chains} scan inputs")

        # Every scan flop of the level and of each partition copy is on exactly one chain.
        on_chains = [element[1] for elements in chains for element in elements if element[0] == "flop"]
        expected = [name for name, master in module.masters.items() if SCAN_FLOP.match(master)]
        for instance, master in module.masters.items():
            if master in blocks:
                inner, _, _ = blocks[master]
                expected += [f"{instance}/{element[1]}" for elements in inner for element in elements
                             if element[0] == "flop"]
        if len(on_chains) != len(set(on_chains)):
            raise CannotRun("a scan flop is on two chains")
        missing = set(expected) - set(on_chains)
        if missing:
            raise CannotRun(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        all_flops = len(on_chains)
        latched_chains = [lockups(elements) for elements in chains]
    except CannotRun as error:
        fail(str(error))

    netlists = ", ".join([os.path.basename(arguments.netlist)] +
                         [os.path.basename(entry.rsplit(":", 2)[1]) for entry in arguments.block])
    with open(arguments.summary, "w") as out:
        out.write(f"# Scan chains of {arguments.top}, traced in {netlists} by scripts/scan_description.py\n")
        out.write(f"# {arguments.chains} chains, {all_flops} scan flops\n")
        clocks = sorted({element[2] for elements in chains for element in elements})
        latches = {level_master(module, blocks, element[1]) for elements in chains for element in elements
                   if element[0] == "latch"}
        out.write(protocol(module.port_bits(), clocks, latches))
        out.write("# Inversions count the scan flops (output QN) and inverters between scan_in and scan_out;\n"
                  "# polarity 'inverted' means scan_out gives the complement of the bit shifted in.\n")
        out.write("# chain scan_in scan_out length inversions polarity clocks lockup\n")
        for chain, (elements, inversions) in enumerate(zip(chains, totals)):
            length = sum(1 for element in elements if element[0] == "flop")
            latches = latched_chains[chain]
            if latches:
                where = "; ".join(f"{latch[1]} ({latch[2]}) after flop {after} {before[1] if before else 'scan_in'}"
                                  f" and before {following[1] if following else 'scan_out'}"
                                  for latch, before, following, after in latches)
            else:
                where = "none"
            out.write(f"{chain} scan_in[{chain}] scan_out[{chain}] {length} {inversions} "
                      f"{'inverted' if inversions % 2 else 'true'} {clock_counts(elements).replace(', ', ',')} "
                      f"{where}\n")
    with open(arguments.cells, "w") as out:
        out.write(f"# Scan cells of {arguments.top} in shift order, position 1 next to scan_in\n")
        out.write("# Sense is the flop's value (its D side) against the bit at scan_in: true or inverted.\n")
        out.write("# chain position kind instance clock sense\n")
        for chain, elements in enumerate(chains):
            position = 0
            for kind, name, clock, inverted, before in elements:
                if kind == "flop":
                    position += 1
                label = position if kind == "flop" else f"{position}+"
                edge = f"{clock}{'_falling' if inverted else ''}"
                out.write(f"{chain} {label} {kind} {name} {edge} {'inverted' if before % 2 else 'true'}\n")
    print(f"scan_description: {arguments.chains} chains and {all_flops} scan flops of {arguments.top} "
          f"written to {arguments.summary} and {arguments.cells}")


if __name__ == "__main__":
    main()
