#!/usr/bin/env bash
# Runs the testbench in the four-state simulator, then the all-resets run from random start states of the design.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench_fourstate}
mkdir -p "$out"

runs=(regs exit reset_all)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
seeds=(1 2 3 4 5)
# another file list, such as one naming a changed copy of the design, replaces the bench's own
bench_f=${BENCH_F:-tb/bench.f}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

passed=0
failed=0

judge() {
  local name=$1 status=$2 log=$3 last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-22s pass\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL (status %d)\n' "$name" "$status"
    grep -m 5 "CHECK FAIL\|rror" "$log"
  fi
}

for run in "${runs[@]}"; do
  log=$out/$run.log
  timeout 900 poppy sim -nospecify -f "$bench_f" "${models[@]}" --top uvite_ctc_tb --timescale 1ns/1ps \
    --threads 4 +test="$run" +period_ns=8.333 > "$log" 2>&1
  judge "$run" $? "$log"
done

# random start state of every register and memory of the design
for seed in "${seeds[@]}"; do
  log=$out/reset_all_random_$seed.log
  timeout 900 poppy sim -nospecify -f "$bench_f" "${models[@]}" --top uvite_ctc_tb --timescale 1ns/1ps \
    --threads 4 --two-state=random:"$seed" --two-state-module uvite_ctc +test=reset_all +period_ns=8.333 \
    > "$log" 2>&1
  judge "reset_all random $seed" $? "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
