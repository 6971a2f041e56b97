source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC_HI)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use

# The registers beside each SRAM's pins, as the specification puts them, are
# held in the channel that the pins of their SRAM pair face.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flops [dict values $scan_flop_map]

proc neighbour_registers {iterm depth} {
  global scan_flops
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other isInputSignal] == [$iterm isInputSignal]} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] getName] in $scan_flops} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] != [$other isInputSignal] && [[$next getMTerm] getSigType] eq "SIGNAL"} {
          lappend found {*}[neighbour_registers $next [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set owner {}
foreach unit {u_wbuf u_rbuf} {
  set srams {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $sram_master && [string match $unit/* $name]} {
      lappend srams [list $name $inst]
    }
  }
  set srams [lsort -dictionary -index 0 $srams]
  foreach pair {0 1} {
    set lower [lindex $srams [expr {2 * $pair}] 1]
    set upper [lindex $srams [expr {2 * $pair + 1}] 1]
    set bottom [expr {[[$lower getBBox] yMax] + round($sram_halo_y * $dbu)}]
    set top [expr {[[$upper getBBox] yMin] - round($sram_halo_y * $dbu)}]
    set region [odb::dbRegion_create $block ${unit}_channel$pair]
    odb::dbBox_create $region [[$lower getBBox] xMin] $bottom [[$lower getBBox] xMax] $top
    set group [odb::dbGroup_create $region ${unit}_channel$pair]
    foreach sram [list $lower $upper] {
      foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach register [neighbour_registers $iterm 3] {
          dict lappend owner $register $group
        }
      }
    }
  }
}
set held 0
set shared 0
dict for {register groups} $owner {
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1} {
    [lindex $groups 0] addInst $register
    incr held
  } else {
    incr shared
  }
}
puts "place_global: $held SRAM registers held in their channels, $shared serve two channels and stay free"

# Ingress and egress keep to their strips on the west and east edges, beside
# their pins and the SRAM columns that they fill and drain.
set core [$block getCoreArea]
set column_left {}
set column_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend column_left [[$inst getBBox] xMin]
    lappend column_right [[$inst getBBox] xMax]
  }
}
set halo [expr {round($sram_halo_x * $dbu)}]
set strips [dict create \
  u_ingress [list [$core xMin] [expr {[tcl::mathfunc::min {*}$column_left] - $halo}]] \
  u_egress [list [expr {[tcl::mathfunc::max {*}$column_right] + $halo}] [$core xMax]]]
dict for {unit span} $strips {
  set region [odb::dbRegion_create $block ${unit}_strip]
  odb::dbBox_create $region [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]
  set group [odb::dbGroup_create $region ${unit}_strip]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "place_global: $members cells of $unit held in their strip"
}

# The clock unit stands under its pins in the middle of the north edge, so
# that its test muxes, dividers, gates and rate muxes join by short wires.
# The interface clock enables go beside their own pins below.
set sum_x 0
foreach port $clock_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set center_x [expr {$sum_x / [llength $clock_ports]}]
set half_width [expr {round($clock_unit_width * $dbu / 2)}]
set region [odb::dbRegion_create $block clock_unit]
odb::dbBox_create $region [expr {$center_x - $half_width}] [expr {[$core yMax] - round($clock_unit_height * $dbu)}] \
  [expr {$center_x + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region clock_unit]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_clock/* $name] && ![string match u_clock/*_clk_en* $name]} {
    $group addInst $inst
    incr members
  }
}
puts "place_global: $members cells of u_clock held under the clock pins"

# A buffer at every port that switches; the constant ones and the scan ports,
# whose chains come later, are left out here.
buffer_ports -buffer_cell $port_buffer

# Setup repair rebuilds cones of logic through a port buffer and can leave a
# port on a gate (out_tready once went to a nand3 and an inverter), so the
# port buffers are kept as the scan ports' are.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "place_global: $held port buffers kept from repair"

# scan_en gets its tree by place when the chains are stitched, not from the
# placer's repair
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $place_density -random_seed 1

# The interface clock enables are registered beside their pins, on a branch
# that the tree builder balances with the leaves of their domain.
set core [$block getCoreArea]
set inset [expr {round(20.0 * $dbu)}]
foreach port {in_clk_en out_clk_en phy_clk_en} {
  set register NULL
  foreach inst [$block getInsts] {
    if {[string match u_clock/${port}* [string map {\\ {}} [$inst getName]]]} {
      set register $inst
    }
  }
  if {$register eq "NULL"} {
    error "place_global: no register drives $port"
  }
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $register setLocation $x $y
  puts "place_global: [string map {\\ {}} [$register getName]] beside $port at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# cells that the placer left over a halo or a macro, before legalization
set in_halo 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($sram_halo_x * $dbu)}]
  set right [expr {[$box xMax] + round($sram_halo_x * $dbu)}]
  set bottom [expr {[$box yMin] - round($sram_halo_y * $dbu)}]
  set top [expr {[$box yMax] + round($sram_halo_y * $dbu)}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set location [$cell getLocation]
    set x [lindex $location 0]
    set y [lindex $location 1]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr in_halo
    }
  }
}
puts "place_global: $in_halo cells over SRAMs or their halos before legalization"

# supplies of the cells added here
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_DIR)/global.odb
write_def $::env(STAGE_DIR)/global.def
