source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# derates as at sign-off; the clocks stay ideal until the tree is built
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
estimate_parasitics -placement

set mode $::env(MODE)
set report $::env(STAGE_DIR)/timing_$mode.rpt
set summary [open $report w]
puts $summary "mode $mode, slow corner, ideal clocks, placement parasitics, 5% derates"
puts $summary [format "%-14s %9s %9s %9s %8s" clock period wns_ns tns_ns wns_pct]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set worst [find_timing_paths -path_group $name -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $summary [format "%-14s %9.3f %9s %9s %8s" $name $period - - -]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "%-14s %9.3f %9.3f %9.3f %8.1f" $name $period $wns $tns [expr {100.0 * $wns / $period}]]
}
close $summary

foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 2 -format full_clock -fields {fanout capacitance slew} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
