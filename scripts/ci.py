#!/usr/bin/env python3
"""Runs the continuous-integration steps and prints one line per step and a closing count.

The steps run in lanes side by side: the sign-off function checks, the layout of both levels, the
layout's checks and proofs as their inputs come, the ECOs of releases 1.1 and 1.2 on the routed top,
and the layout, checks and function checks of the 1.25 GHz grade. Every step runs even when an
earlier one failed, unless it needs that step's output. A step that cannot run counts as failed.
"""
import os
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
THREADS = os.environ.get("THREADS", "4")
SIGNOFF_JOBS = os.environ.get("SIGNOFF_JOBS", "6")
GRADE_MAKE = f"make GRADE=1g25 BUILD={ROOT}/build/1g25"

# (lane, name, needs, command)
STEPS = [
    ("function", "model", [], "python3 -m pytest -q tests"),
    ("function", "signoff-top-function", [],
     f"signoff run signoff/hix_top.toml --only lock,design,bench,coverage,mutants -j {SIGNOFF_JOBS} --out build/signoff/ci-hix_top"),
    ("function", "signoff-bank-function", [],
     f"signoff run signoff/hix_bank.toml --only lock,design,bench,coverage,mutants -j {SIGNOFF_JOBS} --out build/signoff/ci-hix_bank"),
    ("layout", "synth-bank", [], f"make synth-bank THREADS={THREADS}"),
    ("layout-checks", "equiv-bank-synth", ["synth-bank"], f"make equiv-synth-hix_bank THREADS={THREADS}"),
    ("layout", "place-bank", ["synth-bank"], f"make layout-bank THREADS={THREADS}"),
    ("layout-checks", "floorplan-bank", ["place-bank"], "make check-floorplan-hix_bank"),
    ("layout-checks", "early-bank", ["place-bank"], f"make early-bank THREADS={THREADS}"),
    ("layout", "route-bank", ["place-bank"], f"make final-bank THREADS={THREADS}"),
    ("layout-checks", "gate-bank", ["route-bank"], f"make gate-bank THREADS={THREADS}"),
    ("layout-checks", "equiv-bank-layout", ["route-bank"], f"make equiv-final-hix_bank THREADS={THREADS}"),
    ("layout", "synth-top", ["route-bank"], f"make views-bank synth-top THREADS={THREADS}"),
    ("layout-checks", "equiv-top-synth", ["synth-top"], f"make equiv-synth-hix_top THREADS={THREADS}"),
    ("layout", "place-top", ["synth-top"], f"make layout-top THREADS={THREADS}"),
    ("layout-checks", "floorplan-top", ["place-top"], "make check-floorplan-hix_top"),
    ("layout-checks", "early-top", ["place-top"], f"make early-top THREADS={THREADS}"),
    ("layout", "route-top", ["place-top"], f"make final-top THREADS={THREADS}"),
    ("layout-checks", "gate-top", ["route-top"], f"make gate-top THREADS={THREADS}"),
    ("layout-checks", "equiv-top-layout", ["route-top"], f"make equiv-final-hix_top THREADS={THREADS}"),
    # releases 1.1 and 1.2: ECO 1 and then ECO 2 on the routed top, the equivalence of each, and the
    # function checks of release 1.2's sources. Those of 1.1's sources left CI to keep its time.
    ("eco", "eco-unit", [], f"make eco-unit THREADS={THREADS}"),
    ("eco", "eco-synth", ["synth-top", "eco-unit"], f"make eco-cones THREADS={THREADS}"),
    ("eco", "equiv-eco-synth", ["eco-synth"], f"make equiv-eco1-synth equiv-eco2-synth THREADS={THREADS}"),
    ("eco", "eco-top", ["route-top", "eco-synth"], f"make eco-top THREADS={THREADS}"),
    ("eco", "equiv-eco-layout", ["eco-top"],
     f"make equiv-eco1-final equiv-eco1-unchanged equiv-eco2-final equiv-eco2-unchanged THREADS={THREADS}"),
    ("function", "signoff-eco-function", ["eco-unit"],
     f"make eco-src && signoff run signoff/hix_top_eco2.toml --only lock,design,bench -j {SIGNOFF_JOBS} "
     "--out build/signoff/ci-hix_top_eco2"),
    # the 1.25 GHz grade: both levels through detailed routing in a build folder of their own, and in
    # lanes beside it the floorplan and scan check, early sign-off and proofs of each level as its
    # inputs come, and the function checks of its sources at its period
    ("grade", "grade-synth-bank", [], f"{GRADE_MAKE} synth-bank THREADS={THREADS}"),
    ("grade-checks", "grade-equiv-bank-synth", ["grade-synth-bank"], f"{GRADE_MAKE} equiv-synth-hix_bank THREADS={THREADS}"),
    ("grade", "grade-place-bank", ["grade-synth-bank"], f"{GRADE_MAKE} layout-bank THREADS={THREADS}"),
    ("grade-checks", "grade-floorplan-bank", ["grade-place-bank"], f"{GRADE_MAKE} check-floorplan-hix_bank"),
    ("grade-checks", "grade-early-bank", ["grade-place-bank"], f"{GRADE_MAKE} early-bank THREADS={THREADS}"),
    ("grade", "grade-route-bank", ["grade-place-bank"], f"{GRADE_MAKE} final-bank THREADS={THREADS}"),
    ("grade-checks", "grade-equiv-bank-layout", ["grade-route-bank"], f"{GRADE_MAKE} equiv-final-hix_bank THREADS={THREADS}"),
    ("grade", "grade-synth-top", ["grade-route-bank"], f"{GRADE_MAKE} views-bank synth-top THREADS={THREADS}"),
    ("grade-checks", "grade-equiv-top-synth", ["grade-synth-top"], f"{GRADE_MAKE} equiv-eco2-synth THREADS={THREADS}"),
    ("grade", "grade-place-top", ["grade-synth-top"], f"{GRADE_MAKE} layout-top THREADS={THREADS}"),
    ("grade-checks", "grade-floorplan-top", ["grade-place-top"], f"{GRADE_MAKE} check-floorplan-hix_top"),
    ("grade-checks", "grade-early-top", ["grade-place-top"], f"{GRADE_MAKE} early-top THREADS={THREADS}"),
    ("grade", "grade-route-top", ["grade-place-top"], f"{GRADE_MAKE} final-top THREADS={THREADS}"),
    ("grade-checks", "grade-equiv-top-layout", ["grade-route-top"], f"{GRADE_MAKE} equiv-grade-final THREADS={THREADS}"),
    ("grade-function", "grade-signoff-function", [],
     f"{GRADE_MAKE} eco-src && "
     f"signoff run signoff/hix_top_1g25.toml --only lock,design,bench -j {SIGNOFF_JOBS} --out build/signoff/ci-hix_top_1g25 && "
     f"signoff run signoff/hix_bank_1g25.toml --only lock,design,bench -j {SIGNOFF_JOBS} --out build/signoff/ci-hix_bank_1g25"),
]

# Steps that run and fail today, each kept in with its reason; a failure here is printed as a listed
# miss and does not fail the run.
LISTED_MISSES = {}

results = {}
finished = threading.Condition()
print_lock = threading.Lock()


def run_step(name, needs, command):
    with finished:
        finished.wait_for(lambda: all(need in results for need in needs))
        missing = [need for need in needs if results[need] not in ("pass", "miss")]
    if missing:
        with print_lock:
            print(f"FAIL {name}: not run, needs {', '.join(missing)}", flush=True)
        return "fail"
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    result = "pass" if status == 0 else "fail"
    if status != 0 and name in LISTED_MISSES:
        result = "miss"
    with print_lock:
        print(f"{result.upper()} {name} ({minutes:.1f} min): {command}", flush=True)
        if result == "miss":
            print(f"    listed miss: {LISTED_MISSES[name]}")
        if status != 0:
            lines = log.read_text(errors="replace").splitlines()
            for line in lines[-25:]:
                print(f"    {line}")
    return result


def run_lane(lane):
    for step_lane, name, needs, command in STEPS:
        if step_lane != lane:
            continue
        result = run_step(name, needs, command)
        with finished:
            results[name] = result
            finished.notify_all()


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.time()
    lanes = sorted({lane for lane, *_ in STEPS})
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    passed = sum(1 for value in results.values() if value == "pass")
    misses = sum(1 for value in results.values() if value == "miss")
    failed = len(results) - passed - misses
    print(f"ci: {passed} passed, {failed} failed, {misses} listed misses, {(time.time() - start) / 60:.1f} min")
    return 0 if failed == 0 and len(results) == len(STEPS) else 1


if __name__ == "__main__":
    sys.exit(main())
