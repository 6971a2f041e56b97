#!/usr/bin/env bash
# Builds the top-level testbench once with Verilator and runs every run of it.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
# another file list, such as one naming a patched copy of the design and bench, replaces the bench's own
bench_f=${BENCH_F:-tb/bench.f}

runs=(workload exit regs reset_alone reset_handoff reset_all edac review cases_1 cases_2 model_cases deep_queues)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module uvite_ctc_tb -Mdir "$out/obj" -o uvite_ctc_tb \
  -f "$bench_f" "${models[@]}" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s.%N)
  "$out/obj/uvite_ctc_tb" +test="$run" +period_ns=8.333 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # the simulator closes with report lines of its own, which begin with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-14s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL %6.1f s\n' "$run" "$seconds"
    grep -m 5 "CHECK FAIL" "$log"
  fi
  grep "^FIGURE" "$log" | sed "s/^/  /"
done
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
