source $::env(FLOW_DIR)/settings.tcl
# A last pass at each mode loads one corner alone, as sign-off times it.
if {[info exists ::env(ECO_CORNER)]} {
  set corner $::env(ECO_CORNER)
  source $::env(FLOW_DIR)/corner.tcl
  set corners [list $corner]
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set corners {slow fast}
}
source $::env(FLOW_DIR)/spef_corner.tcl
source [file dirname [info script]]/eco_place.tcl
set_thread_count $route_threads

eco_session $::env(STAGE_IN) $::env(SDC_MODE)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set mode $::env(MODE)
set block [ord::get_db_block]
set tag $::env(ECO_TAG)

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
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: %s %s %s setup %.3f ns, hold %.3f ns" $::tag $mode $when [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  expr {$setup < 0 || $hold < $::hold_margin * 1e-9}
}

extract $rules $::env(STAGE_DIR)/$tag.spef
set failing [slacks $mode extracted]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only delay cells are added. Setup has no repair here, since it would resize
# cells of the start database, so a setup miss fails the stage.
if {$failing} {
  if {[sta::worst_slack_cmd max] < 0} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
    error "eco: $mode misses setup, which this stage does not repair"
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  # Delay cells go only where the ECO changed the paths, or where hold is
  # missed: the start database met sign-off, and its margins stay as they are.
  # Endpoints on one net share one delay cell.
  set changed_registers [dict create]
  set endpoints_file [open $::env(ECO_ENDPOINTS)]
  foreach name [split [string trim [read $endpoints_file]] \n] {
    dict set changed_registers $name 1
  }
  close $endpoints_file
  set groups [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {[llength [get_ports -quiet $name]] == 1} {
      set owner ""
      set net_name [[[$block findBTerm $name] getNet] getName]
    } else {
      set pin [get_pins $name]
      set owner [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
      set net_name [get_full_name [get_nets -of_objects $pin]]
    }
    if {$slack >= 0 && ![dict exists $changed_registers $owner]} {
      continue
    }
    dict lappend groups $net_name $name
    puts [format "eco: hold %.3f ns from %s at %s" $slack [get_full_name [get_property $path startpoint]] $name]
  }
  dict for {net_name pins} $groups {
    if {[llength [get_ports -quiet [lindex $pins 0]]] == 1} {
      insert_buffer -buffer_cell $port_hold_cell -net $net_name -buffer_name ${tag}_hold -net_name ${tag}_hold
    } else {
      insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $pins] -buffer_name ${tag}_hold \
        -net_name ${tag}_hold
    }
    puts "eco: $port_hold_cell on $net_name ahead of [llength $pins] pins"
  }
  set added {}
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      puts "eco: added [[$inst getMaster] getName] [$inst getName]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  eco_legalize $added [string toupper $tag]_FILL_
  eco_unroute [dict keys $changed]
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/${tag}_drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
  extract $rules $::env(STAGE_DIR)/$tag.spef
  slacks $mode repaired
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -slack_max 0 -format full_clock_expanded -fields {fanout cap slew} -digits 3
check_antennas -report_file $::env(STAGE_DIR)/${tag}_antenna.rpt
write_db $::env(STAGE_DIR)/$tag.odb
