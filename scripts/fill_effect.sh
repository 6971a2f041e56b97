#!/usr/bin/env bash
# The fill's effect on the worst paths, measured with the extraction that sees
# it. Sign-off extracts the database, which holds no fill, so this stands
# beside it and judges nothing. The clock-tree check judges the trees with
# the same extraction.
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
build=${BUILD:-build}
out=$build/fill_effect
extract=${FILL_EXTRACT:-$build/fill_extract}
python=${PYTHON:-python3}
modes="func_hi func_lo scan_shift"

fail() {
  echo "fill_effect: FAIL $*"
  exit 1
}

for input in "$build/layout/final.def" "$build/views/uvite_ctc_slow.spef" "$build/views/uvite_ctc_fast.spef" \
    "$extract/filled_slow.spef" "$extract/filled_fast.spef"; do
  [ -s "$input" ] || fail "missing $input"
done
rm -rf "$out"
mkdir -p "$out/timing"

# the three worst setup paths at the slow corner and hold paths at the fast,
# with and without the fill
for mode in $modes; do
  for corner in slow fast; do
    for kind in plain filled; do
      spef=$build/views/uvite_ctc_$corner.spef
      [ $kind = filled ] && spef=$extract/filled_$corner.spef
      SETTINGS=flow/settings.tcl CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DEF="$build/layout/final.def" CLOCK_SPEF="$spef" \
        openroad -no_init -exit scripts/fill_timing.tcl > "$out/timing/${mode}_${corner}_$kind.log" 2>&1 &
    done
  done
  wait
done

{
  echo "metal fill as a grounded net, extracted with the sign-off rules and scaled per corner"
  "$python" scripts/spef_totals.py "$build/layout/final.def" "$build/views/uvite_ctc_slow.spef" "$extract/filled_slow.spef" \
    || fail "capacitance totals"
  echo
  printf "%-10s %-5s %-4s %10s %10s %8s  %s\n" mode corner kind without with change endpoint
  for mode in $modes; do
    for corner in slow fast; do
      plain=$out/timing/${mode}_${corner}_plain.log
      filled=$out/timing/${mode}_${corner}_filled.log
      [ "$(grep -c '^fill_timing' "$plain")" = 3 ] || fail "$plain holds no three paths"
      [ "$(grep -c '^fill_timing' "$filled")" = 3 ] || fail "$filled holds no three paths"
      paste -d ' ' <(grep '^fill_timing' "$plain") <(grep '^fill_timing' "$filled") \
        | awk '{ printf "%-10s %-5s %-4s %10.3f %10.3f %+8.3f  %s\n", $2, $3, ($4 == "max" ? "setup" : "hold"), $5, $11, $11 - $5, $12 }'
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"
