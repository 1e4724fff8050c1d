#!/usr/bin/env python3
"""Scan shift through every chain of the final netlists, simulated with Verilator."""
import argparse
import gzip
import hashlib
import os
import re
import shutil
import signal
import subprocess
import time

from scan_shift_netlist import NOISE, model_ports, read_netlist, shift_cone, trace, write_cone
from verdict import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "hix_top"
BANK = "hix_bank"
CONTROL_PORTS = ("clk", "hclk", "rst_n", "hresetn", "scan_en", "bist_mode", "scan_in", "scan_out")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
# Initial values of every flop and latch: name, Verilator's reset mode, seed.
INITIAL_STATES = (("zeros", 0, 1), ("ones", 1, 1), ("random", 2, 7))
PATTERN_SEED = "0x1f2e3d4c5b6a7988"
NOISE_WIDTH = 64


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    return path


def tool(name):
    found = shutil.which(name)
    if not found:
        raise CannotRun(f"{name} not found")
    return found


def execute(command, log, timeout):
    """Runs a tool in its own process group, so that a time-out also ends the compilers it started."""
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if code != 0:
        tail = open(log, errors="replace").read().strip().splitlines()[-3:]
        raise CannotRun(f"{os.path.basename(command[0])} exited {code}: {' / '.join(tail)}")
    return time.time() - started


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# cell models

def liberty_cells(path, wanted):
    """The library header and the groups of the wanted cells, as Liberty text."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(need(path), "rt").read()
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M))
    if not starts:
        return "", set()
    pieces = []
    names = set()
    for match in starts:
        if match.group(1) not in wanted:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.start():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                pieces.append(text[match.start():match.start() + brace.end()])
                break
        else:
            raise CannotRun(f"unbalanced cell {match.group(1)} in {path}")
        names.add(match.group(1))
    if not pieces:
        return "", set()
    return text[:starts[0].start()] + "\n".join(pieces) + "\n}\n", names


def own_model(master):
    """Models for cells whose Liberty gives no function."""
    if CLOCK_GATE.match(master):
        return (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                f"  logic enable;\n"
                f"  always_latch if (!CLK) enable = ENA | SE;\n"
                f"  assign GCLK = CLK & enable;\n"
                f"endmodule\n")
    if PHYSICAL.match(master):
        return f"module {master} ();\nendmodule\n"
    return None


def build_models(masters, liberties, out, timeout):
    """Verilog models of every standard cell in the netlists, from Liberty by Yosys."""
    own = {master: own_model(master) for master in masters}
    own = {master: text for master, text in own.items() if text}
    wanted = set(masters) - set(own)
    found = set()
    libraries = []
    for index, path in enumerate(liberties):
        text, names = liberty_cells(path, wanted - found)
        if names:
            library = os.path.join(out, f"cells_{index}.lib")
            open(library, "w").write(text)
            libraries.append(library)
            found |= names
    missing = sorted(wanted - found)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))

    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty {library}\n" for library in libraries) + f"write_verilog -noattr {models}\n"
    open(os.path.join(out, "cells.ys"), "w").write(script)
    execute([tool("yosys"), "-q", "-s", os.path.join(out, "cells.ys")], os.path.join(out, "yosys.log"), timeout)
    written = set(re.findall(r"^module\s+(\w+)", open(need(models)).read(), re.M))
    if wanted - written:
        raise CannotRun(f"Yosys wrote no model for {', '.join(sorted(wanted - written)[:5])}")

    own_models = os.path.join(out, "own_cells.sv")
    open(own_models, "w").write("".join(own[master] for master in sorted(own)))
    return [models, own_models]


# harness

def write_wrapper(top, path, extra=()):
    """A wrapper that ties every functional input of the top, and any extra port, to one noise bus."""
    missing = [port for port in CONTROL_PORTS if port not in top.directions]
    if missing:
        raise CannotRun(f"{TOP} has no port {', '.join(missing)}")
    chains = top.width("scan_in")
    if top.width("scan_out") != chains:
        raise CannotRun("scan_in and scan_out differ in width")
    noise = sum(top.width(port) for port in top.ports
                if top.directions.get(port) == "input" and port not in CONTROL_PORTS)
    noise += sum(width for _, width in extra)
    lines = ["module scan_shift_top (",
             "  input clk, input hclk, input rst_n, input hresetn, input scan_en, input bist_mode,",
             f"  input [{chains - 1}:0] scan_in,",
             f"  input [{noise - 1}:0] functional,",
             f"  output [{chains - 1}:0] scan_out",
             ");",
             f"  {TOP} u_top ("]
    connections = []
    offset = 0
    for port in top.ports:
        direction = top.directions.get(port)
        if port in CONTROL_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            width = top.width(port)
            connections.append(f"    .{port}(functional[{offset + width - 1}:{offset}])")
            offset += width
        else:
            connections.append(f"    .{port}()")
    for port, width in extra:
        connections.append(f"    .{port}(functional[{offset + width - 1}:{offset}])")
        offset += width
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))
    return chains, noise


def build_simulator(sources, chains, noise, out, jobs, timeout):
    """Verilator model and harness, rebuilt only when a source changed."""
    harness = need(os.path.join(HERE, "scan_shift_harness.cpp"))
    version = subprocess.run([tool("verilator"), "--version"], capture_output=True, text=True).stdout.strip()
    key = digest(sources + [harness], f"{version} {chains} {noise}")
    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "scan_shift_sim")
    stamp = os.path.join(objects, "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == key:
        return binary, 0.0
    shutil.rmtree(objects, ignore_errors=True)
    os.makedirs(objects)
    # Two-state simulation: unknowns are looked for by running from several initial states instead.
    command = [tool("verilator"), "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "scan_shift_top",
               "-Mdir", objects, "-o", "scan_shift_sim", "--no-timing", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-LATCH", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "-CFLAGS", f"-O1 -DCHAINS={chains} -DNOISE_BITS={noise}",
               "--output-split", "20000", "--output-split-cfuncs", "2000"] + sources + [harness]
    elapsed = execute(command, os.path.join(out, "verilator.log"), timeout)
    need(binary)
    open(stamp, "w").write(key + "\n")
    return binary, elapsed


# analysis

def read_trace(path, chains, cycles):
    """Bits of every chain at the scan_in and scan_out ports, by cycle, as integers."""
    words = (chains + 31) // 32
    inputs = [0] * chains
    outputs = [0] * chains
    count = 0
    for line in open(need(path)):
        fields = line.split()
        if len(fields) != 1 + 2 * words or int(fields[0]) != count:
            raise CannotRun(f"unparsed trace line {count} in {path}")
        shifted_in = int("".join(fields[1:1 + words]), 16)
        shifted_out = int("".join(fields[1 + words:]), 16)
        for chain in range(chains):
            inputs[chain] |= ((shifted_in >> chain) & 1) << count
            outputs[chain] |= ((shifted_out >> chain) & 1) << count
        count += 1
    if count != cycles:
        raise CannotRun(f"{path} holds {count} of {cycles} cycles")
    return inputs, outputs


def measure(bits_in, bits_out, flush, cycles, window):
    """Delays and inversions at which scan_out repeats scan_in over every observed cycle."""
    matches = []
    for delay in range(0, cycles - flush - window + 1):
        mask = ((1 << (cycles - delay)) - 1) << delay
        difference = ((bits_in << delay) ^ bits_out) & mask
        if difference == 0:
            matches.append((delay, 0))
        elif difference == mask:
            matches.append((delay, 1))
    return matches


def mismatches(bits_in, bits_out, delay, parity, cycles):
    mask = ((1 << (cycles - delay)) - 1) << delay
    difference = ((bits_in << delay) ^ bits_out) & mask
    if parity:
        difference ^= mask
    return bin(difference).count("1"), cycles - delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/hix_bank/final/hix_bank.v", help="the bank's final netlist")
    parser.add_argument("--top", default="build/hix_top/final/hix_top.v", help="the top's final netlist")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, one or more")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=64, help="cycles past the longest chain")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    def check():
        if not arguments.liberty or not arguments.macro_model:
            raise CannotRun("no Liberty or no macro model given")
        macro_models = [need(path) for path in arguments.macro_model]
        liberties = [need(path) for path in arguments.liberty]

        # The layout may be rewritten while we run, so we work on copies.
        need(arguments.bank)
        need(arguments.top)
        out = os.path.abspath(arguments.out)
        os.makedirs(out, exist_ok=True)
        bank_path = os.path.join(out, "hix_bank.v")
        top_path = os.path.join(out, "hix_top.v")
        shutil.copyfile(arguments.bank, bank_path)
        shutil.copyfile(arguments.top, top_path)

        # structure
        bank_modules = read_netlist(bank_path)
        top_modules = read_netlist(top_path)
        if BANK not in bank_modules:
            raise CannotRun(f"no module {BANK} in {bank_path}")
        if TOP not in top_modules or BANK in top_modules:
            raise CannotRun(f"{top_path} must hold {TOP} and not {BANK}")
        bank = bank_modules[BANK]
        top = top_modules[TOP]
        bank_chains = [trace(bank, chain, {}) for chain in range(bank.width("scan_in"))]
        chains = top.width("scan_in")
        expected = [trace(top, chain, {BANK: bank_chains}) for chain in range(chains)]
        own_chains = chains - sum(1 for master in top.masters.values() if master == BANK) * len(bank_chains)
        for chain, result in enumerate(expected):
            block = (chain - own_chains) // len(bank_chains)
            crossing = [(f"u_bank{block}", (chain - own_chains) % len(bank_chains))] if chain >= own_chains else []
            if not result.error and result.blocks != crossing:
                result.error = f"crosses {result.blocks or 'no bank'}, not {crossing or 'no bank'}"

        # models and simulator
        masters = set(bank.masters.values()) | set(top.masters.values())
        masters -= {BANK, "assign"}
        masters -= {re.search(r"^module\s+(\w+)", open(path).read(), re.M).group(1) for path in macro_models}
        models = build_models(sorted(masters), liberties, out, arguments.timeout)
        wrapper = os.path.join(out, "scan_shift_top.sv")
        if arguments.whole:
            width, noise = write_wrapper(top, wrapper)
            sources = models + macro_models + [bank_path, top_path, wrapper]
        else:
            ports = model_ports(models + macro_models)
            ports[BANK] = {port: (bank.directions[port], bank.width(port)) for port in bank.ports}
            bank_kept, bank_noise, bank_inputs = shift_cone(bank, ports, {})
            top_kept, top_noise, top_inputs = shift_cone(top, ports, {BANK: bank_inputs})
            bank_cone = os.path.join(out, "hix_bank_shift.v")
            top_cone = os.path.join(out, "hix_top_shift.v")
            write_cone(bank, ports, bank_kept, bank_noise, bank_cone, NOISE_WIDTH, set())
            write_cone(top, ports, top_kept, top_noise, top_cone, NOISE_WIDTH, {BANK})
            width, noise = write_wrapper(top, wrapper, [(NOISE, NOISE_WIDTH)])
            sources = models + macro_models + [bank_cone, top_cone, wrapper]
            print(f"shift cone: {len(bank_kept)} of {len(bank.masters)} {BANK} instances, "
                  f"{len(top_kept)} of {len(top.masters)} {TOP} instances, reading "
                  f"{', '.join(sorted({net.split('[')[0] for net in top_inputs}))}")
        binary, build_time = build_simulator(sources, width, noise, out, arguments.jobs, arguments.timeout)

        # shift runs
        longest = max([result.flops for result in expected if not result.error] or [0]) + arguments.margin
        flush = longest
        cycles = flush + longest
        window = arguments.margin // 2
        results = {}
        run_time = 0.0
        for name, reset_mode, seed in INITIAL_STATES:
            trace_path = os.path.join(out, f"shift_{name}.trace")
            run_time += execute([binary, str(flush), str(longest), PATTERN_SEED, trace_path,
                                 f"+verilator+rand+reset+{reset_mode}", f"+verilator+seed+{seed}"],
                                os.path.join(out, f"shift_{name}.log"), arguments.timeout)
            bits_in, bits_out = read_trace(trace_path, chains, cycles)
            results[name] = [(measure(bits_in[chain], bits_out[chain], flush, cycles, window),
                              bits_in[chain], bits_out[chain]) for chain in range(chains)]

        # verdict for each chain
        report = [f"{'chain':>5} {'flops':>6} {'parity':>6} {'measured':>8}  result"]
        passed = 0
        problems = []
        for chain in range(chains):
            structure = expected[chain]
            runs = [results[name][chain] for name, _, _ in INITIAL_STATES]
            matches, bits_in, bits_out = runs[-1]
            # Past the chain's length every flop holds shifted data, so the states must agree.
            settled = ((1 << cycles) - 1) >> (flush if structure.error else structure.flops)
            settled <<= flush if structure.error else structure.flops
            unknown = any(run[0] != matches or (run[2] ^ bits_out) & settled for run in runs)
            measured = str(matches[0][0]) if len(matches) == 1 else "-"
            if unknown:
                verdict = "scan_out depends on the initial state (unknown values)"
            elif not matches:
                verdict = "no delay repeats scan_in"
                if not structure.error:
                    wrong, total = mismatches(bits_in, bits_out, structure.flops, structure.parity, cycles)
                    verdict += f" ({wrong} of {total} cycles differ at {structure.flops} flops)"
            elif len(matches) > 1:
                verdict = f"{len(matches)} delays repeat scan_in"
            elif structure.error:
                verdict = "shifts, but the structure is broken"
            elif matches[0][0] == 0:
                verdict = "empty chain"
            elif matches[0][0] != structure.flops:
                verdict = f"{matches[0][0]} cycles against {structure.flops} flops"
            elif matches[0][1] != structure.parity:
                verdict = f"inverts {'odd' if matches[0][1] else 'even'} times, the structure says otherwise"
            else:
                verdict = "pass"
            if structure.error:
                verdict += f"; structure {structure.error}"
            if verdict == "pass":
                passed += 1
            else:
                problems.append(f"chain {chain}: {verdict}")
            report.append(f"{chain:>5} {structure.flops if not structure.error else '-':>6} "
                          f"{structure.parity if not structure.error else '-':>6} {measured:>8}  {verdict}")
        open(os.path.join(out, "chains.txt"), "w").write("\n".join(report) + "\n")
        print("\n".join(report))

        def span(name, first, last):
            lengths = [expected[chain].flops for chain in range(first, last) if not expected[chain].error]
            return f"{name} chains of {min(lengths)} to {max(lengths)} flops" if lengths else f"no {name} chain traced"

        print(f"simulator build {build_time:.0f} s, {len(INITIAL_STATES)} runs {run_time:.0f} s")
        figure = (f"{passed} of {chains} chains shift their pattern from {len(INITIAL_STATES)} initial states "
                  f"({span(TOP, 0, own_chains)}, {span(BANK, own_chains, chains)}, {cycles} cycles)")
        if problems:
            figure += " -- " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
        return passed == chains, figure

    run("scan-shift", check)


if __name__ == "__main__":
    main()
