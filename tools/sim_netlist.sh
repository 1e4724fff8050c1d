#!/usr/bin/env bash
# Zero-delay, four-state run of a gate-level testbench in Poppy
# usage: tools/sim_netlist.sh FILE_LIST TOP LOG [+plusarg ...]   (SIM_THREADS sets the threads, 4 by default)
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP LOG [+plusarg ...]" >&2
  exit 2
fi
FILES=$1
TOP=$2
LOG=$3
shift 3

# The run keeps no --cache, because a run that found the last run's image took 15 times as long and deleted it.
THREADS=${SIM_THREADS:-4}
poppy sim -f "$FILES" --top "$TOP" --seed 1 -nospecify --threads "$THREADS" --build-threads "$THREADS" \
  "$@" > "$LOG" 2>&1
