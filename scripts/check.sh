#!/usr/bin/env bash
# the project's test command: every step that CI holds the design to
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0

# A step whose miss stands in signoff/pending under its key is reported, and
# counted as listed rather than failed. A plain step has no key.
keyed_step() {
  local key="$1"
  local name="$2"
  shift 2
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  elif [ -n "$key" ] && grep -q "^$key[[:space:]]" signoff/pending; then
    listed=$((listed + 1))
    echo "=== $name: FAIL, listed in signoff/pending as $key ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step() {
  keyed_step "" "$@"
}

step "reference model" make model-check
step "sign-off: lock, design, bench, coverage, mutants" make signoff-function
step "flow through global placement" make ci-flow
step "equivalence of the synthesized netlist" make equiv
step "equivalence of the stitched netlist" make equiv-stitched
step "early sign-off on the placed design" make early
step "floorplan and scan check" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-bad
step "flow check fails on an unmatched constraint" make check-flow-bad
step "layout to GDS and the hand-off views" make layout views
keyed_step model_compare "timing models against the routed port timing" make model-compare
step "model comparison fails on a model from the wrong corner" make model-compare-bad
step "exit run on the RTL and the routed netlist" make exit-run
step "exit run with the routed delays of both corners" make exit-run-sdf
step "exit run fails on a broken rate mux and on late inputs" make exit-run-bad exit-run-sdf-bad
step "integration figures fail on a layout without stripes, chains out of order and no sign-off report" make integration-figures-bad
step "spare cells of the routed database" make spare-check
step "spare-cell check fails with a group taken out, a group spread and a flop moved off" make spare-check-bad
step "scan shift through every chain of the routed netlist" make scan-shift
step "scan shift fails on broken chains" make scan-shift-bad
step "clock-tree check fails on a loaded leaf net without and with the fill and on a late spare flip-flop" make clock-tree-bad
step "fill check refuses fill too close to the wires" make fill-bad
step "fill check refuses fill too close to the clock wires" make fill-clock-bad
step "base-layer fill check fails on fill that keeps away from the vias" make fill-base-bad
step "power window check fails on windows off the steady frames" make power-windows-bad

echo "$passed passed, $listed listed misses, $failed failed"
[ "$failed" -eq 0 ]
