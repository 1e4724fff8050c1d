#!/usr/bin/env bash
# Build the top-level testbench and make its runs in Verilator and in Poppy
# usage: tools/sim_bench.sh [--verilator | --poppy] [TEST ...]   (SEED=N repeats a random start, SIM_OUT=DIR moves the build)
set -u
cd "$(dirname "$0")/.."

PERIOD_NS=0.9
SEED=${SEED:-$RANDOM}
SIMULATORS="verilator poppy"
case "${1:-}" in
  --verilator) SIMULATORS="verilator"; shift ;;
  --poppy) SIMULATORS="poppy"; shift ;;
esac

# the runs of the bench, as the sign-off configuration lists them
declare -A RUNS=(
  [workload]="+test=workload"
  [cases]="+test=cases"
  [long_keys]="+test=long_keys"
  [collisions]="+test=collisions"
  [kick]="+test=kick +sram_fault=u_bank1.u_mem4 +sram_fault_addr=40 +sram_fault_bit=5 +sram_fault_kind=3"
  [bist]="+test=bist"
  [bist_fault]="+test=bist_fault +sram_fault=u_bank2.u_mem5 +sram_fault_addr=17 +sram_fault_bit=3 +sram_fault_kind=1"
  [ahb]="+test=ahb +sram_fault=u_bank0.u_mem0 +sram_fault_addr=17 +sram_fault_bit=3 +sram_fault_kind=2"
  [reset_core]="+test=reset_core"
  [reset_ahb]="+test=reset_ahb"
  [reset_both]="+test=reset_both"
  [reset_cdc]="+test=reset_cdc"
)
ORDER="workload cases long_keys collisions kick bist bist_fault ahb reset_core reset_ahb reset_both reset_cdc"
TESTS="${*:-$ORDER}"

# design, macro models, bench
SIM_OUT=${SIM_OUT:-build/sim}
mkdir -p "$SIM_OUT"
FILES=$SIM_OUT/hix_tb_files.f
{
  grep -v '^\s*#' rtl/hix_top.f | grep -v '^\s*$'
  echo tb/macros/ICGx1_ASAP7_75t_R.v
  echo tb/macros/fakeram_256x128.v
  echo tb/macros/fakeregfile_64x64.v
  grep -v '^\s*#' tb/hix_tb.f | grep -v '^\s*$'
} > "$FILES"

# Judge a log as the sign-off does: the last line, and no failure anywhere. Verilator's closing
# report (lines that start with "- ") comes after the bench's last line and is skipped.
last_line() {
  grep -v '^- ' "$1" | tail -n 1
}

FAILURE='BENCH FAIL|%Error|Assertion failed|^ERROR|AssertFail'

judge() {
  local log=$1
  local code=$2
  if [ "$code" = 0 ] && [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q -E "$FAILURE" "$log"; then
    echo pass
  else
    echo FAIL
  fi
}

first_failure() {
  grep -m 1 -E "$FAILURE" "$1" || last_line "$1"
}

STATUS=0
echo "random start of reset_both: SEED=$SEED"

if [[ " $SIMULATORS " == *" verilator "* ]]; then
  OUT=$SIM_OUT/verilator
  mkdir -p "$OUT"
  echo "verilator: building"
  if ! verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --top-module hix_tb -Mdir "$OUT/obj" -o hix_tb -f "$FILES" > "$OUT/build.log" 2>&1; then
    echo "verilator: build failed, see $OUT/build.log"
    grep -m 5 -E '%Error|error:' "$OUT/build.log"
    exit 1
  fi
  TOTAL_START=$(date +%s%N)
  for test in $TESTS; do
    EXTRA=""
    # the random start state of this run, as the netlist runs have it
    [ "$test" = reset_both ] && EXTRA="+verilator+rand+reset+2 +verilator+seed+$SEED"
    START=$(date +%s%N)
    timeout 600 "$OUT/obj/hix_tb" ${RUNS[$test]} $EXTRA +period_ns=$PERIOD_NS > "$OUT/$test.log" 2>&1
    CODE=$?
    MILLISECONDS=$((($(date +%s%N) - START) / 1000000))
    RESULT=$(judge "$OUT/$test.log" $CODE)
    printf 'verilator %-12s %s %6d ms  %s\n' "$test" "$RESULT" "$MILLISECONDS" \
      "$([ "$RESULT" = pass ] || first_failure "$OUT/$test.log")"
    [ "$RESULT" = pass ] || STATUS=1
  done
  printf 'verilator total %d ms\n' $((($(date +%s%N) - TOTAL_START) / 1000000))
fi

if [[ " $SIMULATORS " == *" poppy "* ]]; then
  OUT=$SIM_OUT/poppy
  mkdir -p "$OUT"
  for test in $TESTS; do
    EXTRA=""
    [ "$test" = reset_both ] && EXTRA="--two-state=random:$SEED --two-state-module hix_top"
    timeout 3600 poppy sim -f "$FILES" --top hix_tb --seed 1 --cache "$OUT/cache" --threads 4 $EXTRA \
      ${RUNS[$test]} +period_ns=$PERIOD_NS > "$OUT/$test.log" 2>&1
    CODE=$?
    RESULT=$(judge "$OUT/$test.log" $CODE)
    printf 'poppy     %-12s %s  %s\n' "$test" "$RESULT" "$([ "$RESULT" = pass ] || first_failure "$OUT/$test.log")"
    [ "$RESULT" = pass ] || STATUS=1
  done
fi

exit $STATUS
