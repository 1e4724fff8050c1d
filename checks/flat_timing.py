#!/usr/bin/env python3
"""Flat timing of both levels with their parasitics, and the checks that read its sessions."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from verdict import CannotRun, run

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz")]
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]


def session_name(mode, corner):
    return f"{mode}_{corner}"


def seq_library(nldm, vt, corner, out):
    """A copy of the flop and clock-gate library without the clock gate's 'when' on CLK to GCLK.

    With that condition the timer passes no rising edge through a gate whose enable is tied high,
    and the registers behind it would go untimed."""
    source = os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    target = os.path.join(out, "liberty", os.path.basename(source))
    if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(source):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        text = open(source).read()
        text = re.sub(r'when : "\(ENA\) \+ \(!ENA \* SE\)";', "", text)
        open(target + ".part", "w").write(text)
        os.replace(target + ".part", target)
    return target


def libraries(arguments, corner):
    found = []
    for vt in arguments.vt:
        for group, date, suffix in GROUPS:
            found.append(os.path.join(arguments.nldm, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}"))
        found.append(seq_library(arguments.nldm, vt, corner, arguments.out))
    return found + arguments.macro_liberty


def session(arguments, mode, corner):
    name = session_name(mode, corner)
    facts = os.path.join(arguments.out, name + ".tsv")
    inputs = [arguments.bank_netlist, arguments.top_netlist, arguments.bank_spef.format(corner=corner),
              arguments.top_spef.format(corner=corner), arguments.sdc, os.path.join(HERE, "flat_timing.tcl")]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        open(facts, "w").write(f"error\tmissing {' '.join(missing)}\n")
        return name, False
    liberty = arguments.liberty[corner]
    if isinstance(liberty, OSError):
        open(facts, "w").write(f"error\tliberty: {liberty}\n")
        return name, False
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(liberty), CHECK_BANK_NETLIST=inputs[0],
                       CHECK_TOP_NETLIST=inputs[1], CHECK_BANK_SPEF=inputs[2], CHECK_TOP_SPEF=inputs[3],
                       CHECK_SDC=inputs[4], CHECK_BANKS=" ".join(BANKS), CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_FACTS=facts + ".part", CHECK_REPORT=os.path.join(arguments.out, name + ".rpt"))
    log_path = os.path.join(arguments.out, name + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", inputs[5]], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, cwd=arguments.out)
    lines = open(facts + ".part").read().splitlines() if os.path.isfile(facts + ".part") else []
    if result.returncode != 0 or not lines or lines[-1] != "done":
        errors = [line for line in open(log_path) if line.startswith("Error")]
        reason = errors[-1].strip() if errors else f"sta exited with {result.returncode}"
        open(facts, "w").write(f"error\t{reason} (see {log_path})\n")
        return name, False
    header = [f"input\t{os.path.abspath(path)}\t{os.path.getmtime(path):.0f}" for path in inputs]
    open(facts, "w").write("\n".join(header + lines) + "\n")
    os.remove(facts + ".part")
    return name, True


def run_sessions(arguments):
    arguments.out = os.path.abspath(arguments.out)
    for name in ("bank_netlist", "top_netlist", "bank_spef", "top_spef", "sdc", "nldm"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    arguments.macro_liberty = [os.path.abspath(path) for path in arguments.macro_liberty]
    os.makedirs(arguments.out, exist_ok=True)

    # Sessions share the patched libraries, so they are written before any session starts.
    liberty = {}
    for corner in arguments.corners:
        try:
            liberty[corner] = libraries(arguments, corner)
        except OSError as error:
            liberty[corner] = error
    arguments.liberty = liberty
    jobs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), jobs))
    for name, passed in results:
        print(f"{name}: {'measured' if passed else 'failed'}")
    return 0 if all(passed for name, passed in results) else 1


# Fields of each line of a session's facts, after the key. None is any count of at least one.
FIELDS = {"input": 2, "mode": 1, "corner": 1, "annotation": 2, "sinks": 4, "unclocked": 1, "latency": 5,
          "clock_tree": 2, "clock_slew": 2, "clock_slew_limit": 2, "clock_slew_check": 4, "setup": None,
          "hold": None, "sram_to": None, "sram_from": None, "done": 0}


def load(out, mode, corner):
    path = os.path.join(out, session_name(mode, corner) + ".tsv")
    if not os.path.isfile(path):
        raise CannotRun(f"no session {session_name(mode, corner)} in {out}; run the sessions first")
    facts = {}
    for line in open(path).read().splitlines():
        key, *values = line.split("\t")
        if key == "error":
            raise CannotRun(f"{session_name(mode, corner)}: {' '.join(values)}")
        expected = FIELDS.get(key, -1)
        if expected == -1 or (expected is None and not values) or (expected is not None and len(values) != expected):
            raise CannotRun(f"unparsed line in {path}: {line[:120]}")
        if key == "input":
            if not os.path.isfile(values[0]) or f"{os.path.getmtime(values[0]):.0f}" != values[1]:
                raise CannotRun(f"{session_name(mode, corner)} is stale: {values[0]} changed since")
            continue
        if key == "latency":
            facts[f"latency_{values[0]}"] = values[1:]
        else:
            facts[key] = values
    if "done" not in facts:
        raise CannotRun(f"{path} is incomplete")
    return facts


def sessions(arguments):
    return {(mode, corner): load(arguments.out, mode, corner)
            for mode in arguments.modes for corner in arguments.corners}


def listed(problems, shown=3):
    text = "".join(f"; {problem}" for problem in problems[:shown])
    return text + (f"; and {len(problems) - shown} more" if len(problems) > shown else "")


def check_latency(arguments):
    worst_latency = None
    worst_skew = None
    problems = []
    sinks = macro_sinks = 0
    for (mode, corner), facts in sessions(arguments).items():
        where = f"{mode}/{corner}"
        clocked, unclocked, other, macro_clocks = (int(value) for value in facts["sinks"])
        sinks = max(sinks, clocked)
        macro_sinks = max(macro_sinks, macro_clocks)
        if not clocked:
            problems.append(f"{where} no sink on clk")
            continue
        if unclocked:
            problems.append(f"{where} {unclocked} sinks without a clock")
        late_min, late_min_pin, late_max, late_max_pin = facts["latency_late"]
        early_min, early_min_pin, early_max, early_max_pin = facts["latency_early"]
        latency = float(late_max)
        skew = max(float(late_max) - float(late_min), float(early_max) - float(early_min))
        if worst_latency is None or latency > worst_latency[0]:
            worst_latency = (latency, where, late_max_pin)
        if worst_skew is None or skew > worst_skew[0]:
            worst_skew = (skew, where)
    if worst_latency is None:
        return False, listed(problems).lstrip("; ")
    passed = not problems and worst_latency[0] <= arguments.latency_ps and worst_skew[0] <= arguments.skew_ps
    figure = (f"insertion delay at most {worst_latency[0]:.1f} ps ({worst_latency[1]}, {worst_latency[2]}; "
              f"limit {arguments.latency_ps:g}), skew at most {worst_skew[0]:.1f} ps ({worst_skew[1]}; limit "
              f"{arguments.skew_ps:g}), {sinks} sinks of which {macro_sinks} macro clock pins")
    return passed, figure + listed(problems)


def check_slack(arguments):
    problems = []
    worst = {}
    for (mode, corner), facts in sessions(arguments).items():
        where = f"{mode}/{corner}"
        unannotated, partial = (int(value) for value in facts["annotation"])
        if unannotated:
            problems.append(f"{where} {unannotated} drivers without parasitics")
        for check in ("setup", "hold"):
            values = facts[check]
            if values[0] == "none":
                problems.append(f"{where} no {check} paths")
                continue
            slack = float(values[0])
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, where, values[2], float(values[1]))
    if len(worst) < 2:
        return False, listed(problems).lstrip("; ")
    passed = not problems and all(slack >= 0 for slack, where, endpoint, total in worst.values())
    figure = ", ".join(f"worst {check} {slack:.1f} ps ({where}, {endpoint}, TNS {total:.1f} ps)"
                       for check, (slack, where, endpoint, total) in worst.items())
    return passed, figure + listed(problems)


def check_slew(arguments):
    worst_slew = None
    worst_slack = None
    problems = []
    for (mode, corner), facts in sessions(arguments).items():
        where = f"{mode}/{corner}"
        slew, pin = float(facts["clock_slew"][0]), facts["clock_slew"][1]
        kind, limit = facts["clock_slew_limit"]
        if kind == "sdc" and slew > float(limit):
            problems.append(f"{where} {slew:.1f} ps over the SDC's clock limit {limit} ps at {pin}")
        if worst_slew is None or slew > worst_slew[0]:
            worst_slew = (slew, where, pin, kind, limit)
        slack, check_pin, check_limit, check_slew = facts["clock_slew_check"]
        if worst_slack is None or float(slack) < worst_slack[0]:
            worst_slack = (float(slack), where, check_pin, check_limit)
    slew, where, pin, kind, limit = worst_slew
    named = f"the SDC's clock-path limit of {limit} ps" if kind == "sdc" else "Liberty's (no clock-path limit in the SDC)"
    passed = not problems and worst_slack[0] >= 0
    figure = (f"worst clock-tree slew {slew:.1f} ps ({where}, {pin}) against {named}; least slack to a slew "
              f"limit {worst_slack[0]:.1f} ps ({worst_slack[1]}, {worst_slack[2]}, limit {worst_slack[3]} ps)")
    return passed, figure + listed(problems)


def check_sram(arguments):
    facts = load(arguments.out, arguments.mode, arguments.corner)
    worst = None
    for key, side in (("sram_to", "into"), ("sram_from", "out of")):
        values = facts[key]
        if values[0] == "none":
            return False, f"no path {side} the SRAMs in {arguments.mode}/{arguments.corner}"
        slack = float(values[0])
        if worst is None or slack < worst[0]:
            worst = (slack, side, values[2], values[1])
    passed = worst[0] >= arguments.margin_ps
    return passed, (f"worst setup slack on SRAM paths {worst[0]:.1f} ps in {arguments.mode}/{arguments.corner} "
                    f"({worst[1]} a macro, {worst[2]} to {worst[3]}; at least {arguments.margin_ps:g} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="folder of the sessions' facts, logs and reports")
    parser.add_argument("--modes", type=lambda text: text.split(","), default=["func", "bist", "shift"])
    parser.add_argument("--corners", type=lambda text: text.split(","), default=["SS", "FF"])
    commands = parser.add_subparsers(dest="command", required=True)

    run_parser = commands.add_parser("run")
    run_parser.add_argument("--bank-netlist", required=True)
    run_parser.add_argument("--top-netlist", required=True)
    run_parser.add_argument("--bank-spef", required=True, help="path with {corner}")
    run_parser.add_argument("--top-spef", required=True, help="path with {corner}")
    run_parser.add_argument("--sdc", required=True)
    run_parser.add_argument("--nldm", required=True, help="the kit's NLDM Liberty folder")
    run_parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    run_parser.add_argument("--macro-liberty", nargs="+", required=True)
    run_parser.add_argument("--jobs", type=int, default=4)

    latency = commands.add_parser("latency")
    latency.add_argument("--latency-ps", type=float, required=True)
    latency.add_argument("--skew-ps", type=float, required=True)
    commands.add_parser("slack")
    commands.add_parser("slew")
    sram = commands.add_parser("sram")
    sram.add_argument("--margin-ps", type=float, required=True)
    sram.add_argument("--mode", default="func")
    sram.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    if arguments.command == "run":
        sys.exit(run_sessions(arguments))
    checks = {"latency": ("clock-latency", check_latency), "slack": ("flat-timing", check_slack),
              "slew": ("clock-slew", check_slew), "sram": ("sram-slack", check_sram)}
    name, check = checks[arguments.command]
    run(name, lambda: check(arguments))


if __name__ == "__main__":
    main()
