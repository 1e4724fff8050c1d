#!/usr/bin/env python3
"""Finishes the router's timing model of one corner and mode with the figures of its own session."""
import argparse
import re
import sys

from handoff_readback import CannotRun, read_budgets

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?(.*?)"?\s*;$')
INDEX = re.compile(r'^index_(\d)\s*\(\s*"([^"]*)"\s*\)\s*;$')
RANGE = re.compile(r'^(\s*)(rise|fall)_capacitance_range\s*\(\s*([-0-9.e]+)\s*,\s*([-0-9.e]+)\s*\)\s*;$')
OUTPUT_ARCS = ("rising_edge", "falling_edge")
BOUND_CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
BOUND_NOTE = re.compile(r"max_delay \S+ from port \([^)]*ignore_clock_latency")
# The writer says in the library's head which timing groups hold the early arcs.
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."


class Group:
    def __init__(self, kind, name, head):
        self.kind, self.name, self.head = kind, name, head
        self.items = []
        self.tail = None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = ATTRIBUTE.match(item.strip())
                if match and match.group(1) == name:
                    return match.group(2)
        return None

    def lines(self):
        out = [self.head] if self.head is not None else []
        for item in self.items:
            out += item.lines() if isinstance(item, Group) else [item]
        if self.tail is not None:
            out.append(self.tail)
        return out


def parse(path):
    root = Group("file", "", None)
    stack = [root]
    for count, line in enumerate(open(path).read().splitlines(), 1):
        text = line.strip()
        head = GROUP.match(text)
        if head:
            group = Group(head.group(1), head.group(2), line)
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}:{count} closes a group that was never opened")
            stack[-1].tail = line
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise CannotRun(f"{path} ends inside the group {stack[-1].kind}({stack[-1].name})")
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Table:
    """A lookup table with its axes from its template, or from index lines of its own."""

    def __init__(self, group, templates):
        self.group = group
        template = templates.get(group.name, {"variables": [], "index": {}})
        self.variables = template["variables"]
        self.index = dict(template["index"])
        for item in group.items:
            own = INDEX.match(item.strip())
            if own:
                self.index[int(own.group(1))] = numbers(own.group(2))
        self.span = self.values_span()
        text = "".join(item.strip().rstrip("\\") for item in group.items[self.span[0]:self.span[1]])
        self.values = [numbers(row) for row in re.findall(r'"([^"]*)"', text)]
        shape = [len(self.index.get(axis, [])) for axis in range(1, len(self.variables) + 1)] or [1]
        height, width = (shape[0], shape[1]) if len(shape) == 2 else (1, shape[0])
        if len(self.values) != height or any(len(row) != width for row in self.values):
            raise CannotRun(f"table {group.kind}({group.name}) does not fit its axes")

    def values_span(self):
        start = next((position for position, item in enumerate(self.group.items)
                      if item.strip().startswith("values")), None)
        if start is None:
            raise CannotRun(f"table {self.group.kind}({self.group.name}) has no values")
        for end in range(start, len(self.group.items)):
            if self.group.items[end].strip().endswith(");"):
                return start, end + 1
        raise CannotRun(f"the values of table {self.group.kind}({self.group.name}) do not end")

    def axis(self, variable):
        if variable not in self.variables:
            raise CannotRun(f"table {self.group.kind}({self.group.name}) has no axis {variable}")
        return self.variables.index(variable) + 1

    def at(self, point):
        """Value at {variable: value}, linear between the index points and past the last ones."""
        def weights(axis, value):
            index = self.index[axis]
            if len(index) == 1:
                return [(0, 1.0)]
            upper = next((position for position, entry in enumerate(index) if entry >= value), len(index) - 1)
            upper = min(max(upper, 1), len(index) - 1)
            low, high = index[upper - 1], index[upper]
            share = (value - low) / (high - low)
            return [(upper - 1, 1 - share), (upper, share)]
        if len(self.variables) == 1:
            return sum(weight * self.values[0][column] for column, weight in weights(1, point[self.variables[0]]))
        total = 0.0
        for row, row_weight in weights(1, point[self.variables[0]]):
            for column, column_weight in weights(2, point[self.variables[1]]):
                total += row_weight * column_weight * self.values[row][column]
        return total

    def write(self):
        rows = [",".join(number_text(value) for value in row) for row in self.values]
        text = [f' values("{rows[0]}"' + (",\\" if len(rows) > 1 else ");")]
        for position, row in enumerate(rows[1:], 1):
            text.append(f' "{row}"' + (",\\" if position < len(rows) - 1 else ");"))
        start, end = self.span
        self.group.items[start:end] = text
        self.span = (start, start + len(text))


def read_templates(library):
    templates = {}
    for group in library.groups("lu_table_template"):
        variables, index = [], {}
        for item in group.items:
            stripped = item.strip()
            variable = re.match(r"^variable_(\d)\s*:\s*(\w+)\s*;$", stripped)
            axis = INDEX.match(stripped)
            if variable:
                variables.append(variable.group(2))
            elif axis:
                index[int(axis.group(1))] = numbers(axis.group(2))
        templates[group.name] = {"variables": variables, "index": index}
    return templates


def read_figures(path, mode):
    """Bounds, output arrivals, and each input's driver delay (behind the driving cell less bare)."""
    bounds, arrivals, drives = {}, {}, {}
    head = None
    for count, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 4:
                head = fields
            elif fields[0] == "bound" and len(fields) == 5:
                bounds[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "arrival" and len(fields) == 7 and fields[1] in ("derated", "plain"):
                label, port, clock, edge, side, value = fields[1:]
                arrivals[(label, port, clock, edge, side)] = float(value)
            elif fields[0] == "drive" and len(fields) == 6 and fields[1] in ("bare", "driven"):
                label, port, edge, side, value = fields[1:]
                drives[(label, port, edge, side)] = float(value)
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
    if head is None or head[3] != mode:
        raise CannotRun(f"{path} is not a figures file of mode {mode}")
    delays = {}
    for (label, port, edge, side), value in drives.items():
        if label == "driven":
            if ("bare", port, edge, side) not in drives:
                raise CannotRun(f"{path} has {port} {edge} {side} behind its driving cell only")
            delays[(port, edge, side)] = value - drives[("bare", port, edge, side)]
    return bounds, arrivals, delays


def read_lumped(path):
    """Delay of each driving cell into lumped loads: {(driver, edge, side): [(load, delay)]}, loads rising."""
    curves = {}
    for count, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] != "lumped" or len(fields) != 6:
                raise ValueError
            curves.setdefault(tuple(fields[1:4]), []).append((float(fields[4]), float(fields[5])))
        except ValueError:
            raise CannotRun(f"{path}:{count} not understood: {line.strip()[:80]}")
    if not curves:
        raise CannotRun(f"{path} has no lumped loads")
    for key, points in curves.items():
        points.sort()
        if any(later[1] < earlier[1] for earlier, later in zip(points, points[1:])):
            raise CannotRun(f"{path}: the delay of {' '.join(key)} falls somewhere as the load grows")
    return curves


def lumped_load(points, delay):
    """The load at which a curve reaches the delay, linear between its points, or None past its end."""
    if delay <= points[0][1]:
        return points[0][0]
    for (low_load, low_delay), (high_load, high_delay) in zip(points, points[1:]):
        if delay <= high_delay:
            share = (delay - low_delay) / (high_delay - low_delay) if high_delay > low_delay else 0.0
            return low_load + share * (high_load - low_load)
    return None


def cell_pins(cell):
    found = []
    for group in cell.groups():
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found += group.groups("pin")
    return found


# input capacitance ranges
# The timer takes the lower end of a range for early timing and the upper end for late timing. The
# lower end becomes the lumped load into which the port's budget driving cell has the early delay
# that flat timing shows into the real wire, and the upper end stays the whole net unless the late
# delay calls for more.
def set_ranges(pin, delays, curves, driver, figures, raised):
    found = 0
    for position, item in enumerate(pin.items):
        match = RANGE.match(item) if isinstance(item, str) else None
        if not match:
            continue
        found += 1
        edge, low, high = match.group(2), float(match.group(3)), float(match.group(4))
        for side in ("early", "late"):
            if (pin.name, edge, side) not in delays:
                continue
            if driver is None or (driver, edge, side) not in curves:
                raise CannotRun(f"{pin.name} has a flat delay behind a driving cell but no lumped loads of "
                                f"{driver or 'its driving cell'} {edge} {side}")
            load = lumped_load(curves[(driver, edge, side)], delays[(pin.name, edge, side)])
            if load is None:
                raise CannotRun(f"the {side} {edge} delay of {pin.name} in {figures} is beyond the lumped loads")
            if side == "early":
                low = min(load, high)
            elif load > high:
                raised.append((load - high, f"{pin.name} {edge}"))
                high = load
        pin.items[position] = f"{match.group(1)}{edge}_capacitance_range ({low:.6f}, {high:.6f});"
    if found != 2:
        raise CannotRun(f"the input {pin.name} has {found} capacitance ranges, not a rise and a fall one")


# clock-to-output arcs
# Each table is scaled by the ratio of the port's arrival with and without the derates, late groups
# by the late ratio and early groups by the early one. The arc must first agree with the arrival
# without derates, at no clock transition and the budget's load, so that a writer that derates these
# arcs itself is not derated twice.
def scale_output_arc(name, pin, timing, templates, arrivals, load, figures):
    related = timing.attribute("related_pin")
    side = "early" if timing.attribute("sdf_cond") is not None else "late"
    found = []
    for table_group in timing.groups():
        if table_group.kind not in ("cell_rise", "cell_fall"):
            continue
        edge = table_group.kind[5:]
        key = (name, related, edge, side)
        if ("derated",) + key not in arrivals or ("plain",) + key not in arrivals:
            raise CannotRun(f"no {side} {edge} arrival of {name} from {related} in {figures}")
        derated, plain = arrivals[("derated",) + key], arrivals[("plain",) + key]
        factor = derated / plain
        if not (1.0 <= factor <= 1.2 if side == "late" else 0.8 <= factor <= 1.0):
            raise CannotRun(f"the {side} derate of {name} {edge} comes out at {factor:.4f}")
        table = Table(table_group, templates)
        total = float(pin.attribute("capacitance")) + load
        model = table.at({"input_net_transition": 0.0, "total_output_net_capacitance": total})
        if abs(model - plain) > max(1.0, 0.01 * plain):
            raise CannotRun(f"the {side} {edge} arc of {name} is {model:.2f} ps where timing without derates "
                            f"gives {plain:.2f} ps, so the arc is not the one to scale")
        table.values = [[value * factor for value in row] for row in table.values]
        table.write()
        found.append((side, factor, model - plain))
    return found


# checks under a bound that ignores clock latency
# The chip reads such a bound against the model's check arc, which has the block's clock insertion
# taken off. Every row of the table becomes the row at a clock transition of 0, moved so that its
# first value is the bound's data delay plus the check's margin, as flat timing gives them.
def bound_check(name, timing, templates, bounds, figures):
    for table_group in timing.groups():
        if table_group.kind not in ("rise_constraint", "fall_constraint"):
            continue
        edge = table_group.kind[:4]
        if (name, edge) not in bounds:
            raise CannotRun(f"no bound of {name} {edge} in {figures}")
        table = Table(table_group, templates)
        clock_axis = table.axis("related_pin_transition")
        data_axis = table.axis("constrained_pin_transition")
        if table.index[clock_axis][0] != 0 or table.index[data_axis][0] != 0:
            raise CannotRun(f"the check table of {name} does not start at a transition of 0")
        first = table.values[0] if clock_axis == 1 else [row[0] for row in table.values]
        shift = bounds[(name, edge)] - first[0]
        if clock_axis == 1:
            table.values = [[value + shift for value in first] for _ in table.values]
        else:
            table.values = [[value + shift] * len(row) for value, row in zip(first, table.values)]
        table.write()


def finish(arguments):
    root = parse(arguments.model)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise CannotRun(f"{arguments.model} holds {len(libraries)} libraries")
    library = libraries[0]
    if not any(EARLY_NOTE in item for item in library.items if isinstance(item, str)):
        raise CannotRun(f"{arguments.model} does not say which timing groups hold the early times")
    cells = library.groups("cell")
    if len(cells) != 1:
        raise CannotRun(f"{arguments.model} holds {len(cells)} cells")
    templates = read_templates(library)
    bounds, arrivals, delays = read_figures(arguments.figures, arguments.mode)
    curves = read_lumped(arguments.lumped)
    _, _, rows = read_budgets(arguments.budgets, arguments.mode)
    loads = {row["name"]: float(row["load"]) if row["load"] != "-" else 0.0 for row in rows}
    drivers = {row["name"]: row["drive"] for row in rows if row["drive"] != "-"}
    bound_ports = {row["name"] for row in rows if BOUND_NOTE.search(row["notes"])}

    scaled, ranges, raised, bounded = [], 0, [], set()
    for pin in cell_pins(cells[0]):
        name = pin.name
        if pin.attribute("direction") == "input":
            set_ranges(pin, delays, curves, drivers.get(name), arguments.figures, raised)
            ranges += 1
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind in OUTPUT_ARCS:
                scaled += scale_output_arc(name, pin, timing, templates, arrivals, loads.get(name, 0.0),
                                           arguments.figures)
            elif name in bound_ports and kind in BOUND_CHECKS:
                bound_check(name, timing, templates, bounds, arguments.figures)
                bounded.add(name)
    missing = bound_ports - bounded
    if missing:
        raise CannotRun(f"{', '.join(sorted(missing))} have a bound that ignores clock latency but no check arc")

    bound_text = ", ".join(sorted(bounded)) or "no port"
    header = (f"/* Finished by scripts/handoff_liberty.py from the router's model and the flat timing of its "
              f"session: derated clock-to-output arcs, input capacitance ranges from the budget's driving cell "
              f"into each port's wire, check arcs of {bound_text} without clock insertion. */")
    with open(arguments.out, "w") as out:
        out.write("\n".join([header] + root.lines()) + "\n")

    factors = {side: [factor for entry_side, factor, _ in scaled if entry_side == side] for side in ("late", "early")}
    worst = max((abs(mismatch) for _, _, mismatch in scaled), default=0.0)
    summary = (f"handoff_liberty: {arguments.out}: {len(scaled)} clock-to-output tables scaled (late "
               f"{min(factors['late'], default=0):.4f} to {max(factors['late'], default=0):.4f}, early "
               f"{min(factors['early'], default=0):.4f} to {max(factors['early'], default=0):.4f}, arcs within "
               f"{worst:.2f} ps of timing without derates), {ranges} input capacitance ranges"
               + (f" ({len(raised)} upper ends raised for the late delay, most by {max(raised)[0]:.3f} fF at "
                  f"{max(raised)[1]})" if raised else "")
               + f", bound arcs of {bound_text}")
    print(summary)
    if arguments.summary:
        with open(arguments.summary, "a") as out:
            out.write(summary + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="the router's model of one corner and mode")
    parser.add_argument("--figures", required=True, help="the boundary figures of the same session")
    parser.add_argument("--lumped", required=True, help="delays of the driving cells into lumped loads at this corner")
    parser.add_argument("--budgets", required=True, help="the hand-off's budget table")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="a file that the summary line is added to")
    arguments = parser.parse_args()
    try:
        finish(arguments)
    except (CannotRun, OSError) as error:
        sys.exit(f"handoff_liberty: cannot run: {error}")


if __name__ == "__main__":
    main()
