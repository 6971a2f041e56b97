source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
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

repair_hold $hold_margin_placed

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
