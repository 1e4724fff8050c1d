#!/usr/bin/env bash
# Zero-delay Verilog models of library cells, written by the synthesis tool from Liberty
# usage: tools/cell_models.sh OUT LOG LIBERTY...
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT LOG LIBERTY..." >&2
  exit 2
fi
OUT=$1
LOG=$2
shift 2

LIBS=()
for LIB in "$@"; do
  LIBS+=(--lib "$LIB")
done

# Clock gates get no model here (UTIL-014), so the caller brings its own.
gatesyn models "${LIBS[@]}" -o "$OUT" > "$LOG" 2>&1
