#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export SETTINGS=flow/settings.tcl

build="${BUILD:-build}"
def="${INTEGRATION_DEF:-$build/layout/final.def}"
spef_slow="${INTEGRATION_SPEF_SLOW:-$build/views/uvite_ctc_slow.spef}"
spef_fast="${INTEGRATION_SPEF_FAST:-$build/views/uvite_ctc_fast.spef}"
lef="${INTEGRATION_LEF:-$build/views/uvite_ctc.lef}"
chains="${INTEGRATION_CHAINS:-$build/scan_stitch/chains.txt}"
signoff_report="${SIGNOFF_REPORT:-$build/signoff/full/report.json}"
out="${INTEGRATION_OUT:-$build/integration}"
run="${INTEGRATION_RUN:-database at commit $(git rev-parse --short HEAD)}"
threads="${THREADS:-4}"
session_timeout="${INTEGRATION_TIMEOUT:-900}"
python="${PYTHON:-python3}"

fail() {
  echo "integration: FAIL $*"
  exit 1
}

work="$out/work"
mkdir -p "$work"
rm -f "$work"/*.rpt "$work"/*.log "$work"/*.rc "$work"/*.sdc "$out/figures.rst" "$out/uvite_ctc.chains"

for input in "$def" "$spef_slow" "$spef_fast" "$lef" "$chains"; do
  [ -s "$input" ] || fail "no input $input"
done

# Two sessions run side by side, so each takes half the threads.
half=$(( threads > 1 ? threads / 2 : 1 ))

layout_session() {
  INTEGRATION_DEF="$def" INTEGRATION_THREADS=$threads INTEGRATION_REPORT="$work/layout.rpt" \
    timeout "$session_timeout" openroad -no_init -exit scripts/integration_layout.tcl > "$work/layout.log" 2>&1
  echo $? > "$work/layout.rc"
}

clock_session() {
  local mode="$1" corner="$2" spef="$3"
  INTEGRATION_MODE=$mode INTEGRATION_CORNER=$corner INTEGRATION_DEF="$def" INTEGRATION_SPEF="$spef" \
    INTEGRATION_THREADS=$half INTEGRATION_WORK="$work" INTEGRATION_REPORT="$work/${mode}_$corner.rpt" \
    timeout "$session_timeout" openroad -no_init -exit scripts/integration_clocks.tcl > "$work/${mode}_$corner.log" 2>&1
  echo $? > "$work/${mode}_$corner.rc"
}

layout_session
for mode in func_hi func_lo scan_shift; do
  clock_session "$mode" slow "$spef_slow" &
  clock_session "$mode" fast "$spef_fast" &
  wait
done

# a session that crashed, timed out or read wires that do not match the layout
failures=()
for name in layout func_hi_slow func_hi_fast func_lo_slow func_lo_fast scan_shift_slow scan_shift_fast; do
  rc=$(cat "$work/$name.rc" 2>/dev/null || echo none)
  if [ "$rc" = 124 ]; then
    failures+=("$name session timed out after $session_timeout s")
  elif [ "$rc" != 0 ]; then
    failures+=("$name session ended with $rc ($(grep -m1 'ERROR' "$work/$name.log"))")
  fi
  if grep -q '\.spef line [0-9]*' "$work/$name.log"; then
    failures+=("$name SPEF does not match the layout ($(grep -c '\.spef line' "$work/$name.log") warnings)")
  fi
done

printf '%s\n' "${failures[@]}" > "$work/sessions.txt"
"$python" scripts/integration_figures.py --work "$work" --sessions "$work/sessions.txt" --def "$def" --spef-slow "$spef_slow" --spef-fast "$spef_fast" \
  --chains "$chains" --lef "$lef" --signoff "$signoff_report" --run "$run" --database "$build" \
  --figures "$out/figures.rst" --order "$out/uvite_ctc.chains"
status=$?

if [ $status != 0 ]; then
  rm -f "$out/uvite_ctc.chains"
  echo "integration: FAIL, $out/figures.rst lists what could not be made"
  exit 1
fi
echo "integration: $out/figures.rst and $out/uvite_ctc.chains written"
