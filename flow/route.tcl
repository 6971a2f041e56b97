source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
set_thread_count $route_threads

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_HI)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Metal2 is the cells' crowded layer and Metal3 the next, so they keep more
# room in hand than the layers above.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
puts "route: global route"
report_worst_slack -max
report_worst_slack -min

repair_antennas $antenna_diode -ratio_margin $antenna_margin
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
puts "route: repaired at global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# fillers before the detailed route, so that it sees them
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(STAGE_DIR)/route_global.odb

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
