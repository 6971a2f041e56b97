#!/usr/bin/env bash
# Sign-off of release 1.1: the ECO database and its views from the committed
# sources, the project's own checks on them, then the sign-off command with
# the ECO's configuration. A project check that misses must stand in
# signoff/pending under its key.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff/eco11_project
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

if ! make eco-layout eco-views eco-picture; then
  echo "signoff: the ECO database or its views did not build" | tee -a "$summary"
  exit 1
fi

source scripts/project_checks.sh

project_check eco11_scan_shift make eco-scan-shift
project_check eco11_fourstate_reset make eco-bench-fourstate ECO_FOURSTATE_RUNS="regs bus_reset"
project_check eco11_clock_tree make eco-clock-tree
project_check eco11_floorplan_and_chains make eco-check-floorplan
project_check eco11_clock_mux make clock-bench
project_check eco11_model_compare make eco-model-compare
project_check eco11_exit_run make eco-exit-run eco-exit-run-sdf

signoff run signoff/uvite_ctc_eco11.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_RELEASE:+--release} ${SIGNOFF_RECORD:+--record} \
  --out "$build/signoff/eco11" | tee "$build/signoff/eco11.log"
verdict=$(tail -n 1 "$build/signoff/eco11.log")

status=0
misses_listed || status=1
echo "sign-off of release 1.1: $verdict" | tee -a "$summary"
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac
exit $status
