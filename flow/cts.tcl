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

# The pad clocks' enable registers stand beside their pins, up to 1,200 um
# from the clock unit. Among the builder's sinks they drew the pad legs' trees
# out to the die's edges and back, so they are held off the builder and get a
# branch of their own once the trees stand.
set enables {}
foreach {register leg} $clock_enables {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match u_clock/${register}\$* [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: [llength $found] registers match u_clock/$register"
  }
  set clock_pin [[lindex $found 0] findITerm CLK]
  lappend enables $register $leg $clock_pin
  $clock_pin disconnect
}
puts "cts: [expr {[llength $enables] / 3}] clock-enable registers held off the trees"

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

# front end
# The front end runs from the test mux through the divider, the divided leg's
# mux and gate to the rate mux. Two loads of the tree moved it by up to 60 ps
# between trial layouts: the pad leg's first buffer on the test mux output,
# which the builder sizes up to drive 16, and the wire from the rate mux to
# the root buffer, which the builder places where the trunk starts. The first
# buffer takes the smallest size, since it starts a balancing chain, and the
# rate mux and root buffer stand beside the gate, the root buffer driving the
# wire itself.
foreach leg {core mem} {
  set gate [$block findInst "u_clock\\/u_${leg}_slow_gate\\/u_cell"]
  set mux [$block findInst "u_clock\\/u_${leg}_rate_mux\\/u_cell"]
  set roots {}
  foreach load [[[$mux findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend roots [$load getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match clkbuf_* [[lindex $roots 0] getName]]} {
    error "cts: the $leg rate mux drives [llength $roots] cells, not one root buffer"
  }
  set gate_box [$gate getBBox]
  $mux setLocation [$gate_box xMax] [$gate_box yMin]
  $mux setPlacementStatus PLACED
  set mux_box [$mux getBBox]
  [lindex $roots 0] setLocation [$mux_box xMax] [$mux_box yMin]
  [lindex $roots 0] setPlacementStatus PLACED
}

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

# the pad legs' first buffers, on the front end's first net
set resized 0
foreach leg {core mem} {
  set test_mux [$block findInst "u_clock\\/u_${leg}_test_mux\\/u_cell"]
  foreach load [[[$test_mux findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
      [$load getInst] swapMaster [[ord::get_db] findMaster $pad_leg_first_buffer]
      incr resized
    }
  }
}
puts "cts: $resized tree buffers on the test mux outputs take $pad_leg_first_buffer"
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

# tree buffer sizes
# The builder leaves small buffers on heavy nets, mostly below the clock
# gates, where one stage took up to 0.28 ns on the core tree's latest path
# (sg13g2_buf_2 driving 0.079 pF). A buffer whose net carries more than its
# size's load limit takes the next size, once, outside the balancing chains.
set resized {}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || [is_delay_chain $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_buffer_load_limits $master]} {
    continue
  }
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  lassign [dict get $clock_buffer_load_limits $master] limit larger
  if {$load > $limit} {
    lappend resized $inst $larger
  }
}
foreach {inst larger} $resized {
  $inst swapMaster [[ord::get_db] findMaster $larger]
}
estimate_parasitics -placement
puts "cts: [expr {[llength $resized] / 2}] tree buffers take the next size for their load"

# DR-10: clock-enable branches
# Each enable register gets a branch of its own: a head buffer in the clock
# unit, repeaters along the way and a leaf buffer beside the register. The head
# taps the pad leg's chain where the register's arrival keeps it nearest the
# mean arrival of its clock's registers in every mode, dividers and lockup
# latches included. In func_lo that mean holds only the pad leg's few
# registers, so the enable must lead them; in func_hi it holds the whole
# domain.
# Each mode is timed in a session of its own on a copy of the database: in a
# shared session one mode's case analysis and reference pins outlast the next
# mode's constraints.
proc measure_modes {pins} {
  set snapshot $::env(STAGE_DIR)/enables.odb
  write_db $snapshot
  set ::env(ARRIVAL_DB) $snapshot
  set ::env(ARRIVAL_PINS) $pins
  set commands {}
  foreach {mode sdc} $::enable_modes {
    file delete $::env(STAGE_DIR)/arrivals_$mode.txt
    lappend commands "ARRIVAL_SDC=$sdc ARRIVAL_OUT=$::env(STAGE_DIR)/arrivals_$mode.txt $::env(CLOCK_SESSION) $::env(FLOW_DIR)/clock_arrivals.tcl > $::env(STAGE_DIR)/arrivals_$mode.log 2>&1 &"
  }
  exec bash -c "[join $commands \n]\nwait"
  set measured {}
  foreach {mode sdc} $::enable_modes {
    set path $::env(STAGE_DIR)/arrivals_$mode.txt
    if {![file exists $path]} {
      error "cts: no arrivals for $mode (see $::env(STAGE_DIR)/arrivals_$mode.log)"
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end"} {
      error "cts: the arrivals of $mode are incomplete (see $::env(STAGE_DIR)/arrivals_$mode.log)"
    }
    set registers {}
    set found {}
    foreach line [lrange $lines 0 end-1] {
      lassign $line kind clock name time
      if {$kind eq "register"} {
        dict set registers $clock $name $time
      } else {
        dict set found $name $time
      }
    }
    dict set measured $mode [list $registers $found]
  }
  file delete $snapshot
  return $measured
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set db [ord::get_db]
set pad_clocks {core clk_core mem clk_mem}
set enable_modes [list func_hi $::env(SDC_FUNC_HI) func_lo $::env(SDC_FUNC_LO) scan_shift $::env(SDC_CTS)]

# the pad leg's chain, from its first buffer to the leaf of its registers;
# the test mux output itself carries the front end and takes no branch
set chains {}
foreach leg {core mem} {
  set net [[[$block findInst "u_clock\\/u_${leg}_test_mux\\/u_cell"] findITerm X] getNet]
  set chain [list $net]
  while {1} {
    set next {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
        lappend next [[[$load getInst] findITerm X] getNet]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set net [lindex $next 0]
    lappend chain $net
  }
  set taps {}
  foreach net [lrange $chain 1 end] {
    if {[sink_count $net] < $cts_cluster_size} {
      lappend taps $net
    }
  }
  dict set chains $leg $taps
}

# branches, first on the last net of the chain
set branches {}
foreach {register leg clock_pin} $enables {
  lassign [center [$clock_pin getInst]] x y
  set tap [lindex [dict get $chains $leg] end]
  set driver [[$tap getFirstOutput] getInst]
  lassign [center $driver] tap_x tap_y
  set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set repeaters [expr {int($length / ($clock_enable_span * 1000))}]
  set masters [concat $clock_enable_head [lrepeat $repeaters $clock_enable_repeater] $clock_enable_leaf]
  set input $tap
  set count [llength $masters]
  set index 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_enable_${register}_$index]
    set output [odb::dbNet_create $block clknet_enable_${register}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
    $buffer setLocation [expr {int($tap_x + ($x - $tap_x) * $fraction)}] [expr {int($tap_y + ($y - $tap_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    if {$index == 0} {
      set head $buffer
    }
    set input $output
    incr index
  }
  $clock_pin connect $input
  lappend branches $register $leg $clock_pin $head
}
global_connect
detailed_placement

# arrivals of every mode with the branches on their first taps, and of the
# chains' nets in func_lo
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
}
set chain_pins {}
dict for {leg taps} $chains {
  foreach net $taps {
    lappend chain_pins [driver_pin $net] [dict get $pad_clocks $leg]
  }
}
set measured [measure_modes $chain_pins]
set tap_arrivals {}
dict for {leg taps} $chains {
  foreach net $taps {
    set pin [driver_pin $net]
    set time [dict get [lindex [dict get $measured func_lo] 1] $pin]
    if {$time eq "none"} {
      error "cts: no arrival at $pin in func_lo"
    }
    dict set tap_arrivals $leg $net $time
  }
}

# each mode's sum and count of its clocks' register arrivals, and the enables'
# own arrivals
proc enable_statistics {measured} {
  set statistics {}
  dict for {mode figures} $measured {
    set clocks [lindex $figures 0]
    foreach {register leg clock_pin head} $::branches {
      set clock [expr {$mode eq "scan_shift" ? "scan_clk" : [dict get $::pad_clocks $leg]}]
      if {![dict exists $clocks $clock]} {
        error "cts: no register of $clock in $mode"
      }
      set arrivals [dict get $clocks $clock]
      set pin [string map {\\ {}} [[$clock_pin getInst] getName]]/CLK
      if {![dict exists $arrivals $pin]} {
        error "cts: $pin has no arrival of $clock in $mode"
      }
      dict set statistics $mode $register [list $clock [dict get $arrivals $pin] \
        [tcl::mathop::+ {*}[dict values $arrivals]] [dict size $arrivals]]
    }
  }
  return $statistics
}

# offsets from the mean, with each enable's arrival moved by its shift
proc enable_offsets {statistics shifts} {
  set offsets {}
  dict for {mode registers} $statistics {
    dict for {register figures} $registers {
      lassign $figures clock own sum count
      dict for {other shift} $shifts {
        if {[lindex [dict get $registers $other] 0] eq $clock} {
          set sum [expr {$sum + $shift}]
        }
      }
      set routed [expr {[dict exists $::clock_enable_routed_shift $mode] ? [dict get $::clock_enable_routed_shift $mode] : 0.0}]
      dict set offsets $mode $register [expr {$own + [dict get $shifts $register] - $sum / $count + $routed}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {mode registers} $offsets {
    dict for {register offset} $registers {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# every choice of taps, the enables of one leg together
set statistics [enable_statistics $measured]
set choices [list {}]
foreach {register leg clock_pin head} $branches {
  set first [dict get $tap_arrivals $leg [lindex [dict get $chains $leg] end]]
  set extended {}
  foreach choice $choices {
    dict for {net arrival} [dict get $tap_arrivals $leg] {
      lappend extended [dict replace $choice $register [list $net [expr {$arrival - $first}]]]
    }
  }
  set choices $extended
}
set best {}
foreach choice $choices {
  set shifts {}
  dict for {register pick} $choice {
    dict set shifts $register [lindex $pick 1]
  }
  set worst [worst_offset [enable_offsets $statistics $shifts]]
  if {$best eq "" || $worst < [lindex $best 0]} {
    set best [list $worst $choice]
  }
}
foreach {register leg clock_pin head} $branches {
  set net [lindex [dict get [lindex $best 1] $register] 0]
  [$head findITerm A] connect $net
  lassign [center [[$net getFirstOutput] getInst]] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
}
global_connect
detailed_placement

# the chosen taps and the front ends, judged on placement parasitics
set measured [measure_modes {u_clock/u_core_rate_mux/u_cell/X clk_core_d2 u_clock/u_mem_rate_mux/u_cell/X clk_mem_d2}]
set shifts {}
foreach {register leg clock_pin head} $branches {
  dict set shifts $register 0.0
}
set statistics [enable_statistics $measured]
set offsets [enable_offsets $statistics $shifts]
dict for {mode registers} $offsets {
  dict for {register offset} $registers {
    puts "cts: dr10 $mode $register [format %+.3f $offset] ns from the mean of its clock's registers (placement with the routed shift, slow)"
  }
}
proc stepped_margin {statistics shifts} {
  set margin 0.0
  foreach step [list $::clock_enable_step -$::clock_enable_step] {
    set stepped [dict map {register shift} $shifts {set step}]
    set margin [expr {max($margin, [worst_offset [enable_offsets $statistics $stepped]])}]
  }
  return $margin
}
set worst [worst_offset $offsets]
set margin [stepped_margin $statistics $shifts]

# The taps lie a chain buffer apart. Where that leaves the limits missed, an
# enable whose offsets lean early in every mode takes one more buffer ahead of
# its head, which moves it later in all of them. The buffer drives the head
# alone, so it adds little more than its own delay.
if {$worst > $clock_enable_offset_limit || $margin > $clock_enable_step_limit} {
  set trimmed 0
  foreach {register leg clock_pin head} $branches {
    set lean [expr {([tcl::mathfunc::min {*}[dict values [dict map {mode registers} $offsets {dict get $registers $register}]]] \
                   + [tcl::mathfunc::max {*}[dict values [dict map {mode registers} $offsets {dict get $registers $register}]]]) / 2.0}]
    if {$lean > -$clock_enable_trim_lean} {
      continue
    }
    set tap [[$head findITerm A] getNet]
    set trim [odb::dbInst_create $block [$db findMaster $clock_enable_trim] clkbuf_enable_${register}_trim]
    set trimmed_net [odb::dbNet_create $block clknet_enable_${register}_trim]
    $trimmed_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$trim findITerm A] connect $tap
    [$trim findITerm X] connect $trimmed_net
    [$head findITerm A] connect $trimmed_net
    lassign [center $head] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    puts "cts: $register leans [format %+.3f $lean] ns, one $clock_enable_trim ahead of its head"
    incr trimmed
  }
  if {$trimmed > 0} {
    global_connect
    detailed_placement
    set measured [measure_modes {u_clock/u_core_rate_mux/u_cell/X clk_core_d2 u_clock/u_mem_rate_mux/u_cell/X clk_mem_d2}]
    set statistics [enable_statistics $measured]
    set offsets [enable_offsets $statistics $shifts]
    dict for {mode registers} $offsets {
      dict for {register offset} $registers {
        puts "cts: dr10 $mode $register [format %+.3f $offset] ns from the mean of its clock's registers (trimmed, placement with the routed shift, slow)"
      }
    }
    set worst [worst_offset $offsets]
    set margin [stepped_margin $statistics $shifts]
  }
}
puts "cts: clock-enable offsets within [format %.3f $worst] ns of their clocks' means (limit $clock_enable_offset_limit ns), [format %.3f $margin] ns with a builder step either way (limit $clock_enable_step_limit ns)"
if {$worst > $clock_enable_offset_limit || $margin > $clock_enable_step_limit} {
  error "cts: a clock-enable register lies [format %.3f $worst] ns from its clock's mean, [format %.3f $margin] ns with a builder step, past its limits"
}

# The front end is judged in func_lo, where the divided leg runs through it.
foreach leg {core mem} {
  set arrival [dict get [lindex [dict get $measured func_lo] 1] u_clock/u_${leg}_rate_mux/u_cell/X]
  if {$arrival eq "none"} {
    error "cts: no arrival of the divided clock at the $leg rate mux in func_lo"
  }
  puts "cts: $leg front end [format %.3f $arrival] ns at the rate mux in func_lo (placement, slow), target $clock_front_end ns"
  if {$arrival > $clock_front_end} {
    error "cts: the $leg front end is [format %.3f $arrival] ns at placement, past its target of $clock_front_end ns"
  }
}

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
