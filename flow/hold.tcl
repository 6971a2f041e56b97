source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

set mode $::env(MODE)
puts "hold: $mode before repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max

# The delay cells stay out of setup repair and serve only for hold.
set sram_clock_pins [get_pins */u_macro/*_CLK]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
unset_dont_use $hold_cells
# Each mode only adds hold cells: the cells that are there stay as they are,
# since they may serve another mode's paths.
set standing [get_cells *]
set_dont_touch $standing
repair_timing -hold -hold_margin $hold_margin_placed
unset_dont_touch $standing
set_dont_use $hold_cells
set_clock_uncertainty -hold 0.05 $sram_clock_pins

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "hold: $mode after repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/hold_$mode.odb
