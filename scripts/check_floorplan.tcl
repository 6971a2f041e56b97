source $::env(SETTINGS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef

set stage $::env(CHECK_STAGE)
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_floorplan: pass $text"
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# the outline of the RTL freeze
set site_width 0.48
set row_height 3.78
set core_text "core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
if {abs([microns [$core dx]] - $core_width) > 0.001 || abs([microns [$core dy]] - $core_height) > 0.001
    || abs([microns [$die dx]] - $core_width - 2 * $core_margin_x) > 0.001
    || abs([microns [$die dy]] - $core_height - 2 * $core_margin_y) > 0.001} {
  fail "$core_text, not the outline of the RTL freeze"
} else {
  pass $core_text
}

# utilization at the floorplan, flops at their scan twins' size
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
      set master [$db findMaster [dict get $scan_flop_map $name]]
    }
    set used [expr {$used + [master_area $master]}]
  }
  set measured [expr {$used / $core_area}]
  puts "check_floorplan: utilization [format %.2f [expr {100 * $measured}]] % of the core ([expr {100 * $utilization_at_freeze}] % at the RTL freeze)"
}

# SRAMs in their columns, paired across their channels, pins towards the channel
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set column_left [dict create \
  u_wbuf [expr {[microns [$core xMin]] + $ingress_strip}] \
  u_rbuf [expr {[microns [$core xMax]] - $egress_strip - $sram_width}]]
set pins_low 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [$mterm getBBox]
    if {[$box yMax] < [$sram getHeight] / 2} {
      incr pins_low
    } else {
      incr pins_low -1
    }
  }
}
if {$pins_low > 0} {
  set facing_up MX
  set facing_down R0
} else {
  set facing_up R0
  set facing_down MX
}
foreach unit {u_wbuf u_rbuf} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $unit/* [plain_name $inst]]} {
      lappend insts [list [plain_name $inst] $inst]
    }
  }
  set insts [lsort -dictionary -index 0 $insts]
  if {[llength $insts] != 4} {
    fail "$unit holds [llength $insts] SRAMs, the plan has 4"
    continue
  }
  set tops {}
  set bottoms {}
  foreach item $insts orient [list $facing_up $facing_down $facing_up $facing_down] {
    lassign $item name inst
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    if {abs($left - [dict get $column_left $unit]) > $site_width} {
      fail "$name at x [format %.2f $left], its column starts at [format %.2f [dict get $column_left $unit]]"
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name is $[$inst getOrient], planned $orient"
    }
    lappend bottoms [microns [$box yMin]]
    lappend tops [microns [$box yMax]]
  }
  foreach lower {0 2} {
    set channel [expr {[lindex $bottoms [expr {$lower + 1}]] - [lindex $tops $lower]}]
    if {abs($channel - $sram_channel) > 3.78} {
      fail "$unit channel above SRAM $lower is [format %.2f $channel] um, planned $sram_channel"
    }
  }
  set ascending [lsort -real $bottoms]
  if {$ascending ne $bottoms} {
    fail "$unit SRAMs are not stacked in index order"
  }
}
pass "SRAM columns checked"

# The registers at each SRAM's pins sit in the channel that the pins face,
# or in its mouth, no further out than the keep-out.
proc neighbour_registers {iterm depth} {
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
    if {[[$inst getMaster] getName] in [dict values $::scan_flop_map]} {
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

if {$stage eq "placed"} {
  set channel_of {}
  foreach unit {u_wbuf u_rbuf} {
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master && [string match $unit/* [plain_name $inst]]} {
        lappend srams [list [plain_name $inst] $inst]
      }
    }
    set srams [lsort -dictionary -index 0 $srams]
    foreach pair {0 1} {
      set lower [[lindex $srams [expr {2 * $pair}] 1] getBBox]
      set upper [[lindex $srams [expr {2 * $pair + 1}] 1] getBBox]
      set mouth [expr {round($sram_halo_x * $dbu)}]
      set channel [list [expr {[$lower xMin] - $mouth}] [$lower yMax] [expr {[$lower xMax] + $mouth}] [$upper yMin]]
      foreach item [lrange $srams [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        foreach iterm [[lindex $item 1] getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            foreach register [neighbour_registers $iterm 3] {
              dict lappend channel_of $register $channel
            }
          }
        }
      }
    }
  }
  set outside 0
  dict for {register channels} $channel_of {
    set channels [lsort -unique $channels]
    if {[llength $channels] != 1} {
      continue
    }
    lassign [lindex $channels 0] left bottom right top
    set box [$register getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
      if {$outside < 10} {
        fail "SRAM register [plain_name $register] lies outside its channel"
      }
      incr outside
    }
  }
  if {$outside == 0} {
    pass "[dict size $channel_of] SRAM registers in their channels"
  } elseif {$outside > 10} {
    fail "[expr {$outside - 10}] more SRAM registers outside their channels"
  }
}

# keep-outs around the SRAMs free of standard cells
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($sram_halo_x * $dbu)}]
  set right [expr {[$box xMax] + round($sram_halo_x * $dbu)}]
  set bottom [expr {[$box yMin] - round($sram_halo_y * $dbu)}]
  set top [expr {[$box yMax] + round($sram_halo_y * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      if {$intruders < 10} {
        fail "[plain_name $cell] lies in the keep-out of [plain_name $inst]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "SRAM keep-outs hold no cell ([llength $cells] placed cells)"
} elseif {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells in keep-outs"
}

# pins on their planned edges and stretches
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set checked 0
foreach {group side from to patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr checked
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      left {
        set on_edge [expr {[$box xMin] == $die_left}]
        set place [expr {double($y - $die_bottom) / ($die_top - $die_bottom)}]
      }
      right {
        set on_edge [expr {[$box xMax] == $die_right}]
        set place [expr {double($y - $die_bottom) / ($die_top - $die_bottom)}]
      }
      bottom {
        set on_edge [expr {[$box yMin] == $die_bottom}]
        set place [expr {double($x - $die_left) / ($die_right - $die_left)}]
      }
      top {
        set on_edge [expr {[$box yMax] == $die_top}]
        set place [expr {double($x - $die_left) / ($die_right - $die_left)}]
      }
    }
    if {!$on_edge || $place < $from || $place > $to} {
      fail "pin $name of $group at ([microns $x], [microns $y]) is not on the $side edge between $from and $to"
    }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
if {$checked != $signal_pins} {
  fail "$checked of $signal_pins signal pins belong to a planned group"
}
pass "$checked pins checked against their groups"

# signal layers no higher than TopMetal1
set highest [[$tech findLayer TopMetal1] getRoutingLevel]
foreach layer [list $signal_layer_bottom $signal_layer_top] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fail "routing layer $layer is unknown"
  } elseif {[$found getRoutingLevel] > $highest || [$found getRoutingLevel] < 1} {
    fail "routing layer $layer lies outside Metal1 to TopMetal1"
  }
}
pass "signal routing $signal_layer_bottom to $signal_layer_top"

# The next element of a chain: the cell whose scan input, or lockup latch
# whose data input, the net reaches through buffers, inverters and the hold
# cells of a routed database, or else the scan output port.
proc chain_step {net port_net} {
  set nets [list $net]
  set ended 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $port_net} {
      set ended 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $::scan_lockup_latch)} {
        return [list $inst 0]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  list "" $ended
}

# scan chains traced from scan_in to scan_out
if {$stage eq "placed"} {
  set lengths {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    set input [$block findBTerm "scan_in\[$i\]"]
    set output [$block findBTerm "scan_out\[$i\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      fail "chain $i has no scan ports"
      continue
    }
    set net [$input getNet]
    set flops 0
    set seen {}
    set last ""
    while {1} {
      lassign [chain_step $net [$output getNet]] next ended
      if {$next eq "" && $ended} {
        if {$last ne "" && [string match $synchronizer_first_stage [plain_name $last]]} {
          fail "chain $i ends on the synchronizer stage [plain_name $last]"
        }
        break
      }
      if {$next eq "" || [dict exists $seen $next]} {
        fail "chain $i breaks after $flops flops"
        set flops -1
        break
      }
      dict set seen $next 1
      set last $next
      if {[[$next getMaster] getName] ne $scan_lockup_latch} {
        incr flops
      }
      set net [[$next findITerm Q] getNet]
    }
    if {$flops >= 0} {
      lappend lengths $flops
    }
  }
  if {[llength $lengths] == $scan_chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 0.1 * $longest} {
      fail "chains of $lengths flops differ by more than 10%"
    } else {
      pass "$scan_chains chains of $lengths flops"
    }
    set listed {}
    set file [open $::env(CHAINS)]
    foreach line [split [read $file] \n] {
      if {[regexp {^chain (\d+): (\d+) flops} $line -> index count]} {
        lappend listed $count
      }
    }
    close $file
    if {$listed ne $lengths} {
      fail "chain list gives $listed flops, the layout $lengths"
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks pass on $::env(CHECK_DEF)"
