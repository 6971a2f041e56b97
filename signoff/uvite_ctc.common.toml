# Everything but the power window, shared by the two configurations of the
# block: signoff/uvite_ctc.toml for func_hi and signoff/uvite_ctc_lo.toml for
# func_lo, which differ only in [power] and their power_mw goal.
include = "signoff/uvite_ctc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uvite_ctc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# AHB-Lite releases hresetn synchronously to hclk, and the registers that
# hold a transfer during the register file's reset take it directly, so its
# release is timed with the north budget of the AHB port
[[timing.port]]
name = ["hresetn"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 9.2]

# The bench has twelve runs at most, so the run of the AHB port during
# reset and the two below are benches of their own on the same top.
[[extra_bench]]
top = "uvite_ctc_tb"
files = ["tb/uvite_ctc_tb_pkg.sv", "tb/sdram_model.sv", "tb/ahb_master.sv", "tb/west_source.sv", "tb/east_sink.sv", "tb/scoreboard.sv", "tb/uvite_ctc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=bus_reset"]
timescale = "1ns/1ps"

# the two runs of the faults of release 1.5: a half-to-full rate switch during
# a refresh and the initialization, and hresetn around a start
[[extra_bench]]
top = "uvite_ctc_tb"
files = ["tb/uvite_ctc_tb_pkg.sv", "tb/sdram_model.sv", "tb/ahb_master.sv", "tb/west_source.sv", "tb/east_sink.sv", "tb/scoreboard.sv", "tb/uvite_ctc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=rate_switch"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "uvite_ctc_tb"
files = ["tb/uvite_ctc_tb_pkg.sv", "tb/sdram_model.sv", "tb/ahb_master.sv", "tb/west_source.sv", "tb/east_sink.sv", "tb/scoreboard.sv", "tb/uvite_ctc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=hresetn_start"]
timescale = "1ns/1ps"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another, so that shift data is held for half a cycle across the skew between the trees"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are handled alike, and no register has bits 29 to 31"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["rst_core_n", "rst_mem_n", "hresetn"]
reason = "in shift the reset synchronizers are bypassed and the tester drives the resets against scan_clk"

[[crossing]]
scheme = "reset"
modes = ["func_hi", "func_lo"]
from = ["rst_core_n", "rst_mem_n"]
to = ["u_reset.u_core_src_rstsync.*", "u_reset.u_mem_src_rstsync.*", "u_reset.u_core_rstsync.*", "u_reset.u_mem_rstsync.*"]
reason = "asserted asynchronously at the pin and released through a two-stage synchronizer in each clock that it clears"

[[crossing]]
scheme = "reset"
modes = ["func_hi", "func_lo"]
from = ["hresetn"]
to = ["u_reset.u_ahb_rstsync.*"]
reason = "asserted asynchronously at the pin and released through the register file's two-stage synchronizer; its release also has the north input budget, as AHB-Lite releases it synchronously to hclk"

[[crossing]]
scheme = "other"
modes = ["func_hi", "func_lo"]
from = ["hresetn"]
to = ["u_ahb.held_*"]
reason = "asserted asynchronously, it clears the four registers that hold a transfer taken before the register file leaves reset, which no other domain reads; its release is synchronous to hclk and timed with the north input budget"

[[crossing]]
scheme = "synchroniser"
modes = ["func_hi", "func_lo"]
from = ["rst_core_n", "rst_mem_n"]
to = ["u_reset.u_core_clear_sync.sync_stage1", "u_reset.u_mem_clear_sync.sync_stage1", "u_ahb.u_core_reset_sync.sync_stage1", "u_ahb.u_mem_reset_sync.sync_stage1"]
reason = "each datapath reset is sampled as data by the other datapath domain, for its synchronous clear, and by hclk for the reset status bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wb_full_tgl", "u_addrgen.wb_free_tgl", "u_addrgen.rb_full_tgl", "u_egress.rb_free_tgl"]
reason = "buffer hand-off toggles, one per write-buffer half and read-buffer slot, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_enable"]
to = ["u_ingress.u_enable_sync.sync_stage1", "u_addrgen.u_enable_sync.sync_stage1"]
reason = "run enable, held at each level until both domains acknowledge that level; the core domain acknowledges a rise once it has recorded it and a clear once it has also taken any start still pending, and hresetn does not clear it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_enable_ack", "u_addrgen.enable_seen"]
to = ["u_ahb.u_core_ack_sync.sync_stage1", "u_ahb.u_mem_ack_sync.sync_stage1"]
reason = "start acknowledges, levels that follow the run enable once each domain has seen it, the core domain's held high after a clear until a start pending there has been taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_run", "u_ingress.core_idle", "u_addrgen.mem_run", "u_addrgen.mem_idle", "u_sched.init_done", "u_clock.core_slow_enable"]
reason = "level status read by the register file, which acts on it only after it has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.line_err_gray", "u_egress.underrun_gray", "u_phy_if.uncorr_gray"]
reason = "event counts in Gray code, one bit changing per event, so each synchronized value is a count that was held"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.edac_req_tgl", "u_phy_if.edac_ack_tgl"]
reason = "EDAC read request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_*"]
reason = "configuration, loaded into each domain's own copy only between a rise of the run enable and the fall of that domain's acknowledge; it is written only while the datapath is idle, and hresetn resets it only once the run enable and both acknowledges are low"

[[crossing]]
scheme = "qualified"
from = ["u_phy_if.edac_data"]
reason = "EDAC counts, held from the acknowledge until the next request and loaded into the register file's capture register only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func_hi", "func_lo"]
from = ["u_*"]
to = ["scan_out*"]
reason = "each scan output is driven by the last flip-flop of its chain, whatever its domain; outside scan test the outputs carry no functional data and the chip ignores them, so the functional modes take them out of timing by a false path"

# design review findings of high severity, planted one by one
[[fault]]
patch = "tests/faults/dr-1_read_bus_timer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-2_command_delay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-3_region_overwrite.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-6_handoff_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-7_timers_one_step.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-8_divided_leg_select.patch"
command = "make clock-bench"
says = "after a rising scan_clk edge"

[[fault]]
patch = "tests/faults/r2-1_no_trrd.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2-2_core_reset_commands.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2-3_config_follows_registers.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m-1_no_trfc.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m-2_refresh_splits_pair.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m-3_refresh_starved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/m-4_write_rest_ns_rate.patch"
fails = "bench"

# the change of release 1.1, undone in two ways
[[fault]]
patch = "tests/faults/eco-1_ready_low_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco-2_first_transfer_dropped.patch"
fails = "bench"

# The two functional faults of release 1.5, planted again. Their runs are
# extra benches, which a fault's bench item does not count, so each is judged
# by its own run of the project's bench script.
[[fault]]
patch = "tests/faults/f-1_switch_counts_run_on.patch"
command = "tools/bench.sh rate_switch"
says = "(tRP) only"

[[fault]]
patch = "tests/faults/f-2_hresetn_cuts_start.patch"
command = "tools/bench.sh hresetn_start"
says = "CHECK FAIL"

# the run-enable fault of release 1.6, judged by the same run as F-2
[[fault]]
patch = "tests/faults/f-3_clear_waits_for_start.patch"
command = "tools/bench.sh hresetn_start"
says = "CHECK FAIL"
