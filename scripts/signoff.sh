#!/usr/bin/env bash
# The whole sign-off: the layout and its views from the committed sources, the
# project's own checks, then the sign-off command over everything. A project
# check that misses must stand in signoff/pending under its key.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff/project
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

if ! make layout views routed-picture filled-picture; then
  echo "signoff: the layout or its views did not build" | tee -a "$summary"
  exit 1
fi

source scripts/project_checks.sh

project_check scan_shift make scan-shift
project_check spare_cells make spare-check
project_check fourstate_reset tools/bench_fourstate.sh regs
project_check clock_tree make clock-tree
project_check floorplan_and_chains make check-floorplan
project_check clock_mux make clock-bench
project_check model_compare make model-compare
project_check exit_run make exit-run exit-run-sdf
project_check fill_base make fill-base

# The two configurations differ only in the mode and window of their power
# figure, and run side by side, each on a copy of the project.
signoff run signoff/uvite_ctc.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_RELEASE:+--release} ${SIGNOFF_RECORD:+--record} --out "$build/signoff/full" > "$build/signoff/full.log" 2>&1 &
main_run=$!
signoff run signoff/uvite_ctc_lo.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_RELEASE:+--release} ${SIGNOFF_RECORD:+--record} --out "$build/signoff/full_lo" > "$build/signoff/full_lo.log" 2>&1 &
lo_run=$!
wait $main_run
wait $lo_run
cat "$build/signoff/full.log" "$build/signoff/full_lo.log"
verdict=$(tail -n 1 "$build/signoff/full.log")
verdict_lo=$(tail -n 1 "$build/signoff/full_lo.log")

project_check power_window_func_hi python3 scripts/power_windows.py signoff/uvite_ctc.toml "$out/frames_func_hi.txt" --run "$build/signoff/full/activity"
project_check power_window_func_lo python3 scripts/power_windows.py signoff/uvite_ctc_lo.toml "$out/frames_func_lo.txt" --run "$build/signoff/full_lo/activity"
if ! python3 scripts/power_breakdown.py func_hi="$build/signoff/full" func_lo="$build/signoff/full_lo" --rate-from func_hi --rate-to func_lo > "$out/power_breakdown.md" 2>&1; then
  echo "power_breakdown: FAIL, see $out/power_breakdown.md" | tee -a "$summary"
  misses+=("power_breakdown")
fi
# reports beside the sign-off, which fail only when they cannot be made
if ! make closure-report > "$out/closure.log" 2>&1; then
  echo "closure_report: FAIL, see $out/closure.log" | tee -a "$summary"
  misses+=("closure_report")
fi
if ! make integration-figures > "$out/integration.log" 2>&1; then
  echo "integration_figures: FAIL, see $out/integration.log" | tee -a "$summary"
  misses+=("integration_figures")
fi
if ! make reference-table reference-table-bad > "$out/reference_table.log" 2>&1; then
  echo "reference_table: FAIL, see $out/reference_table.log" | tee -a "$summary"
  misses+=("reference_table")
fi
if ! make fill-effect > "$out/fill_effect.log" 2>&1; then
  echo "fill_effect: FAIL, see $out/fill_effect.log" | tee -a "$summary"
  misses+=("fill_effect")
fi

status=0
misses_listed || status=1
echo "sign-off, func_hi power: $verdict" | tee -a "$summary"
echo "sign-off, func_lo power: $verdict_lo" | tee -a "$summary"
for result in "$verdict" "$verdict_lo"; do
  case $result in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) status=1 ;;
  esac
done

exit $status
