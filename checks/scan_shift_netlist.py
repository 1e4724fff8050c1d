"""Structural Verilog of the layouts' netlists, and the scan chains traced through it."""
import os
import re

from verdict import CannotRun

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PUNCTUATION = set("(){}[],.;:=#")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.masters = {}
        self.conn = {}
        self.loads = {}
        self.blocks = {}

    def width(self, name):
        msb, lsb = self.ranges.get(name, (0, 0))
        return abs(msb - lsb) + 1

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit: self.directions[port] for port in self.ports for bit in self.bits(port)}
        return self._port_bits

    def connect(self, instance, pin, net):
        self.conn[(instance, pin)] = net
        self.loads.setdefault(net, []).append((instance, pin))


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    elif base == "d":
        bits = f"{int(digits):b}"
    else:
        raise CannotRun(f"unparsed constant {text}")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


class Statement:
    def __init__(self, text):
        self.tokens = [next(group for group in match.groups() if group is not None)
                       for match in TOKEN.finditer(text)]
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"unparsed statement '{self.text.strip()[:80]}'")
        self.position += 1
        return token

    def expression(self, module):
        """Net names of a connection, most significant bit first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token in PUNCTUATION or token.isdigit():
            raise CannotRun(f"unparsed statement '{self.text.strip()[:80]}'")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def read_netlist(path):
    """Modules of one structural netlist, by name."""
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    text = COMMENT.sub(" ", open(path).read())
    modules = {}
    module = None
    for raw in text.split(";"):
        body = raw.strip()
        while body.startswith("endmodule"):
            if module is None:
                raise CannotRun(f"endmodule outside a module in {path}")
            module = None
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        statement = Statement(body)
        keyword = statement.peek()
        if keyword == "module":
            statement.take()
            module = Module(statement.take())
            modules[module.name] = module
            if statement.peek() == "(":
                statement.take()
                while statement.peek() not in (")", None):
                    token = statement.take()
                    if token != ",":
                        module.ports.append(token)
                statement.take(")")
            continue
        if module is None:
            raise CannotRun(f"statement outside a module in {path}: '{body[:80]}'")
        if keyword in DECLARATIONS:
            statement.take()
            span = None
            if statement.peek() == "[":
                statement.take()
                msb = int(statement.take())
                statement.take(":")
                lsb = int(statement.take())
                statement.take("]")
                span = (msb, lsb)
            while statement.peek() is not None:
                name = statement.take()
                if name == ",":
                    continue
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            # A plain assign passes a net on, and the trace treats it as a buffer.
            statement.take()
            left = statement.expression(module)
            statement.take("=")
            right = statement.expression(module)
            if len(left) != len(right) or statement.peek() is not None:
                raise CannotRun(f"unparsed statement '{body[:80]}'")
            for target, source in zip(left, right):
                name = f"assign {target}"
                module.masters[name] = "assign"
                module.connect(name, "A", source)
                module.conn[(name, "Y")] = target
            continue

        # instance
        master = statement.take()
        if statement.peek() == "#":
            raise CannotRun(f"parameterized instance in {path}: '{body[:80]}'")
        name = statement.take()
        module.masters[name] = master
        statement.take("(")
        while statement.peek() != ")":
            if statement.take() == ",":
                continue
            pin = statement.take()
            statement.take("(")
            if statement.peek() == ")":
                statement.take()
                continue
            nets = statement.expression(module)
            statement.take(")")
            if len(nets) == 1:
                module.connect(name, pin, nets[0])
            else:
                for index, net in enumerate(reversed(nets)):
                    module.connect(name, f"{pin}[{index}]", net)
        statement.take(")")
        if statement.peek() is not None:
            raise CannotRun(f"unparsed statement '{body[:80]}'")
    if module is not None:
        raise CannotRun(f"{path} ends inside module {module.name}")
    if not modules:
        raise CannotRun(f"no module in {path}")
    return modules


class Chain:
    def __init__(self):
        self.flops = 0
        self.parity = 0
        self.blocks = []
        self.error = None


def walk(module, net):
    """Stages reached from a net through buffers and inverters, with the inversion on the way."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, parity = frontier.pop()
        if module.port_bits().get(current) == "output" and current.startswith("scan_out["):
            found.append(("end", current, None, parity))
        for instance, pin in module.loads.get(current, []):
            master = module.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, "QN", parity))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, "Q", parity))
            elif pin.startswith("scan_in[") and master in module.blocks:
                found.append(("block", instance, pin.replace("scan_in", "scan_out"), parity))
            elif (BUFFER.match(master) or INVERTER.match(master) or master == "assign") and pin == "A":
                following = module.conn.get((instance, "Y"))
                if following is not None and following not in seen:
                    seen.add(following)
                    frontier.append((following, parity ^ bool(INVERTER.match(master))))
    return found


def trace(module, chain, blocks):
    """One chain from scan_in[chain] to scan_out[chain]; blocks maps a sub-module to its chains."""
    module.blocks = blocks
    result = Chain()
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = walk(module, net)
        if len(found) != 1:
            where = f"after {result.flops} flops" if result.flops else "at its scan_in"
            result.error = f"{'breaks' if not found else f'forks into {len(found)}'} {where}"
            return result
        kind, instance, output, parity = found[0]
        result.parity ^= parity
        if kind == "end":
            if instance != f"scan_out[{chain}]":
                result.error = f"ends at {instance}"
            return result
        key = (instance, output)
        if key in visited:
            result.error = f"loops at {instance}"
            return result
        visited.add(key)
        if kind == "flop":
            result.flops += 1
            result.parity ^= 1
        elif kind == "block":
            index = int(output[output.index("[") + 1:-1])
            inner = blocks[module.masters[instance]][index]
            if inner.error:
                result.error = f"crosses {instance} chain {index}, which {inner.error}"
                return result
            result.flops += inner.flops
            result.parity ^= inner.parity
            result.blocks.append((instance, index))
        net = module.conn.get(key)
        if net is None:
            result.error = f"{instance} drives nothing"
            return result


# shift cone

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?\\?([^\s,;()]+)")
# A scan flop's D pin and a clock gate's enable matter only while scan_en is low.
NOISE = "scan_shift_noise"
NOISE_PINS = ((SCAN_FLOP, "D"), (re.compile(r"^ICGx"), "ENA"))


def model_ports(paths):
    """Pin directions and widths of the Verilog models, by module."""
    ports = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = ports.setdefault(match.group(1), {})
            for port in PORT.finditer(match.group(2)):
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                pins[port.group(4)] = (port.group(1), width)
    return ports


def base_name(pin):
    return pin.split("[")[0]


def shift_cone(module, ports, block_inputs):
    """Instances that can reach a scan_out port, and the pins that are driven with noise instead."""
    pins_of = module.pins_of = {}
    driver = {}
    for (instance, pin), net in module.conn.items():
        pins_of.setdefault(instance, []).append(pin)
        master = module.masters[instance]
        direction = "output" if master == "assign" and pin == "Y" else \
            ports.get(master, {}).get(base_name(pin), ("input", 1))[0]
        if direction == "output":
            driver[net] = instance
    kept = set()
    noise = []
    used_inputs = set()
    frontier = [net for port in module.ports if port.startswith("scan_out") for net in module.bits(port)]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        if module.port_bits().get(net) == "input":
            used_inputs.add(net)
            continue
        instance = driver.get(net)
        if instance is None or instance in kept:
            continue
        kept.add(instance)
        master = module.masters[instance]
        for pin in pins_of[instance]:
            direction = "input" if master == "assign" and pin == "A" else \
                ports.get(master, {}).get(base_name(pin), ("input", 1))[0]
            if direction != "input":
                continue
            if any(pattern.match(master) and pin == name for pattern, name in NOISE_PINS):
                noise.append((instance, pin))
                continue
            if master in block_inputs and pin not in block_inputs[master]:
                continue
            following = module.conn[(instance, pin)]
            if following not in seen:
                seen.add(following)
                frontier.append(following)
    return kept, noise, used_inputs


def write_cone(module, ports, kept, noise, path, noise_width, blocks):
    """The module with only the kept instances, and noise on the pins that were cut loose."""
    module.ranges[NOISE] = (noise_width - 1, 0)
    module.directions[NOISE] = "input"
    noise_bit = {key: f"{NOISE}[{index % noise_width}]" for index, key in enumerate(noise)}

    def net_text(net):
        if net.startswith("1'b"):
            return net
        bit = BIT.match(net)
        if bit and bit.group(1) in module.ranges:
            return net
        return net if SIMPLE.match(net) else f"\\{net} "

    wires = set()
    body = []
    for instance in sorted(kept):
        master = module.masters[instance]
        if master == "assign":
            target = module.conn[(instance, "Y")]
            source = module.conn[(instance, "A")]
            wires.update((target, source))
            body.append(f"  assign {net_text(target)} = {net_text(source)};")
            continue
        groups = {}
        for pin in module.pins_of[instance]:
            net = noise_bit.get((instance, pin)) or module.conn[(instance, pin)]
            wires.add(net)
            groups.setdefault(base_name(pin), {})[pin] = net
        connections = []
        for pin, bits in sorted(groups.items()):
            if pin in bits:
                connections.append(f".{pin}({net_text(bits[pin])})")
                continue
            parts = []
            for index in range(ports[master][pin][1] - 1, -1, -1):
                net = bits.get(f"{pin}[{index}]")
                if net is None:
                    net = f"scan_shift_open_{len(wires)}"
                    wires.add(net)
                parts.append(net_text(net))
            connections.append(f".{pin}({{{', '.join(parts)}}})")
        if master in blocks:
            connections.append(f".{NOISE}({NOISE})")
        body.append(f"  {master} {net_text(instance)} ({', '.join(connections)});")

    lines = [f"module {module.name} ({', '.join(module.ports + [NOISE])});"]
    for port in module.ports + [NOISE]:
        span = " [{}:{}]".format(*module.ranges[port]) if port in module.ranges else ""
        lines.append(f"  {module.directions[port]}{span} {port};")
    buses = set()
    for net in sorted(wires):
        bit = BIT.match(net)
        if bit and bit.group(1) in module.ranges:
            buses.add(bit.group(1))
        elif not net.startswith("1'b") and net not in module.directions:
            lines.append(f"  wire {net_text(net)};")
    for bus in sorted(buses - set(module.directions)):
        lines.append("  wire [{}:{}] {};".format(*module.ranges[bus], bus))
    with open(path, "w") as output:
        output.write("\n".join(lines + body + ["endmodule", ""]))
