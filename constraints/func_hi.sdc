# pad clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
create_clock -name hclk -period 16.666 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The divided clocks start at the mux behind each divider register, because
# the tree builder fails on a clock defined on a register output. They run
# in this mode too, for the slow legs' enable synchronizers.
create_generated_clock -name clk_core_d2 -source [get_ports clk_core] -divide_by 2 [get_pins u_clock/u_core_d2_mux/u_cell/X]
create_generated_clock -name clk_mem_d2 -source [get_ports clk_mem] -divide_by 2 [get_pins u_clock/u_mem_d2_mux/u_cell/X]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_core_d2]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.6 [get_clocks clk_mem_d2]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan test is off: the test muxes select the pad clocks, so scan_clk reaches
# no register, the reset synchronizers are in use and the flip-flops take
# their functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The flip-flops ignore the chain while scan_en is low, so the chain inputs
# are taken as constant here and shift timing is left to scan_shift.
set_case_analysis 0 [get_ports scan_in*]

# The rate registers select full rate in this mode, so the enables of the
# slow legs' clock gates are low and only the pad clocks reach the domains.
set_case_analysis 0 [get_pins u_clock/u_core_slow_gate/u_cell/GATE]
set_case_analysis 0 [get_pins u_clock/u_mem_slow_gate/u_cell/GATE]

# The leg select of each rate mux moves only while both gated legs are low,
# which the clock-mux testbench checks at every switch, so the timer's gating
# check on it has no meaning. The select is held on the fast leg here instead.
set_case_analysis 0 [get_pins u_clock/u_core_rate_mux/u_cell/S]
set_case_analysis 0 [get_pins u_clock/u_mem_rate_mux/u_cell/S]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_mem hclk scan_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
# The reference procedure is shared by the three modes. Its path counts from
# the project root, where every reader of these files runs, so that copies of
# them elsewhere still find it.
source constraints/mean_arrival.tcl

# west port
set outside [at_design_mean_arrival clk_core]
set west_inputs [get_ports {in_tvalid in_tdata* in_tuser}]
set west_outputs [get_ports {in_tready in_clk_en}]
set_input_delay {*}$outside -max 3.3 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 3.3 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# east port
set east_inputs [get_ports {out_tready out_block_start}]
set east_outputs [get_ports {out_tvalid out_tdata* out_tuser out_tlast out_block_ready out_clk_en}]
set_input_delay {*}$outside -max 3.8 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 3.8 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# south port
set outside [at_design_mean_arrival clk_mem]
set south_inputs [get_ports phy_rdata*]
set south_outputs [get_ports {phy_cs_n phy_ras_n phy_cas_n phy_we_n phy_cke phy_ba* phy_addr* phy_wdata* phy_clk_en}]
set_input_delay {*}$outside -max 5.0 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 4.5 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# north port
set outside [at_design_mean_arrival hclk -ungated]
set north_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set north_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$outside -max 9.2 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 9.2 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# hresetn is asserted asynchronously and released synchronously to hclk, as
# AHB-Lite gives it. The registers that hold a transfer while the register
# file leaves reset are cleared by it directly, so its release is timed
# against hclk (recovery and removal) with the north budget.
set_input_delay {*}$outside -max 9.2 [get_ports hresetn]
set_input_delay {*}$outside -min 0.0 [get_ports hresetn]

# The scan outputs carry nothing outside scan test, and the chip ignores them.
# They get a delay so that every output is constrained, and the false path
# then takes them out of this mode's timing.
set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# The datapath resets act asynchronously and are released through a
# synchronizer in each clock. The register file also samples them for its
# status, and rst_mem_n clears its EDAC request. All of this is bounded from
# the pins instead of timed to a clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# asynchronous resets have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# The core, memory and AHB clocks are asynchronous. Every signal between them
# goes through a two-stage synchronizer or is loaded on a synchronized enable,
# so its delay is bounded below the shortest destination period instead.
# From the core: hand-off toggles, status and Gray event counts.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_core_d2}] -to [get_clocks {clk_mem clk_mem_d2 hclk}]
# core-side crossings have no hold relation to their destination
set_false_path -hold -from [get_clocks {clk_core clk_core_d2}] -to [get_clocks {clk_mem clk_mem_d2 hclk}]

# From the memory domain: hand-off toggles, status, Gray event counts, the
# EDAC acknowledge and the EDAC data that it qualifies.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_mem clk_mem_d2}] -to [get_clocks {clk_core clk_core_d2 hclk}]
# memory-side crossings have no hold relation to their destination
set_false_path -hold -from [get_clocks {clk_mem clk_mem_d2}] -to [get_clocks {clk_core clk_core_d2 hclk}]

# From the register file: the enable, the configuration that the domains
# load on the synchronized enable, and the EDAC request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_core clk_core_d2 clk_mem clk_mem_d2}]
# register-file crossings have no hold relation to their destination
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_core_d2 clk_mem clk_mem_d2}]
