#!/usr/bin/env python3
"""Writes designs/hix_top.json, hix_bank.json, hix_top_eco1.json, hix_top_eco2.json and the 1.25 GHz grade's
hix_bank_1g25.json and hix_top_1g25.json from the file lists rtl/*.f and tb/hix_tb.f."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Faults are INSTANCE:WORD:KIND:BIT[:BIT] (Top-level testbench, section Fault injection).
BENCH_RUNS = [
    "+test=workload",
    "+test=cases",
    "+test=long_keys,ecc",
    "+test=collisions",
    "+test=kick +sram_fault=u_bank1.u_mem4:40:3:5:4,u_bank0.u_mem2:100:3:121:126,"
    "u_bank2.u_mem7:222:3:40:58,u_bank3.u_mem1:3:3:116:64",
    "+test=bist",
    "+test=bist_fault +sram_fault=u_bank2.u_mem5:17:1:3",
    "+test=ahb +sram_fault=u_bank0.u_mem0:17:2:3,u_bank1.u_mem5:200:2:100,u_bank2.u_mem3:90:2:60,"
    "u_bank3.u_mem6:5:2:127,"
    "u_bank1.u_mem0:60:4:9:116,u_bank1.u_mem1:60:4:21:79,u_bank1.u_mem2:60:4:52:115,u_bank1.u_mem3:60:4:16:64,"
    "u_bank3.u_mem4:150:4:51:67,u_bank3.u_mem5:150:4:52:100,u_bank3.u_mem6:150:4:12:116,"
    "u_bank3.u_mem7:150:4:26:110",
    "+test=reset_core",
    "+test=reset_ahb",
    "+test=reset_both",
    "+test=reset_cdc",
]

# The runs of release 1.1: those of 1.0, with the counter tests chained after two of them, since
# sign-off allows twelve runs.
ECO_BENCH_RUNS = [
    "+test=long_keys,ecc,counter_sums" if run == "+test=long_keys,ecc"
    else "+test=reset_cdc,counter_sampling" if run == "+test=reset_cdc"
    else run
    for run in BENCH_RUNS
]

# The runs of release 1.2: those of 1.1, with the flash beat tests chained after two of them.
ECO2_BENCH_RUNS = [
    "+test=collisions,flash_waiting,flash_edges,flash_ready_low,flash_write_wait" if run == "+test=collisions"
    else "+test=reset_core,flash_reset,flash_reset_fall" if run == "+test=reset_core"
    else run
    for run in ECO_BENCH_RUNS
]

# core clock of the 1.25 GHz grade
GRADE_PERIOD_NS = 0.8


def file_list(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def main():
    top_rtl = file_list("rtl/hix_top.f")
    bank_rtl = file_list("rtl/hix_bank.f")
    bench = file_list("tb/hix_tb.f")
    models = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v"]
    common = {
        "inc": [],
        "spec": "doc/specification.rst",
        "model": "model/hix_model.py",
        "platform": "asap7",
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }
    top = {
        "top": "hix_top",
        "files": top_rtl,
        "clocks": [
            {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
            {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "hresetn", "active": "low", "sync": True}],
        "bench": {
            "top": "hix_tb",
            "files": models + bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": BENCH_RUNS,
        },
        "macros": ["fakeram_256x128", "fakeregfile_64x64", "hix_bank"],
        "flow": {"config": "flow/hix_top/config.mk", "sdc": ["constraints/hix_top.sdc"]},
        **common,
    }
    rest = [path for path in top_rtl if path not in bank_rtl]
    bank = {
        "top": "hix_bank",
        "files": bank_rtl,
        "clocks": [{"port": "clk", "period_ns": 0.9, "target_ns": 0.9}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "hix_tb",
            "files": rest + models + bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "instance": "dut.u_bank0",
            "plusargs": BENCH_RUNS,
        },
        "macros": ["fakeram_256x128"],
        "flow": {"config": "flow/hix_bank/config.mk", "sdc": ["constraints/hix_bank.sdc"]},
        **common,
    }
    # Releases 1.1 and 1.2 are the top with its ECOs: the RTL and bench with the patches of each ECO
    # up to its own, in the copy that make writes under build/.
    designs = [("hix_top", top), ("hix_bank", bank)]
    for name, runs in (("eco1", ECO_BENCH_RUNS), ("eco2", ECO2_BENCH_RUNS)):
        eco_root = f"build/hix_top_{name}/src/"
        eco = json.loads(json.dumps(top))
        eco["files"] = [eco_root + path for path in top_rtl]
        eco["bench"]["files"] = [eco_root + path for path in models + bench]
        eco["bench"]["plusargs"] = runs
        eco["flow"]["sdc"] = [f"constraints/hix_top_{name}.sdc"]
        designs.append((f"hix_top_{name}", eco))
    # The 1.25 GHz grade is release 1.2 at a core period of 0.8 ns: its patched RTL and bench, in the
    # copy that make writes under the grade's build folder, with every run at the grade's period.
    grade_root = "build/1g25/hix_top_eco2/src/"
    grade_runs = [f"{run} +period_ns={GRADE_PERIOD_NS}" for run in ECO2_BENCH_RUNS]
    grade_top = json.loads(json.dumps(dict(designs)["hix_top_eco2"]))
    grade_top["files"] = [grade_root + path for path in top_rtl]
    grade_top["bench"]["files"] = [grade_root + path for path in models + bench]
    grade_top["bench"]["plusargs"] = grade_runs
    grade_top["clocks"][0] = {"port": "clk", "period_ns": GRADE_PERIOD_NS, "target_ns": GRADE_PERIOD_NS}
    grade_top["flow"]["sdc"] = ["constraints/hix_top_1g25.sdc"]
    grade_bank = json.loads(json.dumps(bank))
    grade_bank["files"] = [grade_root + path for path in bank_rtl]
    grade_bank["bench"]["files"] = [grade_root + path for path in rest + models + bench]
    grade_bank["bench"]["plusargs"] = grade_runs
    grade_bank["clocks"][0] = {"port": "clk", "period_ns": GRADE_PERIOD_NS, "target_ns": GRADE_PERIOD_NS}
    grade_bank["flow"]["sdc"] = ["constraints/hix_bank_1g25.sdc"]
    designs += [("hix_top_1g25", grade_top), ("hix_bank_1g25", grade_bank)]
    for name, design in designs:
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
