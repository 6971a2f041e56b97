#!/usr/bin/env bash
# Runs the ctc_clock testbench in the Poppy simulator.
# usage: tools/clock_bench.sh [--rtl CTC_CLOCK_FILE] [SEED]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl/ctc_clock.sv
if [ "${1:-}" = --rtl ]; then
  rtl=$2
  shift 2
fi
seed=${1:-1}
out=${CLOCK_BUILD:-$root/build/clock}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

cat > "$out/files.f" <<LIST
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$root/rtl/ctc_cell_clkmux.sv
$root/rtl/ctc_cell_icg.sv
$rtl
$root/tb/clock/ctc_clock_monitor.sv
$root/tb/clock/ctc_clock_tb.sv
LIST

poppy sim -f "$out/files.f" --top ctc_clock_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
  --threads 4 > "$out/sim_$seed.log" 2>&1
status=$?
grep -E "^(ERROR|FIGURE|CLOCK BENCH|core:|mem:|test_mode:)" "$out/sim_$seed.log"

if [ $status -ne 0 ] || ! grep -q "^CLOCK BENCH PASS" "$out/sim_$seed.log" \
   || grep -q "^CLOCK BENCH FAIL" "$out/sim_$seed.log"; then
  echo "clock bench failed, seed $seed, log $out/sim_$seed.log"
  exit 1
fi
