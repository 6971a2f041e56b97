# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
create_clock -name hclk -period 16.666 [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: the test muxes put scan_clk on every register in place of the pad
# clocks, the divided legs carry it undivided, the reset synchronizers are
# bypassed and the SRAMs are disabled.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_mem hclk scan_clk}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
# The reference procedure is shared by the three modes. Its path counts from
# the project root, where every reader of these files runs, so that copies of
# them elsewhere still find it.
source constraints/mean_arrival.tcl

# every other port, against the tester's clock
set outside [at_design_mean_arrival scan_clk]
set tester_inputs [get_ports {rst_core_n rst_mem_n hresetn scan_in* in_tvalid in_tdata* in_tuser out_tready out_block_start phy_rdata* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
