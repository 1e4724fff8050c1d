#!/usr/bin/env bash
# Four-state reset check of hix_top in Poppy: no control output unknown after the resets
# usage: tools/reset_xcheck.sh [--negative]   (--negative adds a run with rst_n held high, which must fail;
#        SIM_THREADS=N sets the threads, 4 by default)
set -u
cd "$(dirname "$0")/.."

OUT=${SIM_OUT:-build/sim}/xcheck
mkdir -p "$OUT"
FILES=$OUT/files.f
tools/sim_bench.sh --file-list "$FILES"
THREADS=${SIM_THREADS:-4}

# The build cache stays, because on RTL it was faster (Tools, section Simulator notes).
run() {
  local name=$1
  shift
  timeout 1800 poppy sim -f "$FILES" --top hix_tb --seed 1 --cache "$OUT/cache" --threads "$THREADS" \
    +test=xcheck "$@" +period_ns=0.9 > "$OUT/$name.log" 2>&1
  local code=$?
  if [ "$code" = 0 ] && [ "$(tail -n 1 "$OUT/$name.log")" = "BENCH PASS" ] &&
      ! grep -q -E 'BENCH FAIL|^ERROR|AssertFail' "$OUT/$name.log"; then
    echo pass
  else
    echo FAIL
  fi
}

RESULT=$(run reset)
echo "reset check: $RESULT ($OUT/reset.log)"
grep -m 3 -E 'BENCH FAIL|^ERROR' "$OUT/reset.log"
STATUS=0
[ "$RESULT" = pass ] || STATUS=1

if [ "${1:-}" = "--negative" ]; then
  RESULT=$(run hold_rst +xcheck_hold_rst)
  echo "rst_n held high: $RESULT, expected FAIL ($OUT/hold_rst.log)"
  grep -m 2 'BENCH FAIL' "$OUT/hold_rst.log"
  [ "$RESULT" = FAIL ] || STATUS=1
fi

exit $STATUS
