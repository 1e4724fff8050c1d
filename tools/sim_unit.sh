#!/usr/bin/env bash
# Runs a unit bench in Poppy once for each line of a runs file (its plusargs), JOBS at a time.
# usage: tools/sim_unit.sh FILE_LIST TOP OUT_DIR JOBS RUNS_FILE
# A run passes when its last line is PASS or BENCH PASS, with no failure before it. The script
# prints each failed run and a count, and fails if any run failed or could not run.
set -u
file_list=$1
top=$2
out=$3
jobs=$4
runs=$5

mkdir -p "$out/logs"
rm -f "$out"/logs/*.log
# The first run fills the build cache, so the others reuse the compiled bench.
first=$(head -n 1 "$runs")
timeout 600 poppy sim -f "$file_list" --top "$top" --seed 1 --cache "$out/cache" $first > "$out/logs/0.log" 2>&1
tail -n +2 "$runs" | awk '{print NR "\t" $0}' | \
  xargs -P "$jobs" -d '\n' -n 1 sh -c 'number=${4%%	*}; args=${4#*	}; timeout 600 poppy sim -f "$1" --top "$2" --seed 1 --cache "$3/cache" $args > "$3/logs/$number.log" 2>&1' \
  _ "$file_list" "$top" "$out"

total=0
failed=0
number=0
while read -r args; do
  log="$out/logs/$number.log"
  total=$((total + 1))
  last=$(tail -n 1 "$log" 2>/dev/null)
  if ! echo "$last" | grep -qE '^(BENCH )?PASS' || grep -qE 'BENCH FAIL|^FAILED|^ERROR|AssertFail' "$log"; then
    failed=$((failed + 1))
    echo "FAIL $top $args: ${last:-no output} ($log)"
  fi
  number=$((number + 1))
done < "$runs"
echo "$top: $((total - failed)) of $total runs passed"
[ "$failed" = 0 ]
