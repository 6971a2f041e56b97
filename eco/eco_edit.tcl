source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source [file dirname [info script]]/eco_place.tcl
set_thread_count $route_threads

eco_session $::env(ECO_START) $::env(SDC_MODE)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

set touched [dict create]
set new_insts {}
set new_registers {}
set new_names [dict create]
set clock_siblings [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the database"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL" || [$::block findInst $name] ne "NULL"} {
    error "eco: no master $master, or $name is already in the database"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net_name} $pins {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
  dict set ::new_names $name 1
}

# A new register takes the scan twin of its cell, for the chain that it joins.
proc eco_register {name master pins} {
  if {![dict exists $::scan_flop_map $master]} {
    error "eco: $master of $name has no scan twin"
  }
  eco_cell $name [dict get $::scan_flop_map $master] $pins
  lappend ::new_registers [$::block findInst $name]
}

proc eco_clock {name siblings} {
  dict set ::clock_siblings $name $siblings
}

proc eco_move {inst_name pin old_name new_name} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$::block findNet $new_name]
  touch $old
  touch [$::block findNet $new_name]
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  puts "eco: removed [[$inst getMaster] getName] $inst_name"
  odb::dbInst_destroy $inst
}

# the router tracks what changes from here on
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $new_insts] cells added, [llength $eco_removed] removed"

# nets that only the removed cells used
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    puts "eco: net $name removed"
    odb::dbNet_destroy $net
  }
}

# A net that the new cones load beyond the fanout limit gives its new loads
# a buffer of their own. New registers' outputs are new nets, whose loads
# are all new.
set fanout_limit 8
set buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      }
    }
  }
  # a new register's output keeps one load for the scan chain that it joins
  set limit $fanout_limit
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $new_registers [$iterm getInst]] >= 0} {
      set limit [expr {$fanout_limit - 1}]
    }
  }
  set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$fanout <= $limit} {
    continue
  }
  if {$fanout - [llength $new_loads] + 1 > $limit} {
    error "eco: $name has $fanout loads, too many besides the new ones"
  }
  set buffer_net [eco_net eco11_fanout_n$buffers]
  eco_cell eco11_fanout_c$buffers $port_buffer [list A $name X eco11_fanout_n$buffers]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  puts "eco: $name has $fanout loads, [llength $new_loads] of them now behind eco11_fanout_c$buffers"
  incr buffers
}

# each new cell starts at the mean of the placed cells on its nets
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}

# room for the new cells
set taken [eco_legalize $new_insts ECO11_FILL_]

# each new register takes the nearest leaf of its clock that has room
set fanout_limit 8
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $clock_siblings $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set leaves {}
  foreach sibling [dict get $clock_siblings $name] {
    lappend leaves [[[$block findInst $sibling] findITerm CLK] getNet]
  }
  lassign [eco_nearest_net $leaves $x $y $fanout_limit] best best_distance
  if {$best eq ""} {
    error "eco: no leaf of the clock of $name has room"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts "eco: $name clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# the leaves of the scan enable tree, which carry scan_en itself
set scan_enable_nets scan_en_*

# The new registers join the end of the chain that ends in their own clock
# tree, in the order of a walk from its last register, so that no lockup
# latch is needed; each takes the nearest scan enable net with room.
set chain_file [open $::env(ECO_CHAINS)]
set chain_text [read $chain_file]
close $chain_file
set chain ""
foreach line [split $chain_text \n] {
  if {[regexp {^chain (\d+):} $line -> index]} {
    set current $index
    set previous ""
  } elseif {[regexp {^  (scan_out\[\d+\])$} $line -> port]} {
    if {[lindex $previous 1] eq $::env(ECO_CHAIN_CLOCK)} {
      set chain $current
      set tail_name [lindex $previous 0]
      set tail_port $port
    }
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> name clock]} {
    set previous [list $name $clock]
  }
}
if {$chain eq ""} {
  error "eco: no chain ends in $::env(ECO_CHAIN_CLOCK)"
}
set tail [$block findInst $tail_name]
set port_net [[$block findBTerm $tail_port] getNet]
set out_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_buffer [$iterm getInst]
  }
}
set out_pin [$out_buffer findITerm A]
set chain_net [$out_pin getNet]
touch $chain_net

set order {}
set left $new_registers
lassign [$tail getLocation] x y
while {[llength $left]} {
  set best ""
  set best_distance 1e12
  foreach inst $left {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [$best getLocation] x y
}

set enable_nets {}
foreach net [$block getNets] {
  if {[string match $scan_enable_nets [$net getName]]} {
    lappend enable_nets $net
  }
}
set chain_report [open $::env(STAGE_DIR)/chain.txt w]
puts $chain_report "chain $chain after $tail_name"
foreach inst $order {
  [$inst findITerm SCD] connect $chain_net
  touch $chain_net
  set chain_net [[$inst findITerm Q] getNet]
  lassign [$inst getLocation] x y
  set best [lindex [eco_nearest_net $enable_nets $x $y $fanout_limit] 0]
  [$inst findITerm SCE] connect $best
  touch $best
  puts $chain_report "[string map {\\ {}} [$inst getName]] $::env(ECO_CHAIN_CLOCK)"
  puts "eco: [$inst getName] joins chain $chain, scan enable from [$best getName]"
}
close $chain_report
$out_pin disconnect
$out_pin connect $chain_net
touch $chain_net

# a changed net is routed again from scratch
set unrouted [eco_unroute [dict keys $touched]]
puts "eco: [dict size $touched] nets to route, $unrouted of them routed before"
set report [open $::env(STAGE_DIR)/nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
estimate_parasitics -global_routing
puts "eco: [llength $new_insts] cells in, at global route"
report_worst_slack -max
report_worst_slack -min
write_db $::env(STAGE_DIR)/edit.odb
