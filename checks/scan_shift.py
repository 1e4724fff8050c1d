#!/usr/bin/env python3
"""Scan shift through every chain of the final netlists, in a four-state simulation."""
import argparse
import gzip
import os
import re
import shutil
import signal
import subprocess
import time

from scan_shift_netlist import NOISE, model_ports, read_netlist, shift_cone, trace, write_cone
from verdict import CannotRun, run

TOP = "hix_top"
BANK = "hix_bank"
CONTROL_PORTS = ("clk", "hclk", "rst_n", "hresetn", "scan_en", "bist_mode", "scan_in", "scan_out")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BENCH = "scan_shift_bench"
PATTERN_SEED = 0x1F2E3D4C
NOISE_WIDTH = 64
LATE_CLOCKS = ("clk", "hclk")


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"missing or empty {path}")
    return path


def tool(name):
    found = shutil.which(name)
    if not found:
        raise CannotRun(f"{name} not found")
    return found


def execute(command, log, timeout, report=None, environment=None):
    """Runs a tool in its own process group, so that a time-out also ends the compilers it started."""
    started = time.time()
    report = report or log
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=environment)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s, see {report}")
    if code != 0:
        tail = open(report, errors="replace").read().strip().splitlines()[-3:] if os.path.isfile(report) else []
        raise CannotRun(f"{os.path.basename(command[0])} exited {code}: {' / '.join(tail)}")
    return time.time() - started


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


def build_models(masters, liberties, out, timeout, hook):
    """Verilog models of every standard cell in the netlists, from Liberty through the project's hook."""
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
    if not hook or not os.access(hook, os.X_OK):
        raise CannotRun(f"cell model hook {hook} missing or not executable")
    execute([os.path.abspath(hook), models, os.path.join(out, "cell_models.log")] + libraries,
            os.path.join(out, "cell_models.run.log"), timeout)
    written = set(re.findall(r"^module\s+(\w+)", open(need(models)).read(), re.M))
    if wanted - written:
        raise CannotRun(f"no cell model written for {', '.join(sorted(wanted - written)[:5])}")

    own_models = os.path.join(out, "own_cells.sv")
    open(own_models, "w").write("".join(own[master] for master in sorted(own)))
    return [models, own_models]


# testbench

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


def write_bench(path, chains, noise, flush, random_cycles, late, offset, period):
    """A testbench that shifts every chain at once, with the edges of one clock offset from the other's."""
    early = "hclk" if late == "clk" else "clk"
    chain_words = (chains + 31) // 32
    noise_words = (noise + 31) // 32
    high = period // 2
    wait = (high - offset) // 2
    text = f"""module {BENCH};
  logic clk = 0;
  logic hclk = 0;
  logic [{32 * chain_words - 1}:0] pattern = '0;
  logic [{32 * noise_words - 1}:0] noise = '0;
  wire [{chains - 1}:0] scan_out;
  int seed;
  int trace;
  int cycle;
  string trace_path;

  scan_shift_top dut (
    .clk(clk), .hclk(hclk), .rst_n(1'b1), .hresetn(1'b1), .scan_en(1'b1), .bist_mode(1'b0),
    .scan_in(pattern[{chains - 1}:0]), .functional(noise[{noise - 1}:0]), .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "usage: +seed=N +trace=FILE");
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_path);
    void'($urandom(seed));

    // Functional inputs carry noise, because a scan flop that still listens to its D pin must show.
    for (cycle = 0; cycle < {flush + random_cycles}; cycle++) begin
      for (int word = 0; word < {chain_words}; word++)
        pattern[32 * word +: 32] = cycle < {flush} ? 32'h0 : $urandom;
      for (int word = 0; word < {noise_words}; word++)
        noise[32 * word +: 32] = $urandom;
      #{wait};

      // strobe before the first edge, then {late} {offset} ps behind {early}
      $fdisplay(trace, "%0d %b %b", cycle, pattern[{chains - 1}:0], scan_out);
      {early} = 1;
      #{offset};
      {late} = 1;
      #{high - offset};
      {early} = 0;
      #{offset};
      {late} = 0;
      #{wait};
    end

    $fclose(trace);
    $display("shifted %0d cycles", cycle);
    $finish;
  end
endmodule
"""
    open(path, "w").write(text)


def simulate(hook, sources, out, threads, timeout):
    """One run of the testbench in the simulator, through the project's hook."""
    if not os.path.isfile(hook) or not os.access(hook, os.X_OK):
        raise CannotRun(f"simulator hook {hook} missing or not executable")
    files = os.path.join(out, "files.f")
    open(files, "w").write("".join(os.path.abspath(source) + "\n" for source in sources))
    log = os.path.join(out, "simulator.log")
    trace_path = os.path.join(out, "shift.trace")
    for stale in (log, trace_path):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, SIM_THREADS=str(threads))
    elapsed = execute([os.path.abspath(hook), files, BENCH, log, f"+seed={PATTERN_SEED}", f"+trace={trace_path}"],
                      os.path.join(out, "hook.log"), timeout, report=log, environment=environment)
    return log, trace_path, elapsed


# analysis

def read_trace(path, chains, cycles):
    """Bits of every chain at scan_in and scan_out by cycle, as integers, and the cycles where scan_out was X or Z."""
    inputs = [0] * chains
    outputs = [0] * chains
    unknown = [0] * chains
    count = 0
    for line in open(need(path)):
        fields = line.split()
        if (len(fields) != 3 or fields[0] != str(count) or len(fields[1]) != chains or len(fields[2]) != chains
                or set(fields[1]) - set("01") or set(fields[2].lower()) - set("01xz")):
            raise CannotRun(f"unparsed trace line {count} in {path}")
        shifted_in = fields[1][::-1]
        shifted_out = fields[2][::-1].lower()
        for chain in range(chains):
            inputs[chain] |= (shifted_in[chain] == "1") << count
            outputs[chain] |= (shifted_out[chain] == "1") << count
            unknown[chain] |= (shifted_out[chain] in "xz") << count
        count += 1
    if count != cycles:
        raise CannotRun(f"{path} holds {count} of {cycles} cycles")
    return inputs, outputs, unknown


def measure(bits_in, bits_out, unknown, flush, cycles, window):
    """Delays and inversions at which scan_out repeats scan_in, with no unknown bit, over every observed cycle."""
    matches = []
    for delay in range(0, cycles - flush - window + 1):
        mask = ((1 << (cycles - delay)) - 1) << delay
        if unknown & mask:
            continue
        difference = ((bits_in << delay) ^ bits_out) & mask
        if difference == 0:
            matches.append((delay, 0))
        elif difference == mask:
            matches.append((delay, 1))
    return matches


def mismatches(bits_in, bits_out, unknown, delay, parity, cycles):
    mask = ((1 << (cycles - delay)) - 1) << delay
    difference = ((bits_in << delay) ^ bits_out) & mask
    if parity:
        difference ^= mask
    return bin((difference | unknown) & mask).count("1"), cycles - delay


def judge(structure, bits_in, bits_out, unknown, flush, cycles, window):
    """The delay measured on one chain, and its verdict."""
    matches = measure(bits_in, bits_out, unknown, flush, cycles, window)
    # Past the chain's length every flop holds flushed or shifted data, so no X may reach scan_out.
    settle = flush if structure.error else structure.flops
    stray = bin(unknown >> settle).count("1")
    measured = str(matches[0][0]) if len(matches) == 1 else "-"
    if stray:
        return measured, f"scan_out unknown in {stray} of the {cycles - settle} cycles from cycle {settle} on"
    if not matches:
        verdict = "no delay repeats scan_in"
        if not structure.error:
            wrong, total = mismatches(bits_in, bits_out, unknown, structure.flops, structure.parity, cycles)
            verdict += f" ({wrong} of {total} cycles differ at {structure.flops} flops)"
        return measured, verdict
    if len(matches) > 1:
        return measured, f"{len(matches)} delays repeat scan_in"
    if structure.error:
        return measured, "shifts, but the structure is broken"
    if matches[0][0] == 0:
        return measured, "empty chain"
    if matches[0][0] != structure.flops:
        return measured, f"{matches[0][0]} cycles against {structure.flops} flops"
    if matches[0][1] != structure.parity:
        return measured, f"inverts {'odd' if matches[0][1] else 'even'} times, the structure says otherwise"
    return measured, "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/hix_bank/final/hix_bank.v", help="the bank's final netlist")
    parser.add_argument("--top", default="build/hix_top/final/hix_top.v", help="the top's final netlist")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, one or more")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=64, help="cycles past the longest chain")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--simulator", help="hook that runs the simulator: FILE_LIST TOP LOG [+plusarg ...]")
    parser.add_argument("--cell-models", help="hook that writes cell models: OUT LOG LIBERTY...")
    parser.add_argument("--clock-offset-ps", help="how far one clock's edges trail the other's")
    parser.add_argument("--shift-period-ps", type=int, default=10000, help="the tester's shift period")
    parser.add_argument("--jobs", type=int, default=4, help="simulator threads")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    def check():
        if not arguments.liberty or not arguments.macro_model:
            raise CannotRun("no Liberty or no macro model given")
        if not arguments.simulator:
            raise CannotRun("no simulator hook given")
        # Inputs change and scan_out is strobed while both clocks are low, which leaves room for an
        # offset of just under half the period.
        highest = arguments.shift_period_ps // 2 - 2
        if not arguments.clock_offset_ps:
            raise CannotRun("no clock offset given")
        if not arguments.clock_offset_ps.isdigit() or not 0 < int(arguments.clock_offset_ps) <= highest:
            raise CannotRun(f"the clock offset '{arguments.clock_offset_ps}' is not a whole number of ps from 1 to "
                            f"{highest}")
        offset = int(arguments.clock_offset_ps)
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

        # models and reduction
        masters = set(bank.masters.values()) | set(top.masters.values())
        masters -= {BANK, "assign"}
        masters -= {re.search(r"^module\s+(\w+)", open(path).read(), re.M).group(1) for path in macro_models}
        models = build_models(sorted(masters), liberties, out, arguments.timeout, arguments.cell_models)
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

        # shift runs, first with clk late and then with hclk late
        longest = max([result.flops for result in expected if not result.error] or [0]) + arguments.margin
        flush = longest
        cycles = flush + longest
        window = arguments.margin // 2
        traces = {}
        run_times = []
        for late in LATE_CLOCKS:
            folder = os.path.join(out, f"{late}_late")
            os.makedirs(folder, exist_ok=True)
            bench = os.path.join(folder, f"{BENCH}.sv")
            write_bench(bench, width, noise, flush, longest, late, offset, arguments.shift_period_ps)
            log, trace_path, run_time = simulate(arguments.simulator, sources + [bench], folder, arguments.jobs,
                                                 arguments.timeout)
            if f"shifted {cycles} cycles" not in open(log, errors="replace").read():
                raise CannotRun(f"the testbench did not finish, see {log}")
            traces[late] = read_trace(trace_path, chains, cycles)
            run_times.append(run_time)

        # verdict for each chain
        report = [f"{'chain':>5} {'flops':>6} {'parity':>6} " +
                  " ".join(f"{late + ' late':>10}" for late in LATE_CLOCKS) + "  result"]
        passed = 0
        problems = []
        for chain in range(chains):
            structure = expected[chain]
            measured = []
            failures = {}
            for late in LATE_CLOCKS:
                bits_in, bits_out, unknown = traces[late]
                delay, verdict = judge(structure, bits_in[chain], bits_out[chain], unknown[chain], flush, cycles,
                                       window)
                measured.append(delay)
                if verdict != "pass":
                    failures.setdefault(verdict, []).append(late)
            verdict = "; ".join(f"{' and '.join(lates)} late, {reason}" for reason, lates in failures.items()) or "pass"
            if structure.error:
                verdict += f"; structure {structure.error}"
            if verdict == "pass":
                passed += 1
            else:
                problems.append(f"chain {chain}: {verdict}")
            report.append(f"{chain:>5} {structure.flops if not structure.error else '-':>6} "
                          f"{structure.parity if not structure.error else '-':>6} " +
                          " ".join(f"{delay:>10}" for delay in measured) + f"  {verdict}")
        open(os.path.join(out, "chains.txt"), "w").write("\n".join(report) + "\n")
        print("\n".join(report))

        def span(name, first, last):
            lengths = [expected[chain].flops for chain in range(first, last) if not expected[chain].error]
            return f"{name} chains of {min(lengths)} to {max(lengths)} flops" if lengths else f"no {name} chain traced"

        print("simulation " + " and ".join(f"{seconds:.0f} s" for seconds in run_times))
        figure = (f"{passed} of {chains} chains shift their pattern with no unknown after their length, with clk "
                  f"and then hclk {offset} ps late ({span(TOP, 0, own_chains)}, {span(BANK, own_chains, chains)}, "
                  f"{cycles} cycles)")
        if problems:
            figure += " -- " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
        return passed == chains, figure

    run("scan-shift", check)


if __name__ == "__main__":
    main()
