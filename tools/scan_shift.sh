#!/usr/bin/env bash
# Shifts every scan chain of a gate netlist in the four-state simulator and compares scan_out with scan_in.
set -u -o pipefail

absolute() {
  realpath -m "$1"
}

netlist=$(absolute "${SCAN_NETLIST:-$(dirname "$0")/../build/layout/final.v}")
chains=$(absolute "${SCAN_CHAINS:-$(dirname "$0")/../build/scan_stitch/chains.txt}")
out=$(absolute "${SCAN_OUT:-$(dirname "$0")/../build/scan_shift}")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
script=$root/tools/scan_shift.sh
bench=tb/scan

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "no file $file"
done
for command in poppy timeout awk; do
  command -v $command > /dev/null || fail "no command $command"
done
mkdir -p "$out" || fail "cannot make $out"

# chain list and netlist as records
awk -f $bench/chain_list.awk "$chains" > "$out/chains.rec"
if grep '^error' "$out/chains.rec"; then
  fail "chain list $chains not understood"
fi
awk -f $bench/netlist_flat.awk "$netlist" > "$out/netlist.rec"
if grep '^error' "$out/netlist.rec"; then
  fail "netlist $netlist not understood"
fi
mapfile -t lengths < <(awk '$1 == "length" {print $3}' "$out/chains.rec")
[ ${#lengths[@]} -eq 8 ] || fail "the chain list holds ${#lengths[@]} chains, not 8"

# broken copies of the netlist, each of which the check must fail
if [ "${SCAN_BAD:-0}" = 1 ]; then
  bad=$out/bad
  rm -rf "$bad"
  mkdir -p "$bad"

  # two neighbours in chain 3 swap their scan data nets, so the first of them
  # feeds itself and the chain loses one flop
  read -r first second < <(awk '$1 == "flop" && $2 == 3 && ($3 == 200 || $3 == 201) {printf "%s ", $4}' "$out/chains.rec")
  [ -n "${second:-}" ] || fail "chain 3 is too short for the broken copy"
  first_net=$(awk -v name="$first" '$1 == "inst" && $3 == name {for (i = 4; i <= NF; i++) if ($i ~ /^SCD=/) print substr($i, 5)}' "$out/netlist.rec")
  second_net=$(awk -v name="$second" '$1 == "inst" && $3 == name {for (i = 4; i <= NF; i++) if ($i ~ /^SCD=/) print substr($i, 5)}' "$out/netlist.rec")
  [ -n "$first_net" ] && [ -n "$second_net" ] || fail "no SCD pins on $first and $second"
  awk -v inst="$first" -v pin=SCD -v net="$second_net" -f $bench/rewire.awk "$netlist" |
    awk -v inst="$second" -v pin=SCD -v net="$first_net" -f $bench/rewire.awk > "$bad/swapped.v" ||
    fail "the swap of the SCD nets did not apply"

  # the divided core leg takes the divider in test_mode
  awk -v inst=u_clock/u_core_d2_mux/u_cell -v pin=S -v net="1'b0" -f $bench/rewire.awk "$netlist" > "$bad/divided.v" ||
    fail "the tie of the divided leg's mux select did not apply"

  caught=0
  for case in "swapped 3 SCD of $first and $second swapped" "divided 1 u_clock/u_core_d2_mux select tied low"; do
    read -r name chain text <<< "$case"
    SCAN_NETLIST=$bad/$name.v SCAN_CHAINS="$chains" SCAN_OUT=$bad/$name SCAN_BAD=0 "$script" > "$bad/$name.log" 2>&1
    status=$?
    echo "scan_shift-bad: $text: exit $status"
    grep "^chain $chain: " "$bad/$name.log" | sed 's/^/  /'
    if [ $status -eq 1 ] && grep -q "^chain $chain: .*FAIL$" "$bad/$name.log" && grep -q "^scan_shift: FAIL .*chains differ from the chain list in the shift" "$bad/$name.log"; then
      caught=$((caught + 1))
    fi
  done
  if [ $caught -eq 2 ]; then
    echo "scan_shift-bad: the check fails on a broken chain, as it must"
    exit 0
  fi
  echo "scan_shift-bad: FAIL a broken netlist was not caught by the shift"
  exit 1
fi

# a model for every cell
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done
missing=$(comm -23 <(awk '$1 == "inst" {print $2}' "$out/netlist.rec" | sort -u) \
  <(sed -n 's/^[ \t]*module[ \t]\+\([A-Za-z0-9_]\+\).*/\1/p' "${models[@]}" | sort -u))
[ -z "$missing" ] || fail "no model for the cells" $missing
if grep -q '^inst .* \(VDD\|VSS\)=' "$out/netlist.rec"; then
  fail "the netlist carries supply pins, which the cell models lack"
fi

# The structure is traced from the chain list, and the shift below runs
# whatever the trace found, so that a broken chain is seen by both.
reasons=()
awk -f $bench/structure.awk "$out/chains.rec" "$out/netlist.rec" > "$out/structure.log"
sed 's/^/  /' "$out/structure.log"
if grep -q '^error' "$out/structure.log"; then
  reasons+=("netlist and chain list disagree")
fi

# shift
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
start=$(date +%s.%N)
timeout 600 poppy sim -nospecify "${models[@]}" "$netlist" $bench/scan_shift_tb.sv --top scan_shift_tb \
  --timescale 1ns/1ps --threads 4 "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
if [ $status -eq 124 ]; then
  fail "the simulation timed out after 600 s"
fi

# Every line of the log must be one that the bench writes, or the report of
# its own failure.
awk -v lengths="${lengths[*]}" '
  function shown(delay) {
    return delay < 0 ? "no delay" : delay
  }
  BEGIN {
    count = split(lengths, listed, " ")
  }
  /^scan_shift_tb: [0-9]+ shift cycles in each phase$/ {
    cycles = $2
    next
  }
  /^scan_shift_tb: (still|running) chain [0-9]+: list [0-9]+ flops, seen -?[0-9]+, known from cycle [0-9]+ of [0-9]+$/ {
    phase = $2
    chain = $4 + 0
    sub(/,/, "", $9)
    seen[phase, chain] = $9
    if (phase == "still") {
      known[chain] = $13
    }
    if ($6 != listed[chain + 1]) {
      print "error: the bench took chain " chain " as " $6 " flops"
    }
    reported[phase, chain] = 1
    next
  }
  /^scan_shift_tb: (still|running) chain [0-9]+: scan_out\[[0-9]+\] follows scan_in\[[0-9]+\] by [0-9]+ cycles$/ {
    print "  " $0
    next
  }
  /^SCAN PASS$/ {
    verdict = "PASS"
    next
  }
  /^SCAN FAIL: / {
    verdict = "FAIL"
    next
  }
  verdict == "FAIL" && (/^ERROR: .*: scan_shift_tb: failed$/ || /^ +Time: [0-9]+ +Scope: scan_shift_tb$/) {
    next
  }
  {
    print "error: simulator line not understood: " $0
  }
  END {
    for (chain = 0; chain < count; chain++) {
      if (!((("still", chain) in reported) && (("running", chain) in reported))) {
        print "error: no result for chain " chain
        continue
      }
      length_listed = listed[chain + 1]
      good = seen["still", chain] == length_listed && seen["running", chain] == length_listed && known[chain] == length_listed
      printf "chain %d: %d flops listed, %s seen with the functional clocks still, %s with them running, %s: %s\n",
        chain, length_listed, shown(seen["still", chain]), shown(seen["running", chain]),
        known[chain] < cycles ? "known after " known[chain] " cycles" : "unknown to the end",
        good ? "pass" : "FAIL"
    }
    print "cycles: " cycles + 0 " in each phase"
    print "verdict: " (verdict == "" ? "none" : verdict)
  }
' "$out/sim.log" > "$out/result.log"
grep -v '^verdict' "$out/result.log"
echo "time: $seconds s for the build and run of the simulation"

if grep -q '^chain .*FAIL$' "$out/result.log"; then
  reasons+=("chains differ from the chain list in the shift")
fi
if grep -q '^error' "$out/result.log"; then
  reasons+=("simulation log not understood, see $out/sim.log")
fi
if [ $status -ne 0 ] || ! grep -q '^verdict: PASS$' "$out/result.log"; then
  reasons+=("simulation ended with status $status and no SCAN PASS")
fi
if [ ${#reasons[@]} -gt 0 ]; then
  fail "$(printf '%s, ' "${reasons[@]}" | sed 's/, $//')"
fi
echo "scan_shift: pass"
