#!/usr/bin/env python3
"""Test logic at the SRAM pins: one collar mux on each input, none on read data."""
import argparse
import gzip
import itertools
import re

from layout import liberty_clock_pins, need, read_lefs, Def, Netlist
from verdict import CannotRun, run

PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TEST_PORTS = ("bist_mode", "scan_en")
VT_SUFFIX = re.compile(r"_(R|L|SL)$")


def parse_function(text):
    """A Liberty function as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise CannotRun(f"unbalanced function {text}")
            value = inner
        elif token == "!":
            operand = primary()
            value = lambda pins: not operand(pins)
        elif token in ("0", "1"):
            value = lambda pins, constant=token == "1": constant
        elif token and re.match(r"[A-Za-z_]", token):
            value = lambda pins, name=token: pins[name]
        else:
            raise CannotRun(f"unparsed function {text}")
        while peek() == "'":
            take()
            value = lambda pins, operand=value: not operand(pins)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            right = primary()
            value = lambda pins, left=value, right=right: left(pins) != right(pins)
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            value = lambda pins, left=value, right=right: left(pins) and right(pins)
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            value = lambda pins, left=value, right=right: left(pins) or right(pins)
        return value

    result = either()
    if position != len(tokens):
        raise CannotRun(f"unparsed function {text}")
    return result


def read_functions(paths):
    """Output functions of the library's cells, by cell name without its Vt suffix."""
    functions = {}
    pattern = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for match in pattern.finditer(opener(need(path), "rt").read()):
            if match.group(1):
                cell = VT_SUFFIX.sub("", match.group(1))
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions.setdefault(cell, {})[pin] = parse_function(match.group(3))
    if not functions:
        raise CannotRun("no cell functions read")
    return functions


class Level:
    def __init__(self, netlist, select, functions):
        self.netlist = netlist
        self.select = select
        self.functions = functions
        self.cone_memo = {}

    def source(self, net):
        """The first driver of a net that is not a buffer or an inverter, and whether it arrives inverted."""
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            master = self.netlist.master_name(instance)
            if instance == "PIN" or not PASSING.match(master):
                return driver, inverted
            inverted ^= not BUFFER.match(master)
            net = self.netlist.net_of.get((instance, "A"))
        return None, inverted

    def test_inputs(self, instance, ports=None):
        """Inputs of a cell that come from one of the ports, with their value when the port is low."""
        found = {}
        for pin in self.netlist.inputs(instance):
            driver, inverted = self.source(self.netlist.net_of.get((instance, pin)))
            if driver and driver[0] == "PIN" and driver[1] in (ports or (self.select,)):
                found[pin] = inverted
        return found

    def function(self, instance, pin):
        cell = VT_SUFFIX.sub("", self.netlist.master_name(instance))
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            raise CannotRun(f"no Liberty function for {self.netlist.master_name(instance)}/{pin}")
        return function

    def functional_inputs(self, instance, pin, fixed):
        """Inputs that the output still follows with the select low; empty if it is then constant."""
        function = self.function(instance, pin)
        free = [name for name in self.netlist.inputs(instance) if name not in fixed]
        sensitive = set()
        for values in itertools.product((False, True), repeat=len(free)):
            pins = dict(fixed, **dict(zip(free, values)))
            for position, name in enumerate(free):
                if name not in sensitive and not values[position]:
                    flipped = dict(pins, **{name: True})
                    if function(pins) != function(flipped):
                        sensitive.add(name)
        return sensitive

    def is_logic(self, instance):
        master = self.netlist.master_name(instance)
        return not (SEQUENTIAL.match(master) or TIE.match(master) or self.netlist.master(instance).is_block)

    def mux_in_cone(self, net):
        """A cell behind the net, back to registers and ports, that takes the select and still passes data
        with the select low: a second mux level on the functional path."""
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            if current in self.cone_memo:
                if self.cone_memo[current]:
                    return self.cone_memo[current]
                continue
            driver, inverted = self.source(current)
            if driver is None or driver[0] == "PIN" or not self.is_logic(driver[0]):
                continue
            instance, pin = driver
            selects = self.test_inputs(instance)
            if selects:
                # A cell that the select holds constant serves the BIST side alone.
                if not self.functional_inputs(instance, pin, selects):
                    continue
                self.cone_memo[net] = instance
                return instance
            stack.extend(self.netlist.net_of.get((instance, name)) for name in self.netlist.inputs(instance))
        for seen in visited:
            self.cone_memo[seen] = None
        return None

    def check_input(self, macro, pin):
        net = self.netlist.net_of.get((macro, pin))
        if net is None:
            return "open", None
        driver, inverted = self.source(net)
        if driver is None:
            return "undriven", None
        instance, driver_pin = driver
        if instance == "PIN":
            return f"driven by port {driver_pin} without a collar", None
        master = self.netlist.master_name(instance)
        if TIE.match(master):
            return None, "tied"
        if not self.is_logic(instance):
            return f"driven by {instance} ({master}) without a collar", None
        selects = self.test_inputs(instance)
        if not selects:
            return f"first logic cell {instance} ({master}) has no {self.select} select", None
        functional = self.functional_inputs(instance, driver_pin, selects)
        # A collar whose functional side synthesis found constant leaves no functional path at all.
        if not functional:
            return None, "constant"
        for data_pin in sorted(functional):
            second = self.mux_in_cone(self.netlist.net_of.get((instance, data_pin)))
            if second:
                return f"second {self.select} mux {second} behind collar {instance}", None
        return None, instance

    def forward(self, net, through):
        """Loads behind a net, through the cells that the pattern names."""
        loads = []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for instance, pin in self.netlist.loads.get(current, []):
                if instance != "PIN" and through.match(self.netlist.master_name(instance)):
                    following = self.netlist.output_net(instance)
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append(following)
                else:
                    loads.append((instance, pin))
        return loads

    def is_capture(self, load):
        instance, pin = load
        return instance != "PIN" and re.match(r"^(SDFH|DFF)", self.netlist.master_name(instance)) and pin == "D"

    def check_output(self, macro, pin):
        net = self.netlist.net_of.get((macro, pin))
        if net is None:
            return None, "unloaded"
        loads = self.forward(net, BUFFER)
        # Synthesis may join one read bit to two pins of the capture register's enable cell, which
        # is still that one cell.
        if len({instance for instance, _ in loads}) != 1:
            return f"{len(loads)} loads behind buffers", None
        if self.is_capture(loads[0]):
            return None, "flop"
        instance, load_pin = loads[0]
        if instance == "PIN" or not self.is_logic(instance):
            return f"drives {instance}/{load_pin}, not a capture flop", None
        # The capture register's load enable is functional, so one cell in front of its D may hold it.
        if self.test_inputs(instance, TEST_PORTS):
            return f"enable cell {instance} takes a test input", None
        behind = self.forward(self.netlist.output_net(instance), PASSING)
        if len(behind) != 1 or not self.is_capture(behind[0]):
            return f"enable cell {instance} does not feed exactly one flop's D", None
        return None, "enable"


def check_level(path, masters, clocks, functions, select):
    netlist = Netlist(Def(path), masters)
    level = Level(netlist, select, functions)
    macros = [name for name, component in netlist.design.components.items()
              if component.master in clocks and masters[component.master].is_block]
    problems = []
    collars = set()
    counts = {"inputs": 0, "tied": 0, "constant": 0, "flop": 0, "enable": 0, "unloaded": 0}
    for macro in sorted(macros):
        clock_pins = clocks[netlist.design.components[macro].master]
        for pin in netlist.inputs(macro):
            if pin in clock_pins:
                continue
            problem, result = level.check_input(macro, pin)
            if problem:
                problems.append(f"{macro}/{pin} {problem}")
            elif result in ("tied", "constant"):
                counts[result] += 1
            else:
                counts["inputs"] += 1
                collars.add(result)
        for pin in netlist.outputs(macro):
            problem, result = level.check_output(macro, pin)
            if problem:
                problems.append(f"{macro}/{pin} {problem}")
            else:
                counts[result] += 1
    figure = (f"{len(macros)} macros, {counts['inputs']} inputs behind one collar mux ({len(collars)} cells), "
              f"{counts['tied']} tied, {counts['constant']} constant in functional mode, {counts['flop'] + counts['enable']} outputs to one capture flop "
              f"({counts['enable']} through its enable cell), {counts['unloaded']} unloaded")
    if not macros:
        problems.append("no SRAM macro found")
    return figure, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME:DEF")
    parser.add_argument("--select", required=True, help="the port that selects the BIST side of the collars")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the macros (clock pins) and of one Vt of the cells (functions)")
    arguments = parser.parse_args()

    def measure():
        masters = read_lefs(arguments.lef)
        clocks = {cell: pins for cell, pins in liberty_clock_pins(arguments.liberty).items() if pins}
        functions = read_functions(arguments.liberty)
        figures = []
        failures = []
        for level in arguments.level:
            name, path = level.split(":", 1)
            figure, problems = check_level(path, masters, clocks, functions, arguments.select)
            figures.append(f"{name} {figure}")
            failures.extend(f"{name} {problem}" for problem in problems)
        figure = "; ".join(figures)
        if failures:
            figure += f" -- {len(failures)} pins fail: " + "; ".join(failures[:5])
        return not failures, figure

    run("sram-collars", measure)


if __name__ == "__main__":
    main()
