source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $route_threads

read_db $::env(STAGE_IN)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_DIR)/route.odb
