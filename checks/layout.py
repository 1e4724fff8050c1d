"""LEF masters and DEF components, pins and nets, enough for the checks on a placed or routed level."""
import gzip
import os
import re

from verdict import CannotRun


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    return path


def plain(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        """Tap, filler and decap cells, which the row needs and the logic doesn't."""
        return self.kind in ("CORE WELLTAP", "CORE SPACER")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INOUT"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
    if not masters:
        raise CannotRun("no LEF macros read")
    return masters


def liberty_clock_pins(paths):
    """Pins marked 'clock : true' in the macros' Liberty files, by cell."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(need(path), "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            found.setdefault(cell.group(1), set())
        cell = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)",
                                 text):
            if match.group(1):
                cell = match.group(1)
            elif cell and re.search(r"\bclock\s*:\s*true", match.group(3)):
                found[cell].add(match.group(2))
    return found


class Component:
    __slots__ = ("name", "master", "x", "y", "orientation")

    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Def:
    """Components, pins, rows and net connections of one level. Routing is skipped."""

    def __init__(self, path):
        self.path = need(path)
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = [value / self.units for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                                 max(numbers[0::2]), max(numbers[1::2]))]
                elif words[0] == "ROW":
                    self.rows.append(self.row(words))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                self.take(section, statement)
                statement = []
        if self.units is None or not self.components:
            raise CannotRun(f"{path} has no UNITS or no COMPONENTS")

    def row(self, words):
        x, y = int(words[3]) / self.units, int(words[4]) / self.units
        count, step = int(words[7]), int(words[11]) / self.units
        return (x, y, x + count * step)

    def take(self, section, words):
        if words[0] != "-":
            raise CannotRun(f"unparsed {section} statement in {self.path}: {' '.join(words[:8])}")
        name = plain(words[1])
        if section == "COMPONENTS":
            x = y = None
            orientation = None
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x = int(words[position + 2]) / self.units
                    y = int(words[position + 3]) / self.units
                    orientation = words[position + 5]
            self.components[name] = Component(name, words[2], x, y, orientation)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            net = plain(words[words.index("NET") + 1]) if "NET" in words else name
            self.pins[name] = (direction, use, net)
        elif section == "NETS":
            terminals = []
            position = 2
            while position < len(words) and words[position] == "(":
                terminals.append((plain(words[position + 1]), plain(words[position + 2])))
                position = words.index(")", position) + 1
            self.nets[name] = terminals


class Netlist:
    """Drivers and loads of a level's nets, with pin directions from LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) in ("OUTPUT", "INOUT") and instance != "PIN":
                    self.driver[net] = (instance, pin)
                elif instance == "PIN" and design.pins.get(pin, ("INPUT",))[0] == "INPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise CannotRun(f"net terminal on unknown instance {instance}")
        master = self.masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for master {component.master} of {instance}")
        return master

    def master_name(self, instance):
        return "PORT" if instance == "PIN" else self.design.components[instance].master

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.pins.get(pin, ("INOUT",))[0]
        return self.master(instance).pins.get(pin, "INOUT")

    def inputs(self, instance):
        return [pin for pin, direction in self.master(instance).pins.items() if direction == "INPUT"]

    def outputs(self, instance):
        return [pin for pin, direction in self.master(instance).pins.items() if direction == "OUTPUT"]

    def output_net(self, instance):
        for pin in self.outputs(instance):
            net = self.net_of.get((instance, pin))
            if net is not None:
                return net
        return None


def standard_cells(design, masters):
    """Placed logic cells of a level: no blocks, taps, fillers or decaps."""
    cells = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for master {component.master}")
        if not master.is_block and not master.is_physical:
            cells.append(component)
    return cells


def box(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
