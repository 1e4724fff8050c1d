#!/usr/bin/env bash
# Build the top-level testbench and make its runs in Verilator and in Poppy
# usage: tools/sim_bench.sh [--verilator | --poppy] [TEST ...]   (SEED=N repeats a random start, SIM_OUT=DIR moves
#        the build, SIM_THREADS=N sets the threads, 4 by default, SIM_SRC=DIR and SIM_DESIGN=FILE take an
#        ECO's patched copy of rtl/ and tb/ and its design file)
#        tools/sim_bench.sh --file-list FILE   writes the file list of design, macro models and bench
set -u
cd "$(dirname "$0")/.."

# SIM_SRC names another copy of rtl/ and tb/ (an ECO's patched copy), SIM_DESIGN its design file.
SRC=${SIM_SRC:-.}
DESIGN=${SIM_DESIGN:-designs/hix_top.json}
file_list() {
  {
    grep -v '^\s*#' "$SRC/rtl/hix_top.f" | grep -v '^\s*$'
    echo tb/macros/ICGx1_ASAP7_75t_R.v
    echo tb/macros/fakeram_256x128.v
    echo tb/macros/fakeregfile_64x64.v
    grep -v '^\s*#' "$SRC/tb/hix_tb.f" | grep -v '^\s*$'
  } | sed "s#^#$SRC/#" > "$1"
}

if [ "${1:-}" = "--file-list" ]; then
  file_list "$2"
  exit
fi

PERIOD_NS=0.9
SEED=${SEED:-$RANDOM}
THREADS=${SIM_THREADS:-4}
SIMULATORS="verilator poppy"
case "${1:-}" in
  --verilator) SIMULATORS="verilator"; shift ;;
  --poppy) SIMULATORS="poppy"; shift ;;
esac

# the runs of the bench, as sign-off takes them from the design file
declare -A RUNS=()
ORDER=""
while read -r line; do
  name=${line%% *}
  name=${name#+test=}
  RUNS[$name]=$line
  ORDER="$ORDER $name"
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
TESTS="${*:-$ORDER}"
for test in $TESTS; do
  if [ -z "${RUNS[$test]:-}" ]; then
    echo "no run $test in $DESIGN (runs:$ORDER)"
    exit 1
  fi
done

# design, macro models, bench
SIM_OUT=${SIM_OUT:-build/sim}
mkdir -p "$SIM_OUT"
FILES=$SIM_OUT/hix_tb_files.f
file_list "$FILES"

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

milliseconds_since() {
  echo $((($(date +%s%N) - $1) / 1000000))
}

# run SIMULATOR TEST COMMAND...: one run, its log judged, with its time
run() {
  local simulator=$1 test=$2
  shift 2
  local log=$OUT/$test.log
  local start
  start=$(date +%s%N)
  "$@" > "$log" 2>&1
  local code=$?
  local result
  result=$(judge "$log" $code)
  printf '%-9s %-12s %s %6d ms  %s\n' "$simulator" "$test" "$result" "$(milliseconds_since "$start")" \
    "$([ "$result" = pass ] || first_failure "$log")"
  [ "$result" = pass ] || STATUS=1
}

STATUS=0
echo "random start of reset_both: SEED=$SEED"

if [[ " $SIMULATORS " == *" verilator "* ]]; then
  OUT=$SIM_OUT/verilator
  mkdir -p "$OUT"
  echo "verilator: building"
  if ! verilator --binary --timing --assert -j "$THREADS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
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
    run verilator "$test" timeout 600 "$OUT/obj/hix_tb" ${RUNS[$test]} $EXTRA +period_ns=$PERIOD_NS
  done
  echo "verilator total $(milliseconds_since "$TOTAL_START") ms"
fi

# The build cache stays, because on RTL it was faster (Tools, section Simulator notes).
if [[ " $SIMULATORS " == *" poppy "* ]]; then
  OUT=$SIM_OUT/poppy
  mkdir -p "$OUT"
  TOTAL_START=$(date +%s%N)
  for test in $TESTS; do
    EXTRA=""
    [ "$test" = reset_both ] && EXTRA="--two-state=random:$SEED --two-state-module hix_top"
    run poppy "$test" timeout 3600 poppy sim -f "$FILES" --top hix_tb --seed 1 --cache "$OUT/cache" \
      --threads "$THREADS" $EXTRA ${RUNS[$test]} +period_ns=$PERIOD_NS
  done
  echo "poppy total $(milliseconds_since "$TOTAL_START") ms"
fi

exit $STATUS
