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
project_check fourstate_reset tools/bench_fourstate.sh regs
project_check clock_tree make clock-tree
project_check floorplan_and_chains make check-floorplan
project_check clock_mux make clock-bench
project_check model_compare make model-compare
project_check exit_run make exit-run exit-run-sdf

signoff run signoff/uvite_ctc.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_RELEASE:+--release} ${SIGNOFF_RECORD:+--record} --out "$build/signoff/full" | tee "$build/signoff/full.log"
verdict=$(tail -n 1 "$build/signoff/full.log")
# reports beside the sign-off, which fail only when they cannot be made
if ! make closure-report > "$out/closure.log" 2>&1; then
  echo "closure_report: FAIL, see $out/closure.log" | tee -a "$summary"
  misses+=("closure_report")
fi
if ! make integration-figures > "$out/integration.log" 2>&1; then
  echo "integration_figures: FAIL, see $out/integration.log" | tee -a "$summary"
  misses+=("integration_figures")
fi
if ! make fill-effect > "$out/fill_effect.log" 2>&1; then
  echo "fill_effect: FAIL, see $out/fill_effect.log" | tee -a "$summary"
  misses+=("fill_effect")
fi

status=0
misses_listed || status=1
echo "sign-off: $verdict" | tee -a "$summary"
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac

exit $status
