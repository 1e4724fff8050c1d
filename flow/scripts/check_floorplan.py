#!/usr/bin/env python3
"""Holds a level's floorplan, placement and scan chains to the floorplan and test targets."""
import argparse
import re
import sys

# Targets by level. The partition starts at 62% and routes to M6; the top is a 2:1 outline with
# channels of at most 12 um and routes to M7. Scan chains differ in length by at most 10%.
TARGETS = {
    "hix_bank": {
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": 16,
        "utilization": (60.5, 63.5),
    },
    "hix_top": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": 8,
        "aspect": (1.95, 2.05),
        "channel_max": 12.0,
        "strip": (4.0, 6.0),
        "pin_spread": 45.0,
    },
}
CHAIN_SPREAD = 1.10
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of one section, from '-' to ';', as word lists."""
    words = []
    for line in lines:
        for word in line.split():
            if word == "-" and not words:
                continue
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.take(section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]) / self.units, float(words[4]) / self.units
                count, step = int(words[7]), float(words[11]) / self.units
                self.rows.append((x, y, x + count * step))

    def take(self, section, body):
        for words in statements(body):
            if section == "COMPONENTS":
                self.take_component(words)
            elif section == "PINS":
                self.take_pin(words)
            elif section == "NETS":
                self.take_net(words)
            elif section == "SPECIALNETS":
                for position, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                        self.special_layers.add(words[position + 1])

    def take_component(self, words):
        name, master = words[0], words[1]
        place = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x = float(words[position + 2]) / self.units
                y = float(words[position + 3]) / self.units
                place = (x, y, words[position + 5])
        self.components[name] = (master, place)

    def take_pin(self, words):
        name = words[0]
        layer = None
        place = None
        for position, word in enumerate(words):
            if word == "LAYER":
                layer = words[position + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[position + 2]) / self.units, float(words[position + 3]) / self.units)
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        self.pins[name] = (layer, place, direction, use)

    def take_net(self, words):
        name = words[0]
        terminals = []
        position = 1
        while position + 3 < len(words) and words[position] == "(":
            terminals.append((words[position + 1], words[position + 2]))
            position += 4
        self.nets[name] = terminals


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def expect(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def box(design, sizes, name):
    master, place = design.components[name]
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macros(design, sizes, blocks):
    return {name: box(design, sizes, name) for name, (master, place) in design.components.items()
            if master in blocks and place}


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(check, design, sizes, core, target):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, place) in design.components.items():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        used += width * height
    percent = 100.0 * used / core_area
    low, high = target
    check.expect(low <= percent <= high, f"utilization at the floorplan {percent:.1f}% (target {low} to {high})")


def check_keepouts(check, design, sizes, blocks, halo):
    fences = [(x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)
              for x0, y0, x1, y1 in macros(design, sizes, blocks).values()]
    intruders = 0
    for name, (master, place) in design.components.items():
        if master in blocks or not place:
            continue
        cell = box(design, sizes, name)
        if any(overlaps(cell, fence) for fence in fences):
            intruders += 1
    check.expect(intruders == 0, f"no cell inside a macro keep-out of {halo} um ({intruders} found)")
    short = [row for row in design.rows if any(overlaps((row[0], row[1], row[2], row[1] + 0.27), fence)
                                               for fence in fences)]
    check.expect(not short, f"no row inside a macro keep-out ({len(short)} found)")


def check_layers(check, design, settings, target):
    top = settings.get("MAX_ROUTING_LAYER")
    check.expect(top == target["top_layer"], f"routing layers end at {top} (target {target['top_layer']})")
    highest = LAYERS.index(target["top_layer"])
    high_pins = [name for name, (layer, place, direction, use) in design.pins.items()
                 if use not in ("POWER", "GROUND") and layer and LAYERS.index(layer) > highest]
    check.expect(not high_pins, f"signal pins at or below {target['top_layer']} ({len(high_pins)} above)")
    check.expect(target["supply_layer"] in design.special_layers,
                 f"supply grid reaches {target['supply_layer']}")


def signal_pins(design):
    return {name: value for name, value in design.pins.items() if value[3] not in ("POWER", "GROUND")}


def check_bank_pins(check, design):
    x_max, y_max = design.die[2], design.die[3]
    wrong = [name for name, (layer, place, direction, use) in signal_pins(design).items()
             if not place or abs(place[0] - x_max) > 0.5 or place[1] < y_max / 2]
    check.expect(not wrong, f"every pin on the north half of the east edge ({len(wrong)} elsewhere, such as {wrong[:3]})")


def check_bank_macros(check, design, sizes, core):
    found = {}
    for name, (master, place) in design.components.items():
        match = re.search(r"u_mem(\d)", name)
        if master.startswith("fakeram") and match:
            found[int(match.group(1))] = (box(design, sizes, name), place[2])
    check.expect(sorted(found) == list(range(8)), f"eight SRAMs u_mem0..7 ({sorted(found)})")
    if sorted(found) != list(range(8)):
        return
    on_edge = all(abs(found[index][0][1] - core[1]) < 0.01 for index in found)
    check.expect(on_edge, "SRAMs stand on the south core edge")
    for west, east in ((7, 6), (5, 4), (3, 2), (1, 0)):
        (west_box, west_orientation), (east_box, east_orientation) = found[west], found[east]
        check.expect(west_orientation == "N" and east_orientation == "FN",
                     f"u_mem{west} N and u_mem{east} FN, pins facing out of the pair "
                     f"({west_orientation}, {east_orientation})")
        check.expect(abs(west_box[2] - east_box[0]) < 0.01, f"u_mem{west} and u_mem{east} back to back")
    group0 = min(found[index][0][0] for index in range(4))
    group1 = max(found[index][0][2] for index in range(4, 8))
    check.expect(group0 > group1, "buckets 0 to 255 (u_mem0..3) nearer the spine than u_mem4..7")


def check_top(check, design, sizes, blocks):
    x_max, y_max = design.die[2], design.die[3]
    aspect = x_max / y_max
    low, high = TARGETS["hix_top"]["aspect"]
    check.expect(low <= aspect <= high, f"outline {x_max:.2f} x {y_max:.2f} um, {aspect:.2f}:1")
    banks = {}
    for name, (master, place) in design.components.items():
        if master == "hix_bank":
            banks[name] = (box(design, sizes, name), place[2])
    expected = {"u_bank0": ("N", "SW"), "u_bank1": ("FS", "NW"), "u_bank2": ("S", "NE"), "u_bank3": ("FN", "SE")}
    check.expect(sorted(banks) == sorted(expected), f"four partitions ({sorted(banks)})")
    if sorted(banks) != sorted(expected):
        return
    for name, (orientation, quadrant) in expected.items():
        placed_box, placed_orientation = banks[name]
        centre_x = (placed_box[0] + placed_box[2]) / 2
        centre_y = (placed_box[1] + placed_box[3]) / 2
        actual = ("N" if centre_y > y_max / 2 else "S") + ("E" if centre_x > x_max / 2 else "W")
        check.expect(placed_orientation == orientation and actual == quadrant,
                     f"{name} {quadrant} {orientation} ({actual} {placed_orientation})")
    channel_max = TARGETS["hix_top"]["channel_max"]
    for south, north in (("u_bank0", "u_bank1"), ("u_bank3", "u_bank2")):
        width = banks[north][0][1] - banks[south][0][3]
        check.expect(0 < width <= channel_max, f"channel {south}/{north} {width:.2f} um (at most {channel_max})")
    low, high = TARGETS["hix_top"]["strip"]
    west_strip = banks["u_bank0"][0][0]
    east_strip = x_max - banks["u_bank3"][0][2]
    check.expect(low <= west_strip <= high and low <= east_strip <= high,
                 f"pin strips {west_strip:.2f} and {east_strip:.2f} um")
    spine = (banks["u_bank0"][0][2], banks["u_bank3"][0][0])
    check.expect(banks["u_bank1"][0][2] == spine[0] and banks["u_bank2"][0][0] == spine[1],
                 f"spine {spine[1] - spine[0]:.2f} um wide between the partitions")
    sram = macros(design, sizes, {"fakeram_256x128", "fakeregfile_64x64"})
    inside = all(spine[0] <= value[0] and value[2] <= spine[1] for value in sram.values())
    check.expect(len(sram) == 6 and inside, f"six SRAMs in the spine ({len(sram)})")
    north = all(abs(value[3] - y_max) < 0.5 for name, value in sram.items() if "kbuf" in name)
    check.expect(north, "key buffer SRAMs at the north end of the spine")

    spread = TARGETS["hix_top"]["pin_spread"]
    wrong = []
    for name, (layer, place, direction, use) in signal_pins(design).items():
        if not place:
            wrong.append(name)
        elif name.startswith(("key_", "res_")):
            if place[0] > 0.5 or abs(place[1] - y_max / 2) > spread:
                wrong.append(name)
        elif name.startswith("fl_"):
            if abs(place[0] - x_max) > 0.5 or abs(place[1] - y_max / 2) > spread:
                wrong.append(name)
        elif place[1] > 0.5 or not spine[0] <= place[0] <= spine[1]:
            wrong.append(name)
    check.expect(not wrong, f"key/result pins west, flash pins east, the rest south at the spine "
                            f"({len(wrong)} elsewhere, such as {wrong[:3]})")


def trace_chains(check, design, count):
    """Follows each chain from scan_in[i] through SI/QN and any buffer to scan_out[i]."""
    loads = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                if design.pins.get(pin, (None, None, "INPUT"))[2] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Q", "Y"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, (instance, pin) in drivers.items():
        output_net[instance] = net
    pin_net = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                pin_net[pin] = net

    def successor(net, end_pin):
        """The next scan input (or lockup latch, or the scan output) behind a net. Repair may have
        moved it behind buffers or inverter pairs, so buffer and inverter trees are searched too."""
        seen = {net}
        queue = [net]
        while queue and len(seen) < 500:
            current = queue.pop(0)
            for instance, pin in loads.get(current, []):
                master = design.components.get(instance, ("", None))[0]
                if instance == "PIN" and pin == end_pin:
                    return "end", None
                if pin == "SI":
                    return "flop", instance
                if pin == "D" and master.startswith("DLL"):
                    return "latch", instance
            for instance, pin in loads.get(current, []):
                master = design.components.get(instance, ("", None))[0]
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and output_net.get(instance) not in seen:
                    seen.add(output_net[instance])
                    queue.append(output_net[instance])
        return None, None

    lengths = []
    for chain in range(count):
        net = pin_net.get(f"scan_in[{chain}]")
        flops = 0
        ended = False
        visited = set()
        while net is not None:
            kind, instance = successor(net, f"scan_out[{chain}]")
            if kind == "end":
                ended = True
                break
            if kind is None or instance in visited:
                break
            visited.add(instance)
            flops += kind == "flop"
            net = output_net.get(instance)
        lengths.append(flops if ended else 0)
    broken = [chain for chain, length in enumerate(lengths) if length == 0]
    check.expect(not broken, f"{count} chains traced from scan_in to scan_out (broken: {broken})")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= CHAIN_SPREAD * min(lengths),
                     f"chain lengths {min(lengths)} to {max(lengths)} within 10%")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    settings = read_config(arguments.flow_config)
    sizes = read_lef_sizes(arguments.lef)
    blocks = {name for name in sizes if name.startswith(("fakeram", "fakeregfile", "hix_"))}
    check = Check(arguments.level)
    print(f"{arguments.level}: floorplan and scan checks")

    floorplan = Def(arguments.floorplan_def)
    placed = Def(arguments.placed_def)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = [float(value) for value in settings["DIE_AREA"].split()]
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(die, placed.die)), f"die {placed.die} as configured")
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))

    if "utilization" in target:
        check_utilization(check, floorplan, sizes, core, target["utilization"])
    check_keepouts(check, placed, sizes, blocks, halo)
    check_layers(check, placed, settings, target)
    if arguments.level == "hix_bank":
        check_bank_pins(check, placed)
        check_bank_macros(check, placed, sizes, core)
    else:
        check_top(check, placed, sizes, blocks)
    check.expect(int(settings.get("HIX_SCAN_CHAINS", "0")) == target["chains"],
                 f"{target['chains']} scan chains configured")
    trace_chains(check, placed, target["chains"])

    print(f"{len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
