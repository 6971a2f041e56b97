source $::env(FLOW_DIR)/settings.tcl
# A last pass at each mode loads the fast corner alone, as sign-off times it:
# with both corners in one session the port budgets take another reference
# register, and a removal check from hresetn read 0.079 ns here against
# 0.015 ns at sign-off.
if {[info exists ::env(ECO_CORNER)]} {
  set corner $::env(ECO_CORNER)
  source $::env(FLOW_DIR)/corner.tcl
  set corners [list $corner]
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set corners {slow fast}
}
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/spef_corner.tcl
set_thread_count $route_threads

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_dont_use $dont_use
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set mode $::env(MODE)
set block [ord::get_db_block]

# the extracted wires reach the timer through a SPEF file for each corner
proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::corners {
    corner_spef $spef [file rootname $spef]_$corner.spef $corner
    if {[llength $::corners] == 1} {
      read_spef [file rootname $spef]_$corner.spef
    } else {
      read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
  }
}

proc slacks {mode when} {
  puts [format "eco: %s %s setup %.3f ns, hold %.3f ns" $mode $when [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $::hold_margin * 1e-9}
}

extract $rules $::env(STAGE_DIR)/eco_$mode.spef
set failing [slacks $mode extracted]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A round repairs on the extracted wires, legalizes the new cells beside
# their neighbours and routes only the nets that changed.
if {$failing} {
  global_route -start_incremental
  # A mode's repair may only add to what the others need: a pass with nothing
  # to mend would resize and strip the other modes' hold cells.
  if {[llength $corners] > 1} {
    if {[sta::worst_slack_cmd max] < 0} {
      repair_timing -setup
    }
    repair_hold $hold_margin
  }

  # Hold repair leaves a few endpoints for want of room beside them, in the
  # crowded rows by the clock unit and the north pins: each gets a delay cell
  # of its own, and legalization then makes room.
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $endpoint]] == 1} {
      set net [[$block findBTerm $endpoint] getNet]
      insert_buffer -buffer_cell $port_hold_cell -net [$net getName] -buffer_name eco_hold -net_name eco_hold
    } else {
      insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $endpoint] -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: $port_hold_cell from $startpoint ahead of $endpoint"
  }
  remove_fillers
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc_$mode.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
  extract $rules $::env(STAGE_DIR)/eco_$mode.spef
  slacks $mode repaired
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -slack_max 0 -format full_clock_expanded -fields {fanout cap slew} -digits 3
check_antennas -report_file $::env(STAGE_DIR)/antenna_$mode.rpt
write_db $::env(STAGE_DIR)/eco_$mode.odb
