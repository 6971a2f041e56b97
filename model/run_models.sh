#!/usr/bin/env bash
# Checks the bank and scheduler models with rumur.  With the argument
# "mutants" it instead checks that each model fails on a list of known faults.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

# run NAME FILE: generate, compile and run one verifier, log in $out/NAME.log
run() {
  local name=$1 file=$2 start rc
  rumur --quiet --threads 4 --colour off --output "$out/$name.c" "$file" || return 2
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^\s*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$name.log")
  return $rc
}

if [ "${1:-}" != mutants ]; then
  failed=0
  design="$out/bank_design.m"
  sed -e 's/^  BL: .*/  BL: 8;/' -e 's/^  CL: .*/  CL: 3;/' \
      -e 's/^  T_RAS: .*/  T_RAS: 5;/' -e 's/^  T_RC: .*/  T_RC: 7;/' \
      -e 's/^  T_RFC: .*/  T_RFC: 7;/' -e 's/^  T_RTW: .*/  T_RTW: 12;/' \
      -e 's/^  T_WTR: .*/  T_WTR: 8;/' -e 's/^  count_t: .*/  count_t: 0..63;/' \
      "$root/model/bank.m" > "$design"

  for job in "bank:$root/model/bank.m" "bank_design:$design" "sched:$root/model/sched.m"; do
    name=${job%%:*}
    run "$name" "${job#*:}"
    rc=$?
    if [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log" && [ -n "$states" ]; then
      echo "PASS $name: $states, ${seconds} s"
    elif [ $rc -eq 124 ]; then
      echo "FAIL $name: not finished in $limit s"
      failed=1
    else
      echo "FAIL $name: see $out/$name.log"
      grep -m 3 -E "failed|violated|not hit|error" "$out/$name.log"
      failed=1
    fi
  done
  exit $failed
fi

# mutants: NAME|MODEL|SED EXPRESSION|EXPECTED MESSAGE
mutants=(
  "bank_rfc|bank|s/^  RFC_HOLDS_ACTIVATE: 1;/  RFC_HOLDS_ACTIVATE: 0;/|tRFC"
  "bank_refresh_starved|bank|s/^  REFRESH_HOLDS_TRAFFIC: 1;/  REFRESH_HOLDS_TRAFFIC: 0;/|refresh waits too long"
  "bank_pair_split|bank|s/^  REFRESH_WAITS_FOR_PAIR: 1;/  REFRESH_WAITS_FOR_PAIR: 0;/|second column command of a burst missed"
  "bank_recovery_one_count|bank|s/^  RECOVERY_AFTER_DATA: 1;/  RECOVERY_AFTER_DATA: 0;/|tWR"
  "bank_refresh_bound|bank|s/^\(  REFRESH_WAIT: .*\);/\1 - 1;/|refresh waits too long"
  "bank_short_turnaround|bank|s/^  T_RTW: 4;/  T_RTW: 3;/|write data meets read data"
  "sched_no_bypass|sched|s/^  BYPASS: 1;/  BYPASS: 0;/|activate to an active bank"
  "sched_no_rrd|sched|s/^  RRD_TIMER: 1;/  RRD_TIMER: 0;/|tRRD"
  "sched_rfc|sched|s/^  RFC_HOLDS_ACTIVATE: 1;/  RFC_HOLDS_ACTIVATE: 0;/|tRFC"
  "sched_refresh_starved|sched|s/^  REFRESH_HOLDS_TRAFFIC: 1;/  REFRESH_HOLDS_TRAFFIC: 0;/|refresh waits too long"
  "sched_pair_split|sched|s/^  REFRESH_WAITS_FOR_PAIR: 1;/  REFRESH_WAITS_FOR_PAIR: 0;/|second column command of a burst missed"
  "sched_half_requested_twice|sched|s/(write_block = 0 ? !half_taken\[write_half\] : true)/true/|write burst reads a half that ingress owns"
  "sched_region_overwritten|sched|s/? region\[r\] = REGION_FREE :/? region[r] != REGION_WRITING :/|tile overwritten before it is read"
  "sched_region_read_early|sched|s/? region\[r\] = REGION_WRITTEN :/? region[r] != REGION_READING :/|tile read before all its segments are written"
  "sched_activate_one_direction|sched|/-- activate\$/,/endif;\$/ s/for pass: 0..1/for pass: 0..0/|liveness property \"a tile always leaves again\" violated"
)

failed=0
for line in "${mutants[@]}"; do
  IFS='|' read -r name model expression expected <<< "$line"
  sed -e "$expression" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$root/model/$model.m" "$out/$name.m"; then
    echo "FAIL $name: the fault was not applied"
    failed=1
    continue
  fi
  run "$name" "$out/$name.m"
  rc=$?
  if [ $rc -eq 1 ] && grep -qF "$expected" "$out/$name.log"; then
    echo "CAUGHT $name: $expected"
  else
    echo "FAIL $name: exit $rc, expected '$expected'"
    failed=1
  fi
done
exit $failed
