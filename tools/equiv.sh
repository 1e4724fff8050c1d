#!/usr/bin/env bash
# Proves a synthesized or laid-out netlist equal to the RTL with eqcheck.
# tools/equiv.sh TOP FILE_LIST NETLIST STAGES_DIR OUT_DIR [THREADS]
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$4
out=$(realpath -m "$5")
threads=${6:-4}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

rm -rf "$out"
mkdir -p "$out/in"

libs=()
for vt in R L; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_${group}.lib.gz" > "$out/in/${group}.lib"
    libs+=("in/${group}.lib")
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$out/in/"
  libs+=("in/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
cp "$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib" "$out/in/"
libs+=("in/fakeram_256x128.lib" "in/fakeregfile_64x64.lib")

# reference and candidate, one folder below the working folder
files=$(grep -v '^\s*#' "$file_list" | grep -v '^\s*$' | sed "s#^#$PWD/#")
boxes=()
clocks="[clk]"
extra=""
if [ "$top" = hix_top ]; then
  boxes=(--blackbox hix_bank)
  clocks="[clk, hclk]"
  extra="control_rule: off"
fi
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$out/$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${boxes[@]}" --threads "$threads" \
  --remove-port scan_out -o "$out/in/ref.v" $files > "$out/ref.log" 2>&1
python3 scripts/strip_ports.py "$netlist" "$out/in/net.v" "$top" scan_out
cp -r "$(realpath "$stages")" "$out/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: 1800
$extra
YAML

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL: $top (exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASS: $top"
