#!/usr/bin/env bash
# Workload run in Verilator with the id lifetime monitor bound into the bench
# usage: scripts/profile_workload.sh [--negative] [SEED ...]   (PROFILE_OUT=DIR moves the build)
set -u
cd "$(dirname "$0")/.."

NEGATIVE=0
if [ "${1:-}" = --negative ]; then
  NEGATIVE=1
  shift
fi
SEEDS="${*:-1}"

OUT=${PROFILE_OUT:-build/profile}
mkdir -p "$OUT"

# design, macro models, bench and monitor
FILES=$OUT/profile_files.f
{
  grep -v '^\s*#' rtl/hix_top.f | grep -v '^\s*$'
  echo tb/macros/ICGx1_ASAP7_75t_R.v
  echo tb/macros/fakeram_256x128.v
  echo tb/macros/fakeregfile_64x64.v
  grep -v '^\s*#' tb/hix_tb.f | grep -v '^\s*$'
  echo tb/hix_tb_lifetime.sv
} > "$FILES"

if ! verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module hix_tb -Mdir "$OUT/obj" -o hix_tb -f "$FILES" > "$OUT/profile_build.log" 2>&1; then
  echo "build failed, see $OUT/profile_build.log"
  grep -m 5 -E '%Error|error:' "$OUT/profile_build.log"
  exit 1
fi

# A run passes when the bench passes, the monitor found every record's stages adding up to its
# lifetime, and the profile was printed at all.
run_passes() {
  local log=$1
  local code=$2
  [ "$code" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|PROFILE FAIL|%Error' "$log" \
    && grep -q '^FIGURE life_all ' "$log" && grep -q '^FIGURE life_sum_errors 0$' "$log"
}

STATUS=0
for seed in $SEEDS; do
  LOG=$OUT/profile_seed$seed.log
  FAULT=""
  # Record 100 of the window loses one counted cycle, so the sum check must fail.
  [ $NEGATIVE = 1 ] && FAULT="+lifetime_fault=100"
  "$OUT/obj/hix_tb" +test=workload +period_ns=0.9 +seed=$seed $FAULT > "$LOG" 2>&1
  CODE=$?
  echo "seed $seed"
  grep -E '^FIGURE|PROFILE FAIL|BENCH FAIL' "$LOG"
  if [ $NEGATIVE = 1 ]; then
    if run_passes "$LOG" $CODE; then
      echo "negative run passed, but the sum check should have failed; see $LOG"
      STATUS=1
    else
      echo "negative run failed as it should"
    fi
  elif ! run_passes "$LOG" $CODE; then
    echo "profile run failed, see $LOG"
    STATUS=1
  fi
done
exit $STATUS
