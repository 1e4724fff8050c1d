#!/usr/bin/env bash
# Four-state reset check of hix_top in Poppy: no control output unknown after the resets
# usage: tools/reset_xcheck.sh [--negative]   (--negative adds a run with rst_n held high, which must fail)
set -u
cd "$(dirname "$0")/.."

OUT=${SIM_OUT:-build/sim}/xcheck
mkdir -p "$OUT"
FILES=$OUT/files.f
{
  grep -v '^\s*#' rtl/hix_top.f | grep -v '^\s*$'
  echo tb/macros/ICGx1_ASAP7_75t_R.v
  echo tb/macros/fakeram_256x128.v
  echo tb/macros/fakeregfile_64x64.v
  grep -v '^\s*#' tb/hix_tb.f | grep -v '^\s*$'
} > "$FILES"

run() {
  local name=$1
  shift
  timeout 1800 poppy sim -f "$FILES" --top hix_tb --seed 1 --cache "$OUT/cache" --threads 4 \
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
