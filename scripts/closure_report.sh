#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

signoff="${CLOSURE_SIGNOFF:-build/signoff/full}"
def="${CLOSURE_DEF:-build/layout/final.def}"
out="${CLOSURE_OUT:-build/closure}"
python="${PYTHON:-python3}"
setup_corner=slow_1p08V_125C
hold_corner=fast_1p32V_m40C
# DR-5 of the design review: two delay cells per active SRAM input
budget=900

modes=$(ls constraints/*.sdc 2>/dev/null | sed 's|.*/||; s|\.sdc$||' | tr '\n' ' ')
if [ -z "$modes" ]; then
  echo "closure_report: FAIL no modes in constraints/"
  exit 1
fi

report() {
  local from="$1" layout="$2" into="$3"
  mkdir -p "$into"
  rm -f "$into/closure.txt"
  for input in "$from" "$from/timing" "$from/crossings"; do
    if [ ! -d "$input" ]; then
      echo "closure_report: FAIL missing $input"
      return 1
    fi
  done
  local start=$SECONDS
  if ! "$python" scripts/closure_report.py --signoff "$from" --def "$layout" --modes "$modes" \
      --setup-corner $setup_corner --hold-corner $hold_corner --budget $budget --out "$into/closure.txt" 2>&1; then
    return 1
  fi
  cat "$into/closure.txt"
  echo "closure_report: written $into/closure.txt ($((SECONDS - start)) s)"
}

# A bad input is a copy of the sign-off folder made of links, with one file
# cut or one mode taken away, so that the real run is never touched.
if [ "${CLOSURE_BAD:-0}" != 0 ]; then
  bad="$out/bad"
  rm -rf "$bad"
  mkdir -p "$bad"
  if ! cp -rs "$(realpath "$signoff")" "$bad/signoff"; then
    echo "closure_report-bad: cannot copy $signoff"
    exit 1
  fi
  case "$CLOSURE_BAD" in
    1|truncate)
      target="$bad/signoff/timing/func_lo/$hold_corner/hold.rpt"
      what="hold.rpt of func_lo cut in its third path"
      expected="cut short"
      rm "$target"
      head -n 150 "$(realpath "$signoff")/timing/func_lo/$hold_corner/hold.rpt" > "$target"
      ;;
    mode)
      what="the scan_shift timing folder removed"
      expected="mode scan_shift missing"
      rm -r "$bad/signoff/timing/scan_shift"
      ;;
    *)
      echo "closure_report-bad: CLOSURE_BAD=$CLOSURE_BAD unknown (1, truncate or mode)"
      exit 1
      ;;
  esac
  report "$bad/signoff" "$def" "$bad/run" > "$bad/run.log"
  status=$?
  cat "$bad/run.log"
  if [ $status = 0 ]; then
    echo "closure_report-bad: the report passed with $what"
    exit 1
  fi
  if ! grep -q "FAIL.*$expected" "$bad/run.log"; then
    echo "closure_report-bad: the report failed, but not on $what"
    exit 1
  fi
  if [ -e "$bad/run/closure.txt" ]; then
    echo "closure_report-bad: a report was written despite the failure"
    exit 1
  fi
  echo "closure_report-bad: the report fails with $what, as it must"
  exit 0
fi

report "$signoff" "$def" "$out"
