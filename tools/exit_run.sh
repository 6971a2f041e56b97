#!/usr/bin/env bash
# Runs +test=exit with the rate-mux harness of tb/exit in poppy.
# usage: tools/exit_run.sh rtl|netlist|slow|fast|slow_port|fast_port|bad|late|late_clear|late_core_clear ...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(realpath -m "${EXIT_OUT:-build/exit}")
views=$(realpath -m "${EXIT_VIEWS:-build/views}")
port_delay=${EXIT_PORT_DELAY_NS:-2.0}
reset_margin=${EXIT_RESET_MARGIN_NS:-0.1}
parallel=${EXIT_PARALLEL:-1}
limit_s=${EXIT_TIMEOUT_S:-5400}
threads=${EXIT_THREADS:-4}
# another file list, such as one naming a patched copy of the design and bench, replaces the bench's own
bench_f=${BENCH_F:-tb/bench.f}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
# the harness of another copy of the bench, with its own reference registers
tb_dir=${EXIT_TB:-tb}
harness=("$tb_dir/clock/ctc_clock_monitor.sv" "$tb_dir/exit/exit_harness.sv")
netlist=$views/uvite_ctc.v

# reference registers of the port constraints, as tb/exit/exit_harness.sv names them
if [ ! -f "$tb_dir/exit/references.txt" ]; then
  echo "exit_run: FAIL no reference list $tb_dir/exit/references.txt" >&2
  exit 1
fi
expected_references=$(cat "$tb_dir/exit/references.txt")

# the harness must measure at the same registers
while read -r clock pin; do
  instance=$(echo "${pin%/*}" | sed 's|\\/|/|g')
  # an escaped name when it holds a slash or bracket, a plain one otherwise
  if ! grep -qF "\\$instance .${pin##*/}" "$tb_dir/exit/exit_harness.sv" \
      && ! grep -qF "dut.$instance.${pin##*/}" "$tb_dir/exit/exit_harness.sv"; then
    echo "exit_run: FAIL $tb_dir/exit/exit_harness.sv does not measure $clock at $pin"
    exit 1
  fi
done <<< "$expected_references"

# data inputs of the four ports, as the constraints list them
data_inputs='^(in_tvalid|in_tdata|in_tuser|out_tready|out_block_start|phy_rdata|ahb_hsel|ahb_haddr|ahb_htrans|ahb_hwrite|ahb_hsize|ahb_hwdata|ahb_hready)(\[[0-9]+\])?$'

if [ $# -eq 0 ]; then
  echo "usage: tools/exit_run.sh rtl|netlist|slow|fast|slow_port|fast_port|bad|late|late_clear|late_core_clear ..."
  exit 1
fi
for run in "$@"; do
  case $run in
    rtl|netlist|slow|fast|slow_port|fast_port|bad|late|late_clear|late_core_clear) ;;
    *) echo "exit_run: no run $run"; exit 1 ;;
  esac
done
command -v poppy > /dev/null || { echo "exit_run: FAIL no command poppy"; exit 1; }
command -v laypnr > /dev/null || { echo "exit_run: FAIL no command laypnr"; exit 1; }
mkdir -p "$out" || { echo "exit_run: FAIL cannot make $out"; exit 1; }

# Violations of synchronizer first stages are expected. So are those of the
# chain heads, whose scan data pin follows scan_in, which the bench toggles on
# scan_clk with scan_en low; such a row must fall within 2 ns after a rising
# scan_clk edge. Rows before the power-on resets are released are expected
# too: the registers leave the simulator's unknown start state as the clears
# reach them, and a register can see its data change from a neighbour's clear
# just before its own arrives. Any other row is a failure.
classify_checks() {
  local report=$1 heads=$2 unit=$3 scan_rise=$4 scan_period=$5 released=$6
  awk -F'\t' -v unit="$unit" -v scan_rise="$scan_rise" -v scan_period="$scan_period" -v released="$released" '
    FNR == NR {
      head[$1] = 1
      next
    }
    FNR == 1 {
      if ($0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") {
        print "error header not understood: " $0
        exit
      }
      next
    }
    NF != 8 || $6 !~ /^[0-9]+$/ {
      print "error row not understood: " $0
      next
    }
    {
      name = $2
      sub(/^uvite_ctc_tb\.dut\./, "", name)
      phase = $6 * unit - scan_rise
      phase -= scan_period * int(phase / scan_period)
      if ($6 * unit < released) {
        kind = "power_on"
      } else if (name ~ /sync_stage1/) {
        kind = "synchronizer"
      } else if ((name in head) && scan_period > 0 && phase < 2.0) {
        kind = "scan_head"
      } else {
        kind = "other"
      }
      count[kind]++
      if (kind == "other" && shown < 5) {
        printf "other %s %s %s at %.3f ns, short by %.3f ns\n", $4, $3, name, $6 * unit, $8 * unit
        shown++
      }
      checks[kind " " $4 " " $3]++
      instances[kind " " name]++
    }
    END {
      for (key in checks) print "kind " key " " checks[key]
      for (key in instances) print "instance " key " " instances[key]
      printf "count power_on %d\ncount synchronizer %d\ncount scan_head %d\ncount other %d\n", count["power_on"], count["synchronizer"],
        count["scan_head"], count["other"]
    }
  ' "$heads" "$report"
}

# flops whose scan data pin is reached from scan_in through buffers and delay cells
chain_heads() {
  local records=$1
  awk '
    $1 == "inst" {
      n++
      master[n] = $2
      name[n] = $3
      pins[n] = ""
      for (i = 4; i <= NF; i++) pins[n] = pins[n] " " $i
    }
    END {
      for (i = 0; i < 8; i++) reach["scan_in[" i "]"] = 1
      do {
        grown = 0
        for (k = 1; k <= n; k++) {
          if (master[k] !~ /^sg13g2_(buf|dlygate)/) continue
          if (match(pins[k], / A=[^ ]+/) && (substr(pins[k], RSTART + 3, RLENGTH - 3) in reach) &&
              match(pins[k], / X=[^ ]+/) && !(substr(pins[k], RSTART + 3, RLENGTH - 3) in reach)) {
            reach[substr(pins[k], RSTART + 3, RLENGTH - 3)] = 1
            grown = 1
          }
        }
      } while (grown)
      for (k = 1; k <= n; k++) {
        if (match(pins[k], / SCD=[^ ]+/) && (substr(pins[k], RSTART + 5, RLENGTH - 5) in reach)) print name[k]
      }
    }
  ' "$records"
}

# the router's SDF entries of the data inputs, with the given delay; every
# data input bit that drives a pin in the netlist must have one
port_sdf() {
  local sdf=$1 delay=$2 records=$3 target=$4
  {
    printf '(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "uvite_ctc")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
    printf ' (CELL\n  (CELLTYPE "uvite_ctc")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n'
    awk -v pattern="$data_inputs" -v delay="$delay" '
      $1 == "(INTERCONNECT" && $2 ~ pattern {
        printf "    (INTERCONNECT %s %s (%s::%s) (%s::%s))\n", $2, $3, delay, delay, delay, delay
      }
    ' "$sdf"
    printf '   )\n  )\n )\n)\n'
  } > "$target"
  local ports loaded listed
  ports=$(awk -v pattern="$data_inputs" '
    $1 == "input" && $NF ~ /;$/ {
      port = $NF
      sub(/;$/, "", port)
      if ($2 ~ /^\[[0-9]+:[0-9]+\]$/) {
        split(substr($2, 2, length($2) - 2), range, ":")
        for (i = range[2]; i <= range[1]; i++) if ((port "[" i "]") ~ pattern) print port "[" i "]"
      } else if (port ~ pattern) {
        print port
      }
    }
  ' "$netlist" | sort -u)
  loaded=$(awk '$1 == "inst" {for (i = 4; i <= NF; i++) {net = $i; sub(/^[^=]*=/, "", net); print net}}' "$records" |
    sort -u | comm -12 - <(echo "$ports"))
  listed=$(awk '$1 == "(INTERCONNECT" {print $2}' "$target" | sort -u)
  if [ -z "$loaded" ] || [ "$loaded" != "$listed" ]; then
    echo "the port delays do not cover the loaded data inputs of the netlist exactly"
    return 1
  fi
  echo "$(echo "$loaded" | wc -l) of $(echo "$ports" | wc -l) data input bits with a load, $(grep -c '(INTERCONNECT' "$target") entries, $delay ns"
}

# The wait of the bench's reset check: the longest path from a falling hresetn
# to ahb_hreadyout and ahb_hresp, with the values of the delay file that the
# simulator takes, plus the margin. Prints the wait and what it is made of.
reset_settle() {
  local corner=$1 mtm=$2 sdf=$3 dir=$4
  local picked=$dir/reset_delay.sdf
  if [ "$mtm" = min ]; then
    sed -E 's/\((-?[0-9.]+):-?[0-9.]*:(-?[0-9.]+)\)/(\1::\1)/g' "$sdf" > "$picked"
  else
    sed -E 's/\((-?[0-9.]+):-?[0-9.]*:(-?[0-9.]+)\)/(\2::\2)/g' "$sdf" > "$picked"
  fi
  if grep -oE '\([-0-9.:]*\)' "$picked" | grep -qvE '^\(\)$|^\((-?[0-9.]+)::\1\)$'; then
    echo "the $mtm values of $sdf could not be picked"
    return 1
  fi
  FLOW_DIR=flow RESET_CORNER=$corner RESET_NETLIST=$netlist RESET_SDF=$picked \
    timeout 600 laypnr -exit tb/exit/reset_delay.tcl > "$dir/reset_delay.log" 2>&1
  local status=$?
  rm -f "$picked"
  if [ $status -ne 0 ]; then
    echo "the reset delay session failed with exit status $status ($dir/reset_delay.log)"
    return 1
  fi
  local delays
  delays=$(sed -n 's/^reset_delay: \(hresetn\|rst_core_n\) \([a-z_]*\) \([0-9]*\.[0-9]*\) ns$/\1 \2 \3/p' "$dir/reset_delay.log")
  if [ "$(echo "$delays" | cut -d' ' -f1,2 | sort | tr '\n' ' ')" != "hresetn ahb_hreadyout hresetn ahb_hresp rst_core_n in_tready rst_core_n out_block_ready rst_core_n out_tvalid " ]; then
    echo "no delay from hresetn to the bus outputs and from rst_core_n to the stream ports in $dir/reset_delay.log"
    return 1
  fi
  echo "$delays" | awk -v margin="$reset_margin" '
    $3 > longest[$1] { longest[$1] = $3 }
    { text[$1] = text[$1] sprintf("%s %.4f ns, ", $2, $3) }
    END {
      printf "%.4f %.4f (hresetn to %srst_core_n to %smargin %.3f ns)\n", longest["hresetn"] + margin,
             longest["rst_core_n"] + margin, text["hresetn"], text["rst_core_n"], margin
    }
  '
}

# a reset's entries of the delay file, with both edges or the fall alone held
# back by the given time; a rise not held keeps the file's own delay
clear_sdf() {
  local sdf=$1 reset=$2 delay=$3 edges=$4 target=$5
  {
    printf '(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "uvite_ctc")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
    printf ' (CELL\n  (CELLTYPE "uvite_ctc")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n'
    awk -v reset="$reset" -v delay="$delay" -v edges="$edges" '
      $1 == "(INTERCONNECT" && $2 == reset && edges == "both" {
        printf "    (INTERCONNECT %s %s (%s::%s) (%s::%s))\n", $2, $3, delay, delay, delay, delay
      }
      $1 == "(INTERCONNECT" && $2 == reset && edges == "fall" && $4 ~ /^\([-0-9.:]+\)$/ {
        printf "    (INTERCONNECT %s %s %s (%s::%s))\n", $2, $3, $4, delay, delay
      }
    ' "$sdf"
    printf '   )\n  )\n )\n)\n'
  } > "$target"
  local entries found
  entries=$(grep -c '(INTERCONNECT' "$target")
  found=$(awk -v reset="$reset" '$1 == "(INTERCONNECT" && $2 == reset' "$sdf" | wc -l)
  if [ "$entries" -eq 0 ] || [ "$entries" -ne "$found" ]; then
    echo "$entries of $found entries of $reset in $sdf held back"
    return 1
  fi
  if [ "$edges" = fall ]; then
    echo "$entries entries, fall $delay ns, rise as in the delay file"
  else
    echo "$entries entries, $delay ns"
  fi
}

simulate() {
  local run=$1
  local dir=$out/$run
  rm -rf "$dir"
  mkdir -p "$dir"
  local log=$dir/sim.log
  local summary=$dir/summary.txt
  local reasons=()
  local options=(--top uvite_ctc_tb --top exit_harness --timescale 1ns/1ps --threads "$threads" +test=exit
                 +period_ns=8.333)
  local sources=()
  local description corner="" mtm="" delay="" reset_line=""

  case $run in
    rtl)
      description="RTL, no delays"
      sources=(-f "$bench_f")
      options+=(-nospecify)
      ;;
    bad)
      description="RTL with a core rate mux that switches 1 ns after the fast leg's enable falls, no delays"
      sed 's/^  assign core_rate_select = core_leg_slow \&\& !test_mode;$/  assign #1.0 core_rate_select = !core_fast_enable \&\& !test_mode;/' \
        rtl/ctc_clock.sv > "$dir/ctc_clock.sv"
      if cmp -s rtl/ctc_clock.sv "$dir/ctc_clock.sv"; then
        echo "run $run: FAIL the fault did not apply to rtl/ctc_clock.sv" | tee "$summary"
        return 1
      fi
      sed "s|^rtl/ctc_clock.sv$|$dir/ctc_clock.sv|" tb/bench.f > "$dir/bench.f"
      grep -q "^$dir/ctc_clock.sv$" "$dir/bench.f" || { echo "run $run: FAIL no rtl/ctc_clock.sv in tb/bench.f" | tee "$summary"; return 1; }
      sources=(-f "$dir/bench.f")
      options+=(-nospecify)
      ;;
    *)
      [ -f "$netlist" ] || { echo "run $run: FAIL no netlist $netlist (make views)" | tee "$summary"; return 1; }
      grep -v '^\(.*/\)\?rtl/[^/]*\.sv$' "$bench_f" > "$dir/bench.f"
      sources=(-f "$dir/bench.f" "$netlist")
      options+=(+define+EXIT_NETLIST)
      ;;
  esac

  case $run in
    netlist)
      description="routed netlist $netlist, no delays"
      options+=(-nospecify)
      ;;
    slow*|fast*|late*)
      corner=${run%%_*}
      delay=""
      [ "$run" = "${corner}_port" ] && delay=$port_delay
      # inputs that change 6 ns after the pad edge, past the window at the fast corner
      if [ "$run" = late ]; then
        corner=fast
        delay=5.0
      fi
      # as slow_port, with the clears reaching the design only as the reset check begins
      if [ "$run" = late_clear ] || [ "$run" = late_core_clear ]; then
        corner=slow
        delay=$port_delay
      fi
      mtm=max
      [ "$corner" = fast ] && mtm=min
      local sdf=$views/uvite_ctc_$corner.sdf
      [ -f "$sdf" ] || { echo "run $run: FAIL no delay file $sdf (make views-sdf)" | tee "$summary"; return 1; }
      description="routed netlist $netlist, $mtm values of $sdf, timing checks reported"
      options+=(+define+EXIT_DELAYS -sdf "$mtm:uvite_ctc_tb.dut=$sdf" -sdf_mtm "$mtm"
                -tchk_report "$dir/timing_checks.tsv")
      # the harness measures the clock arrival at these registers
      local references
      references=$(grep -o -- '-clock \[get_clocks {[a-z0-9_]*}\] .*-reference_pin \[get_pins {[^}]*}\]' "$views/func_hi.sdc" |
        sed 's/-clock \[get_clocks {\([a-z0-9_]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\]/\1 \2/' | sort -u)
      if [ "$references" != "$expected_references" ]; then
        echo "run $run: FAIL the port constraints in $views/func_hi.sdc refer to other registers than the harness:" | tee "$summary"
        echo "$references" | tee -a "$summary"
        return 1
      fi

      local settle
      if ! settle=$(reset_settle "$corner" "$mtm" "$sdf" "$dir"); then
        echo "run $run: FAIL $settle" | tee "$summary"
        return 1
      fi
      local bus_wait core_wait
      read -r bus_wait core_wait _ <<< "$settle"
      options+=(+reset_settle_ns="$bus_wait" +core_reset_settle_ns="$core_wait")
      reset_line="reset checks: bus outputs from $bus_wait ns after hresetn falls, stream ports from $core_wait ns after rst_core_n falls ${settle#* * }"
      if [ "$run" = late_clear ]; then
        local held
        if ! held=$(clear_sdf "$sdf" hresetn "$bus_wait" both "$dir/clear_delays.sdf"); then
          echo "run $run: FAIL $held" | tee "$summary"
          return 1
        fi
        description="$description, hresetn held back by the wait of the reset check ($held)"
        options+=(-sdf "$mtm:uvite_ctc_tb.dut=$dir/clear_delays.sdf")
      fi

      # The stream ports are judged only at clk_core edges, so rst_core_n's fall
      # is held back by one clk_core period beyond the wait, which puts a judged
      # edge before its clear can reach them. Only the fall is held, so the
      # release meets the reset synchronizer as it does in slow_port.
      if [ "$run" = late_core_clear ]; then
        local core_period=8.334 core_held held
        core_held=$(awk -v wait="$core_wait" -v period="$core_period" 'BEGIN {printf "%.4f", wait + period}')
        if ! held=$(clear_sdf "$sdf" rst_core_n "$core_held" fall "$dir/clear_delays.sdf"); then
          echo "run $run: FAIL $held" | tee "$summary"
          return 1
        fi
        description="$description, rst_core_n's fall held back by the wait of the stream check and a clk_core period of $core_period ns ($held)"
        options+=(-sdf "$mtm:uvite_ctc_tb.dut=$dir/clear_delays.sdf")
      fi

      awk -f tb/scan/netlist_flat.awk "$netlist" > "$dir/netlist.rec"
      if grep -q '^error' "$dir/netlist.rec"; then
        echo "run $run: FAIL netlist $netlist not understood" | tee "$summary"
        return 1
      fi
      if [ -n "$delay" ]; then
        local made
        if ! made=$(port_sdf "$sdf" "$delay" "$dir/netlist.rec" "$dir/port_delays.sdf"); then
          echo "run $run: FAIL $made" | tee "$summary"
          return 1
        fi
        description="$description, data inputs delayed by $delay ns ($made)"
        options+=(-sdf "$mtm:uvite_ctc_tb.dut=$dir/port_delays.sdf" +exit_port_delay_ns="$delay")
      fi
      chain_heads "$dir/netlist.rec" > "$dir/chain_heads.txt"
      if [ "$(grep -c . "$dir/chain_heads.txt")" -lt 8 ]; then
        echo "run $run: FAIL scan-chain heads not found in $netlist" | tee "$summary"
        return 1
      fi
      ;;
  esac

  local start seconds status
  start=$(date +%s.%N)
  timeout "$limit_s" poppy sim "${sources[@]}" "${models[@]}" "${harness[@]}" "${options[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

  {
    echo "run $run: $description"
    echo "simulator: $(poppy --version 2>&1 | head -n 1)"
    echo "time: $seconds s, exit status $status"
  } > "$summary"
  if [ "$status" -eq 124 ]; then
    reasons+=("timed out after $limit_s s")
  fi
  [ -z "$reset_line" ] || echo "$reset_line" >> "$summary"

  # every line of the log must be one of the bench, the harness, the monitors
  # or the simulator's report of the delays, the checks and a failed run
  local unknown
  unknown=$(grep -vE '^(run exit, clk_core period [0-9.]+ ns|[0-9.]+ ns: (ENABLE cleared|idle) with [0-9]+ frames in, [0-9]+ out|FIGURE [a-z_]+ -?[0-9.]+|errors: [0-9]+|BENCH (PASS|FAIL)|CHECK FAIL at [0-9.]+ ns: .*|stopping after [0-9]+ check failures|exit .*|EXIT (MUX|INPUT) .*|ERROR (core|mem) .*|\[sdf\] .*|\[tchk\] .*|ERROR: ([^ ]*/)?tb/uvite_ctc_tb_checks.svh:[0-9]+: run exit failed with [0-9]+ check failures| +Time: [0-9]+ +Scope: uvite_ctc_tb.end_run)$' "$log")
  if [ -n "$unknown" ]; then
    echo "lines not understood: $(echo "$unknown" | wc -l)" >> "$summary"
    echo "$unknown" | head -n 5 | sed 's/^/  /' >> "$summary"
    reasons+=("simulator lines not understood")
  fi

  # bench verdict and its failed checks; the check that the clock enables are
  # low 1 ns after a reset falls assumes no delay, so it is waived with delays
  local bench checks waived=0 other
  bench=$(grep -v '^- ' "$log" | grep -E '^BENCH (PASS|FAIL)$' | tail -n 1)
  checks=$(grep -c '^CHECK FAIL' "$log")
  if [ -n "$corner" ]; then
    waived=$(grep -cE '^CHECK FAIL at [0-9.]+ ns: (in_clk_en . out_clk_en .|phy_clk_en .) 1 ns after rst_(core|mem)_n fell' "$log")
  fi
  other=$((checks - waived))
  echo "bench: ${bench:-no verdict}, $checks failed checks ($waived waived: clock enables 1 ns after a reset fell)" >> "$summary"
  grep '^CHECK FAIL' "$log" | head -n 5 | sed 's/^/  /' >> "$summary"
  [ -n "$bench" ] || reasons+=("no bench verdict")
  [ "$other" -eq 0 ] || reasons+=("$other failed bench checks")
  if [ -z "$corner" ] && [ "$bench" != "BENCH PASS" ]; then
    reasons+=("bench did not pass")
  fi
  if [ -z "$corner" ] && [ "$status" -ne 0 ]; then
    reasons+=("simulator exit status $status")
  fi

  # two whole frames with no wrong word or sample
  local frames mismatches exact=no
  frames=$(awk '$1 == "FIGURE" && $2 == "frames" {print $3}' "$log" | tail -n 1)
  mismatches=$(grep -cE '^CHECK FAIL at [0-9.]+ ns: (south|east|exit):' "$log")
  if [ "$frames" = "2.000" ] && [ "$mismatches" -eq 0 ]; then
    exact=yes
  fi
  echo "bit-exact: $exact (frames ${frames:-none}, $mismatches scoreboard and frame failures)" >> "$summary"
  [ "$exact" = yes ] || [ "$run" = bad ] || reasons+=("frames not bit-exact")

  # the harness's verdict and figures
  local mux figures
  mux=$(grep -E '^EXIT MUX (PASS|FAIL)' "$log" | tail -n 1)
  grep -E '^(exit |EXIT MUX ERROR|EXIT INPUT TIMING|ERROR (core|mem) )' "$log" >> "$summary"
  figures=$(grep -E '^FIGURE ' "$log")
  echo "$figures" >> "$summary"
  for name in exit_min_pulse_core_ns exit_min_pulse_mem_ns exit_steady_pulse_core_ns exit_steady_pulse_mem_ns \
              exit_switch_core_slow_cycles exit_switch_mem_slow_cycles; do
    echo "$figures" | grep -qE "^FIGURE $name [0-9]+\.[0-9]+$" || reasons+=("no figure $name")
  done
  echo "rate muxes: ${mux:-no verdict}" >> "$summary"
  if [ "$run" != bad ] && [ "$mux" != "EXIT MUX PASS" ]; then
    reasons+=("rate muxes: ${mux:-no verdict}")
  fi

  # delays and timing checks
  if [ -n "$corner" ]; then
    local sdf_lines unit scan_rise scan_period
    sdf_lines=$(grep '^\[sdf\]' "$log")
    echo "$sdf_lines" | sed 's/^/  /' >> "$summary"
    if [ "$(echo "$sdf_lines" | grep -c '(0 not found, 0 CELLTYPE mismatch).*parse errors 0;')" -ne "$(echo "$sdf_lines" | grep -c .)" ] \
       || [ -z "$sdf_lines" ]; then
      reasons+=("delay file not fully matched")
    fi
    if grep -q '^EXIT INPUT TIMING' "$log"; then
      reasons+=("bench inputs change outside the window of the port constraints")
    fi
    unit=$(sed -n 's/^\[tchk\] .*unit \([0-9]*\)\([pf]s\).*/\1 \2/p' "$log" | awk '{print $1 * ($2 == "ps" ? 1e-3 : 1e-6)}')
    read -r scan_rise scan_period < <(sed -n 's/^exit scan_clk: first rise \([0-9.]*\) ns, period \([0-9.]*\) ns$/\1 \2/p' "$log")
    local released
    released=$(sed -n 's/^exit power-on resets released at \([0-9][0-9.]*\) ns$/\1/p' "$log")
    grep '^\[tchk\]' "$log" | sed 's/^/  /' >> "$summary"
    if [ -z "$unit" ] || [ ! -f "$dir/timing_checks.tsv" ] || [ -z "${scan_period:-}" ] || [ -z "$released" ]; then
      reasons+=("timing-check report missing or not understood")
    else
      classify_checks "$dir/timing_checks.tsv" "$dir/chain_heads.txt" "$unit" "$scan_rise" "$scan_period" "$released" \
        > "$dir/timing_checks.txt"
      sort "$dir/timing_checks.txt" | sed 's/^/  /' >> "$summary"
      grep -q '^error' "$dir/timing_checks.txt" && reasons+=("timing-check report not understood")
      other=$(awk '$1 == "count" && $2 == "other" {print $3}' "$dir/timing_checks.txt")
      [ "${other:-1}" -eq 0 ] || reasons+=("${other:-unknown} timing-check violations outside synchronizers and chain heads")
    fi
  fi

  # the broken mux must be caught by the harness's pulse check
  if [ "$run" = bad ]; then
    if [[ "$mux" == "EXIT MUX FAIL"* ]] && grep -q '^EXIT MUX ERROR core: pulse of' "$log"; then
      reasons=()
      echo "verdict: PASS, the harness fails the cut pulse, as it must" >> "$summary"
      cat "$summary"
      return 0
    fi
    reasons+=("the cut pulse was not caught")
  fi

  # inputs past the window must fail the input-timing check, and nothing else
  if [ "$run" = late ]; then
    if [ ${#reasons[@]} -eq 1 ] && [ "${reasons[0]}" = "bench inputs change outside the window of the port constraints" ]; then
      echo "verdict: PASS, the input-timing check fails the late inputs, as it must" >> "$summary"
      cat "$summary"
      return 0
    fi
    reasons+=("the late inputs were not caught alone")
  fi

  # passes the run when the pattern's checks are its only failures
  caught_alone() {
    local fails
    fails=$(grep -cE "$1" "$log")
    if [ "$fails" -gt 0 ] && [ ${#reasons[@]} -eq 1 ] && [ "${reasons[0]}" = "$fails failed bench checks" ]; then
      echo "verdict: PASS, $2 fails the $3, as it must" >> "$summary"
      cat "$summary"
      return 0
    fi
    reasons+=("the $3 was not caught alone")
    return 1
  }

  # a held-back reset must fail its own check, and nothing else
  if [ "$run" = late_clear ]; then
    caught_alone '^CHECK FAIL at [0-9.]+ ns: ahb_hreadyout . ahb_hresp . [0-9.]+ ns after hresetn fell' \
      "the reset check" "held-back clear" && return 0
  fi
  if [ "$run" = late_core_clear ]; then
    caught_alone '^CHECK FAIL at [0-9.]+ ns: ports open while they must be closed: .* \(rst_core_n 0 fell [0-9.]+ ns ago' \
      "the stream-port check" "held-back clear of rst_core_n" && return 0
  fi

  if [ ${#reasons[@]} -eq 0 ]; then
    echo "verdict: PASS" >> "$summary"
  else
    echo "verdict: FAIL ($(printf '%s, ' "${reasons[@]}" | sed 's/, $//'))" >> "$summary"
  fi
  cat "$summary"
  [ ${#reasons[@]} -eq 0 ]
}

# runs side by side, EXIT_PARALLEL at a time
pids=()
runs=()
failed=0
for run in "$@"; do
  simulate "$run" > "$out/$run.out" 2>&1 &
  pids+=($!)
  runs+=("$run")
  if [ ${#pids[@]} -ge "$parallel" ]; then
    wait "${pids[0]}" || failed=$((failed + 1))
    cat "$out/${runs[0]}.out"
    pids=("${pids[@]:1}")
    runs=("${runs[@]:1}")
  fi
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || failed=$((failed + 1))
  cat "$out/${runs[$index]}.out"
done

# one summary over every run in the folder
for summary in "$out"/*/summary.txt; do
  [ -f "$summary" ] || continue
  sed -n '1p;/^time:/p;/^reset check:/p;/^bit-exact:/p;/^FIGURE exit_/p;/^verdict:/p' "$summary"
  echo
done > "$out/summary.txt"

echo "$(($# - failed)) passed, $failed failed"
[ $failed -eq 0 ]
