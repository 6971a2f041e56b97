# clock tree and its repair
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.3
# The SRAM inputs need about 1 ns of hold at the slow corner, so their clock
# pins carry this much more hold uncertainty while the repair runs.
set sram_hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_MODE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use

# The divider and the rate muxes' enable registers belong to the clock
# network. Balanced with the leaves they would delay the divided clocks by a
# whole tree, so they leave the tree builder's view and are clocked from the
# front end once the trees stand.
set front_end_registers {*_div_q* *_fast_sync_stage1* *_fast_enable* *_slow_sync_stage1* *_slow_enable* *_leg_slow* *_rate_q*}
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
puts "cts: [expr {[llength $front_end] / 2}] front-end registers held off the trees"

# Liberty's fanout limit of 8 binds the clock nets as well, so the leaf
# clusters stay at that size.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# front-end registers on the pad clock share one buffer beside them
set front_end_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set shared {}
foreach {clock_pin driver} $front_end {
  dict lappend shared $driver $clock_pin
}
set index 0
dict for {driver pins} $shared {
  set net [$driver getNet]
  if {[llength $pins] <= 2} {
    foreach clock_pin $pins {
      $clock_pin connect $net
    }
    continue
  }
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

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

repair_timing -setup

# The delay cells stay out of setup repair and serve only for hold.
set sram_clock_pins [get_pins */u_macro/*_CLK]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.0
set_dont_use $hold_cells
set_clock_uncertainty -hold 0.05 $sram_clock_pins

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
