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

# The spare flops stand wherever their groups do, up to the pitch away from
# their domain's registers. Among the builder's sinks they drew its balanced
# trees out towards the die's edges and past DR-12's 1.6 ns (trial layouts),
# so they are held off the builder and join a leaf of their tree afterwards.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}g*_flop_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    set nets [odb::dbStringProperty_find $inst spare_clock_nets]
    if {$nets eq "NULL"} {
      error "cts: [$inst getName] has no list of clock nets"
    }
    lappend spare_clocks $clock_pin [$nets getValue]
    $clock_pin disconnect
  }
}
puts "cts: [expr {[llength $spare_clocks] / 2}] spare flops held off the trees"

# The trees are built in scan_shift, where scan_clk reaches every register
# through all three test muxes, so the hclk, core and memory trees are
# balanced to one insertion delay.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# The front-end registers sit beside their test muxes in the clock unit and
# go back on the muxes' outputs.
foreach {clock_pin driver} $front_end {
  $clock_pin connect [$driver getNet]
}

# Each spare flop joins the nearest leaf with room under the fanout limit in
# the trees of its nearest registers' nets: a leaf buffer's net or, where the
# builder left such a net without leaf buffers, the net itself.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# a leaf's net feeds registers and SRAMs alone, no buffer or gate of the tree
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> original]} {
    dict lappend leaves $original [[$inst findITerm X] getNet]
  }
}
set joined {}
foreach {clock_pin originals} $spare_clocks {
  set box [[$clock_pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach original $originals {
    lappend candidates {*}[expr {[dict exists $leaves $original] ? [dict get $leaves $original] : [list [$block findNet $original]]}]
  }
  set nearest {}
  foreach net $candidates {
    if {[sink_count $net] >= $cts_cluster_size || ![drives_registers_only $net]} continue
    foreach iterm [$net getITerms] {
      set sink_box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x) + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of $originals has room for [[$clock_pin getInst] getName]"
  }
  set net [lindex $nearest 1]
  $clock_pin connect $net
  lappend joined [expr {[lindex $nearest 0] / 1000.0}]
}
puts "cts: [llength $joined] spare flops on leaves, at most [format %.1f [tcl::mathfunc::max {*}$joined]] um from a pin of their leaf"
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern master} $front_end_sizes {
    if {[string match u_clock/$pattern $name]} {
      $inst swapMaster [$db findMaster $master]
    }
  }
}
set index 0
foreach {clock_pin driver} $front_end {
  set register [$clock_pin getInst]
  if {[$register findITerm Q] eq "NULL"} {
    continue
  }
  set output [[$register findITerm Q] getNet]
  set data_loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![string match *_d2_mux* [string map {\\ {}} [[$load getInst] getName]]]} {
      lappend data_loads $load
    }
  }
  if {![llength $data_loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $divider_load_buffer] clock_divider_buffer_$index]
  set branch [odb::dbNet_create $block clock_divider_load_$index]
  foreach load $data_loads {
    $load connect $branch
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $branch
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# The port nets run a few microns to the test muxes, so the buffers that the
# builder shares between them only add a stage to every insertion delay. A
# buffer on a port net goes when all it drives ends in the clock unit, unless
# it heads a chain of two or more single buffers: such a chain is the balancing delay that
# brings the short hclk tree to the others in scan_shift, and stays.
proc loads_of {buffer} {
  set output [$buffer findITerm X]
  lsearch -all -inline -not [[$output getNet] getITerms] $output
}

proc in_clock_unit {inst} {
  string match u_clock/* [string map {\\ {}} [$inst getName]]
}

proc is_tree_buffer {inst} {
  string match clkbuf_* [$inst getName]
}

proc ends_in_clock_unit {inst} {
  if {[in_clock_unit $inst]} {
    return 1
  }
  if {![is_tree_buffer $inst]} {
    return 0
  }
  foreach load [loads_of $inst] {
    if {![ends_in_clock_unit [$load getInst]]} {
      return 0
    }
  }
  return 1
}

proc is_delay_chain {inst} {
  set length 0
  while {[is_tree_buffer $inst]} {
    set loads [loads_of $inst]
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    incr length
  }
  expr {$length > 1}
}

set bypassed 0
foreach port $clock_ports {
  set changed 1
  while {$changed} {
    set changed 0
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![is_tree_buffer $buffer] || ![ends_in_clock_unit $buffer] || [is_delay_chain $buffer]} {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      foreach load [loads_of $buffer] {
        $load connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr bypassed
      set changed 1
      break
    }
  }
}
# The builder puts its balancing delay ahead of the fast gates, and on the
# core leg that left the core tree 0.3 ns behind the memory tree in
# scan_shift, so the gates take their clock from the test muxes directly.
set direct 0
foreach inst [$block getInsts] {
  if {![string match u_clock/*_fast_gate/u_cell [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {[string match clkbuf_* [[[$net getFirstOutput] getInst] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin connect $net
    incr direct
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [llength [loads_of $inst]] == 0} {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr bypassed
      set changed 1
    }
  }
}
puts "cts: [expr {[llength $front_end] / 2}] front-end pins on their muxes, $direct fast gates on their test muxes, $bypassed buffers removed"
global_connect
detailed_placement

# SRAM clock pins one stage up the tree
# Each SRAM clock pin has a leaf buffer of its own, so the SRAM samples its
# inputs after the registers that launch them, and every input needs that
# much more hold delay. A pin moves onto its leaf buffer's input, and the
# buffer goes, where the clock reaches that input no earlier than the earliest
# register on a leaf in scan_shift. The spread over all trees then stays as
# built, but a moved read port can lead its own domain's registers in the
# functional modes, which widens that clock's skew alone.
set ::clock_tree_built 1
read_sdc $::env(SDC_CTS)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return $latest
}

set earliest_register 1.0
foreach pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[llength $driver] == 1 && [string match clkbuf_leaf_* [get_full_name $driver]] && $master ne $sram_master} {
    set earliest_register [expr {min($earliest_register, [clock_arrival $pin])}]
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set advanced 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set leaf_net [$iterm getNet]
    if {![$iterm isInputSignal] || $leaf_net eq "NULL" || [$leaf_net getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [llength [loads_of $leaf]] != 1} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set arrival [clock_arrival [get_pins [$leaf getName]/A]]
    if {$arrival < $earliest_register} {
      puts "cts: [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] stays on its leaf, [format %.3f [expr {$arrival * 1e9}]] ns against [format %.3f [expr {$earliest_register * 1e9}]] ns at the earliest register"
      continue
    }
    $iterm connect $input
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr advanced
  }
}
puts "cts: $advanced SRAM clock pins moved ahead of their leaf buffers"

# hclk's scan_shift target
# The chain that balances the hclk tree in scan_shift lies ahead of its test
# mux, where DR-12 counts it as front end. Its buffers nearest the mux go
# until the mux output is within the target, so hclk's registers lead the
# core and memory trees in scan_shift by as much, within the skew limit and
# DR-11. This comes after the SRAM pins, whose rule holds for the functional
# modes and must not see the earlier hclk leaves.
set hclk_scan_input [[ord::get_db_block] findInst u_clock/u_ahb_test_mux/u_cell]
set hclk_scan_input [$hclk_scan_input findITerm A1]
set trimmed 0
while {[clock_arrival [get_pins u_clock/u_ahb_test_mux/u_cell/X]] > $hclk_scan_front_end * 1e-9} {
  set chain_net [$hclk_scan_input getNet]
  set buffer [[$chain_net getFirstOutput] getInst]
  if {![is_tree_buffer $buffer] || [llength [loads_of $buffer]] != 1} {
    break
  }
  $hclk_scan_input connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $chain_net
  estimate_parasitics -placement
  incr trimmed
}
puts "cts: $trimmed buffers taken off the hclk balancing chain, test mux output at [format %.3f [expr {[clock_arrival [get_pins u_clock/u_ahb_test_mux/u_cell/X]] * 1e9}]] ns in scan_shift"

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
