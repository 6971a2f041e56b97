source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_CTS)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# The divider and the rate muxes' enable registers belong to the clock
# network. Balanced with the leaves they would delay the divided clocks by a
# whole tree, so they leave the tree builder's view and are clocked from the
# front end once the trees stand.
set block [ord::get_db_block]
set front_end {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_clock/* $name] || [[$inst getMaster] getName] ni [dict values $scan_flop_map]} {
    continue
  }
  foreach pattern $front_end_registers {
    if {[string match u_clock/$pattern $name]} {
      set clock_pin [$inst findITerm CLK]
      set driver [[$clock_pin getNet] getFirstOutput]
      lappend front_end $clock_pin $driver
      $clock_pin disconnect
      break
    }
  }
}

# A lockup latch behind a front-end register takes that register's clock.
set front_end_outputs {}
foreach {clock_pin driver} $front_end {
  lappend front_end_outputs [[[$clock_pin getInst] findITerm Q] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_lockup_latch || [[$inst findITerm D] getNet] ni $front_end_outputs} {
    continue
  }
  set clock_pin [$inst findITerm GATE_N]
  lappend front_end $clock_pin [[$clock_pin getNet] getFirstOutput]
  $clock_pin disconnect
}
puts "cts: [expr {[llength $front_end] / 2}] front-end registers and lockup latches held off the trees"

# The trees are built in scan_shift, where scan_clk reaches every register
# through all three test muxes, so the hclk, core and memory trees are
# balanced to one insertion delay.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# Each group of front-end registers on a pad clock gets a buffer beside it,
# since the test muxes' outputs are long nets with slow edges.
set front_end_buffer [[ord::get_db] findMaster $front_end_buffer_cell]
set shared {}
foreach {clock_pin driver} $front_end {
  dict lappend shared $driver $clock_pin
}
set index 0
dict for {driver pins} $shared {
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block $front_end_buffer clock_front_end_buffer_$index]
  set branch [odb::dbNet_create $block clock_front_end_$index]
  $branch setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach clock_pin $pins {
    $clock_pin connect $branch
    lassign [[$clock_pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_HI)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
