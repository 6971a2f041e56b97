# Metal2 is the cells' crowded layer and Metal3 the next, so they keep more
# room in hand than the layers above.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -guide_file $::env(STAGE_DIR)/route.guide

estimate_parasitics -global_routing
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/route_global.odb
