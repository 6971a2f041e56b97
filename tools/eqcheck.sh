#!/usr/bin/env bash
# equivalence of a netlist and the RTL: "synthesized" (default) or "stitched",
# the netlist with its scan chains after global placement
set -euo pipefail

which=${1:-synthesized}
root=$(pwd)
build=$(realpath "${BUILD:-build}")
work=$build/eqcheck/$which
platform=$FLOW_HOME/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses inputs beside it and paths through links, so it runs
# in the real build folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/inputs"
cp -r "$build/synth/stages" "$work/inputs/stages"

case $which in
  synthesized)
    cp "$build/synth/uvite_ctc.v" "$work/inputs/netlist.v"
    remove=()
    constants=""
    ;;
  stitched)
    # The scan outputs are chains here and constants in the RTL, so both
    # sides lose them, and shift is held off.
    perl -0pe 's/,\n\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
      "$build/scan_stitch/stitched.v" > "$work/inputs/netlist.v"
    remove=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    ;;
  *)
    echo "eqcheck.sh: synthesized or stitched, not $which" >&2
    exit 2
    ;;
esac

gatesyn ref --top uvite_ctc --lib "$cells" --lib "$sram" -G QUEUE_DEPTH="${QUEUE_DEPTH:-16}" "${remove[@]}" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "$root"/rtl/*.sv > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'uvite_ctc'
verilog_design2_top: 'uvite_ctc'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_mem', 'hclk', 'scan_clk']
control_rule: off
$constants
hints: ['inputs/stages']
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml 2>&1 | tee eqcheck.log | grep -i 'verdict'
