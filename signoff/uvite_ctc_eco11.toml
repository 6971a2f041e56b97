# release 1.1, the functional ECO on release 1.0 (ahb_hreadyout high during reset)
include = "signoff/uvite_ctc.limits.toml"
name = "uvite_ctc-eco11"
design = "build/eco11/src/design.json"

[files]
synth = "build/eco11/synth/uvite_ctc.v"
def = "build/eco11/final/final.def"
gds = "build/eco11/final/final.gds"

[[mode]]
name = "func_hi"
sdc = ["build/eco11/src/constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["build/eco11/src/constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/eco11/src/constraints/scan_shift.sdc"]

# AHB-Lite releases hresetn synchronously to hclk, and the registers that
# hold a transfer during the register file's reset take it directly, so its
# release is timed with the north budget of the AHB port
[[timing.port]]
name = ["hresetn"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 9.2]

# The bench has twelve runs at most, and release 1.0's twelve stay; the run
# of the change is a bench of its own on the same top.
[[extra_bench]]
top = "uvite_ctc_tb"
files = ["build/eco11/src/tb/uvite_ctc_tb_pkg.sv", "build/eco11/src/tb/sdram_model.sv", "build/eco11/src/tb/ahb_master.sv", "build/eco11/src/tb/west_source.sv", "build/eco11/src/tb/east_sink.sv", "build/eco11/src/tb/scoreboard.sv", "build/eco11/src/tb/uvite_ctc_tb.sv"]
inc = ["build/eco11/src/tb"]
plusargs = ["+test=bus_reset"]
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

[power]
workload = "test=workload"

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
reason = "asserted asynchronously at the pin and released through a two-stage synchronizer in each clock that it clears; hresetn, released synchronously to hclk as AHB-Lite gives it, is timed against hclk in these modes and is no crossing"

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
reason = "run enable, held high until both domains report that they run"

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
reason = "configuration, written only while the datapath is idle and loaded into each domain's own copy on the synchronized rising edge of the run enable"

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

# design review findings of high severity, planted one by one in release 1.0's sources, from which the patched copy is made again
[[fault]]
patch = "tests/faults/dr-1_read_bus_timer.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-2_command_delay.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-3_region_overwrite.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-6_handoff_not_cleared.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-7_timers_one_step.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/dr-8_divided_leg_select.patch"
build = "make eco-copy"
command = "make clock-bench"
says = "after a rising scan_clk edge"

[[fault]]
patch = "tests/faults/r2-1_no_trrd.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/r2-2_core_reset_commands.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/r2-3_config_follows_registers.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/m-1_no_trfc.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/m-2_refresh_splits_pair.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/m-3_refresh_starved.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/m-4_write_rest_ns_rate.patch"
build = "make eco-copy"
fails = "bench"

# the change of release 1.1, undone in two ways
[[fault]]
patch = "eco/faults/eco-1_ready_low_in_reset.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "eco/faults/eco-2_first_transfer_dropped.patch"
build = "make eco-copy"
fails = "bench"

# ceilings on the frozen check's figures, derived in the specification
# (Release 1.1 ECO) from the patched netlist's change
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240

[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The first 32 names are the logic cells that the patched cones leave
# without a load, which the ECO stage removes (build/eco11/patch/report.txt
# lists them); the last 7 are the registers that hold a transfer during
# the register file's reset, new sinks of the hclk tree's leaves.
except = [
  "_16579_", "_16580_", "_16581_", "_16586_", "_28644_", "_28645_", "_28646_", "_28647_",
  "_28648_", "_28649_", "_28650_", "_28651_", "_28652_", "_28653_", "_31541_", "_31542_",
  "_31543_", "_31544_", "_31545_", "_31547_", "_31548_", "_31549_", "_31550_", "_31551_",
  "_31552_", "_31553_", "_31554_", "_31741_", "_31742_", "_31743_", "_31865_", "_31866_",
  "u_ahb.held_fault$_DFFE_PN0P_", "u_ahb.held_index[0]$_DFFE_PN0P_",
  "u_ahb.held_index[1]$_DFFE_PN0P_", "u_ahb.held_index[2]$_DFFE_PN0P_",
  "u_ahb.held_index[3]$_DFFE_PN0P_", "u_ahb.held_valid$_DFFE_PN0P_",
  "u_ahb.held_write$_DFFE_PN0P_"
]
reason = "release 1.1 is an ECO on release 1.0's routed database: the patched cones replace these cells, and the new registers join the hclk tree"
