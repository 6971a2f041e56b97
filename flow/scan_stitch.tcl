source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC_HI)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set band [expr {round($scan_band_height * $dbu)}]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# a net that nothing reads goes, with the cells that drive only it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  $bterm getNet
}

# each scan port meets a buffer beside its pin, as every other port does
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  place_at $buffer [list $x $y]
  return $buffer
}

# scan flops by clock domain, the domain being the clocks that reach the
# flop in func_hi
set twins [dict values $scan_flop_map]
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set clocks {}
  foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
    lappend clocks [get_name $clock]
  }
  set domain [join [lsort $clocks] +]
  if {$domain eq ""} {
    set domain unclocked
  }
  # The clock unit's front-end registers are clocked ahead of the trees, so
  # they are a domain of their own, behind a lockup latch from the leaves.
  foreach pattern $front_end_registers {
    if {[string match u_clock/$pattern [plain_name $inst]]} {
      append domain /front_end
      break
    }
  }
  lassign [center $inst] x y
  set row [expr {($y - $core_bottom) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $domain [list $inst $row $key]
}

# one path through the die: domain after domain, each in bands of rows that
# are swept in turn, so chains cross domains only where the path does
set order {}
set upward 1
foreach domain [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set flops [lsort -integer -index 1 $flops]
  if {!$upward} {
    set flops [lreverse $flops]
  }
  set upward [expr {!$upward}]
  foreach flop $flops {
    lappend order [list [lindex $flop 0] $domain]
  }
  puts "scan_stitch: domain $domain, [llength $flops] flops"
}

set total [llength $order]
if {$total < $scan_chains} {
  error "scan_stitch: $total scan flops for $scan_chains chains"
}
set chains {}
set start 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set end [expr {($i + 1) * $total / $scan_chains}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# A chain may not end on the first stage of a synchronizer, nor on the source
# of a crossing, whose only loads must be its synchronizer: such a flop changes
# places with the nearest one before it that is neither.
proc chain_end_excluded {name} {
  foreach pattern [concat [list $::synchronizer_first_stage] $::crossing_sources] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set ended {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set spot $last
  while {$spot >= 0 && [chain_end_excluded [plain_name [lindex $chain $spot 0]]]} {
    incr spot -1
  }
  if {$spot < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  if {$spot != $last} {
    set moved [lindex $chain $spot]
    set chain [lreplace $chain $spot $spot]
    lappend chain $moved
  }
  lappend ended $chain
}
set chains $ended

# stitch
set latch_master [$db findMaster $scan_lockup_latch]
set tie_master [$db findMaster [lindex $scan_tie_high 0]]
set lockups 0
set report [open $::env(STAGE_DIR)/chains.txt w]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set input_buffer [port_buffer [$block findBTerm "scan_in\[$i\]"] scan_in_buffer_$i]
  [$input_buffer findITerm A] connect [port_net "scan_in\[$i\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$i]
  [$input_buffer findITerm X] connect $previous
  set previous_domain ""
  set previous_flop ""
  puts $report "chain $i: [llength $chain] flops"
  puts $report "  scan_in\[$i\]"
  foreach element $chain {
    lassign $element flop domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name "scan_lockup_${i}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set out [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm [lindex $scan_tie_high 1]] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $out
      place_at $latch [center $previous_flop]
      place_at $tie [center $previous_flop]
      puts $report "  $name (lockup from $previous_domain to $domain)"
      set previous $out
      incr lockups
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    puts $report "  [plain_name $flop] $domain"
    set previous [[$flop findITerm Q] getNet]
    set previous_domain $domain
    set previous_flop $flop
  }

  # the scan output port leaves its constant for the last flop
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  set output_buffer [port_buffer $bterm scan_out_buffer_$i]
  [$output_buffer findITerm A] connect $previous
  set buffered [odb::dbNet_create $block scan_out_buffered_$i]
  [$output_buffer findITerm X] connect $buffered
  $bterm connect $buffered
  # timing repair would take the port buffers out again as gaining nothing
  $input_buffer setDoNotTouch 1
  $output_buffer setDoNotTouch 1
  puts $report "  scan_out\[$i\]"
  lappend lengths [llength $chain]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report "lengths: $lengths"
puts $report "lockup latches: $lockups"
close $report
puts "scan_stitch: chains of $lengths flops, $lockups lockup latches"
if {$longest - $shortest > 0.1 * $longest} {
  error "scan_stitch: chains differ by [expr {$longest - $shortest}] flops, over 10% of $longest"
}

# scan_en as a tree of buffers, clustered by place, no net over the fanout limit
set buffer_master [$db findMaster $scan_enable_buffer]
set root [$block findNet scan_en]
$root setDoNotTouch 0
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list $iterm [expr {$wide ? $x : $y}]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower {}
  set upper {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend lower [lindex $item 0]
  }
  foreach item [lrange $keyed $half end] {
    lappend upper [lindex $item 0]
  }
  concat [split_loads $lower $limit] [split_loads $upper $limit]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach group [split_loads $loads $scan_enable_fanout] {
    set name "scan_en_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    place_at $buffer [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend drivers [$buffer findITerm A]
    incr index
    incr buffers
  }
  foreach iterm $drivers {
    $iterm connect $root
  }
  set loads $drivers
  incr level
}
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"

# supplies of the cells added here
global_connect

write_db $::env(STAGE_DIR)/stitched.odb
write_verilog $::env(STAGE_DIR)/stitched.v
write_def $::env(STAGE_DIR)/stitched.def
