#!/usr/bin/env bash
# Proves a synthesized or laid-out netlist equal to the RTL with eqcheck.
# tools/equiv.sh TOP FILE_LIST NETLIST STAGES_DIR OUT_DIR [THREADS]
# With GOLDEN_NETLIST set, the netlist is proved against that netlist instead of the RTL. RTL_ROOT is
# the folder that the file list's paths start from (the project's root by default).
# The top is proved one kept unit at a time, then its own logic with the units as black boxes, because
# the whole top at once ends without an answer.
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$(realpath "$4")
out=$(realpath -m "$5")
threads=${6:-4}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
root=$PWD

rm -rf "$out"
mkdir -p "$out/libs"

# libraries
libs=()
# SLVT for the speed grade, whose layout swaps critical cells to it
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_${group}.lib.gz" > "$out/libs/${group}.lib"
    libs+=("$out/libs/${group}.lib")
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$out/libs/"
  libs+=("$out/libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
cp "$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib" "$out/libs/"
libs+=("$out/libs/fakeram_256x128.lib" "$out/libs/fakeregfile_64x64.lib")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
lib_list=$(printf "'../libs/%s', " "${libs[@]##*/}")

rtl_root=$(realpath "${RTL_ROOT:-$root}")
files=$(grep -v '^\s*#' "$file_list" | grep -v '^\s*$' | sed "s#^#$rtl_root/#")

# The synthesis stages of the top name the partition without defining it, so the copy of them gets
# its port declaration, taken from a reference with the partition as a black box.
mkdir -p "$out/stages"
cp -r "$stages/." "$out/stages/"
if [ "$top" = hix_top ]; then
  gatesyn ref --top hix_top "${lib_args[@]}" --blackbox hix_bank --threads "$threads" \
    -o "$out/partition_ref.v" $files > "$out/partition_ref.log" 2>&1
  python3 "$root/scripts/netlist_unit.py" "$out/partition_ref.v.boxes" "$out/partition_stub.v" hix_bank
  for stage in "$out"/stages/*.v; do
    cat "$out/partition_stub.v" >> "$stage"
  done
fi

# write_job JOB MODULE CLOCKS GOLDEN REVISED BOXES EXTRA_JOB_LINES
write_job() {
  local job=$1 module=$2 clocks=$3 golden=$4 revised=$5 boxes=$6 extra=$7
  cat > "$job/job.yaml" <<YAML
input_paths:
  - ['$golden', '$boxes']
  - ['$revised', '$boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: 1800
$extra
YAML
}

# run_job JOB NAME: only exit 0 is a proof
run_job() {
  local job=$1 name=$2
  local status=0
  (cd "$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep "Verdict" "$job/run.log" | tail -1 | cut -c1-300
  if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: $name (exit $status)"
    return 1
  fi
  echo "EQUIVALENCE PASS: $name"
}

# prove MODULE CLOCKS EXTRA_JOB_LINES BOX...
# The job runs in its own folder with its inputs one folder below, as the checker asks.
prove() {
  local module=$1 clocks=$2 extra=$3
  shift 3
  local boxes=("$@")
  local job="$out/$module"
  mkdir -p "$job/in"
  local box_args=()
  for box in "${boxes[@]}"; do box_args+=(--blackbox "$box"); done
  local remove=()
  if grep -q "output .*scan_out;" <(sed -n "/^module $module *(/,/^endmodule/p" "$netlist"); then
    remove=(--remove-port scan_out)
  fi
  # the top's BIST controller serves four single-port and two two-port macros
  local parameters=()
  if [ "$module" = hix_mbist ]; then
    parameters=(-G NUM_SP=4 -G NUM_TP=2)
  fi
  gatesyn ref --top "$module" "${lib_args[@]}" "${box_args[@]}" "${parameters[@]}" --threads "$threads" \
    "${remove[@]}" -o "$job/in/ref.v" $files > "$job/ref.log" 2>&1
  python3 "$root/scripts/netlist_unit.py" "$netlist" "$job/in/net.v" "$module" "${boxes[@]}"
  if [ ${#remove[@]} -gt 0 ]; then
    python3 "$root/scripts/strip_ports.py" "$job/in/net.v" "$job/in/net.v" "$module" scan_out
  fi
  local hints=""
  if [ ${#boxes[@]} -eq 0 ] || [ "$module" = hix_bank ]; then
    cp -r "$out/stages" "$job/in/stages"
    hints="hints: ['in/stages']"
  fi
  local constants=""
  if grep -q "input scan_en;" "$job/in/net.v"; then
    constants="constants: {scan_en: 0}"
  fi
  # a unit of the top has the top's registered reset, active high
  if [ "$module" != "$top" ] && grep -q "input rst;" "$job/in/net.v"; then
    extra="$extra
reset: {rst: 1}
reset_cycles: 2"
  fi
  write_job "$job" "$module" "$clocks" in/ref.v in/net.v in/ref.v.boxes "$constants
$hints
$extra"
  run_job "$job" "$module"
}

# prove_netlists TOP CLOCKS EXTRA_JOB_LINES BOX_FILE
# Gate against gate: a laid-out top is flat, and is proved against its synthesized netlist, which
# the unit proofs tie to the RTL. Both lose the scan outputs that layout adds.
prove_netlists() {
  local module=$1 clocks=$2 extra=$3 boxes=$4
  local job="$out/$module"
  mkdir -p "$job/in"
  python3 "$root/scripts/strip_ports.py" "$GOLDEN_NETLIST" "$job/in/golden.v" "$module" scan_out
  python3 "$root/scripts/strip_ports.py" "$netlist" "$job/in/net.v" "$module" scan_out
  cp "$boxes" "$job/in/boxes.v"
  write_job "$job" "$module" "$clocks" in/golden.v in/net.v in/boxes.v "constants: {scan_en: 0}
$extra"
  run_job "$job" "$module against $(basename "$GOLDEN_NETLIST")"
}

if [ -n "${GOLDEN_NETLIST:-}" ]; then
  if [ "$top" = hix_top ]; then
    prove_netlists hix_top "[clk, hclk]" "control_rule: off" "$out/partition_stub.v"
  else
    echo "// no boxes" > "$out/no_boxes.v"
    prove_netlists "$top" "[clk]" "" "$out/no_boxes.v"
  fi
  exit
fi

if [ "$top" = hix_top ]; then
  units="hix_front hix_core hix_xbar hix_mbist"
  failed=0
  for unit in $units; do
    prove "$unit" "[clk]" "" || failed=1
  done
  prove hix_top "[clk, hclk]" "control_rule: off" hix_bank $units || failed=1
  exit $failed
else
  prove "$top" "[clk]" ""
fi
