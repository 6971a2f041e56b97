source $::env(SETTINGS)
source [file join [file dirname $::env(SETTINGS)] libraries.tcl]

read_db $::env(SPARE_DB)
read_sdc $::env(SPARE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_bound 458816.0
set share_floor 0.01
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "spare_check: FAIL $text"
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# a generated clock counts in its master's domain, as the layout stage counts it
proc domain_of {inst} {
  set pin [$inst findITerm CLK]
  set clocks {}
  foreach clock [get_property [sta::db_to_sta_pin $pin] clocks] {
    set clock [get_name $clock]
    lappend clocks [expr {[dict exists $::spare_master_clocks $clock] ? [dict get $::spare_master_clocks $clock] : $clock}]
  }
  join [lsort -unique $clocks] +
}

proc physical {master} {
  expr {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]}
}

# a bad database: the group taken out that is the only one within the pitch
# of the most design cells
if {[info exists ::env(SPARE_BAD)] && $::env(SPARE_BAD)} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> group]} {
      dict lappend members $group [center $inst]
    }
  }
  set centres {}
  dict for {group places} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  set alone {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master] || [string match $spare_prefix* [$inst getName]]} continue
    lassign [center $inst] x y
    set near {}
    dict for {group centre} $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $spare_pitch} {
        lappend near $group
      }
    }
    if {[llength $near] == 1} {
      dict incr alone [lindex $near 0]
    }
  }
  if {![dict size $alone]} {
    error "spare_check: no group is the only one within the pitch of a design cell"
  }
  set taken [lindex [lsort -integer -decreasing -stride 2 -index 1 $alone] 0]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match [format "%sg%s_*" $spare_prefix $taken] [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "spare_check: bad database, group $taken taken out ($removed cells)"
}

# spare cells by group, and the design's own cells
set required [dict create {*}$spare_gates]
set groups {}
set kinds {}
set design_area 0.0
set spare_area 0.0
set design {}
set registers {}
set table {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} continue
  if {[physical $master]} continue
  lassign [center $inst] x y
  if {![string match $spare_prefix* $name]} {
    set design_area [expr {$design_area + [area $master]}]
    lappend design [list $x $y $name]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]
        && ![string match *dll* [$master getName]]} {
      dict lappend registers [domain_of $inst] [list $x $y $name]
    }
    continue
  }
  if {![regexp "^${spare_prefix}g(\\d+)_" $name -> group]} {
    fail "$name has the spare prefix but no group"
    continue
  }
  set spare_area [expr {$spare_area + [area $master]}]
  dict lappend groups $group $inst
  dict update kinds [$master getName] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + [area $master]}]]
  }
}

# ties: every input of a spare gate and a flop's data and reset input on a
# tie cell of the kit, within the fanout limit; outputs free but the chain's
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set master [[$other getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        return [$other getInst]
      }
      return ""
    }
  }
  return ""
}

set flops {}
set complete {}
set rows {}
dict for {group members} $groups {
  set present {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set gx [expr {$sum_x / [llength $members]}]
  set gy [expr {$sum_y / [llength $members]}]
  set extent 0.0
  set domains {}
  foreach inst $members {
    set master [$inst getMaster]
    set kind [$master getName]
    lassign [center $inst] x y
    set extent [expr {max($extent, abs($x - $gx) + abs($y - $gy))}]
    if {[string match sg13g2_tie* $kind]} {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              incr loads
            }
          }
        }
      }
      if {$loads > $spare_tie_fanout} {
        fail "tie [$inst getName] drives $loads inputs, over $spare_tie_fanout"
      }
      lappend rows [list [$inst getName] $kind $group $x $y ""]
      continue
    }
    if {[$master isSequential]} {
      foreach pin {D RESET_B} {
        if {[tie_driver [$inst findITerm $pin]] eq ""} {
          fail "[$inst getName]/$pin is not on a tie cell"
        }
      }
      set domain [domain_of $inst]
      if {$domain eq ""} {
        fail "[$inst getName] has no clock in func_hi"
      }
      set scan [$inst findITerm SCD]
      if {[$scan getNet] eq "NULL" || [$scan getNet] eq [[$inst findITerm Q] getNet]} {
        fail "[$inst getName] is on no scan chain"
      }
      lappend domains $domain
      dict lappend flops $domain [list $x $y [$inst getName]]
      lappend rows [list [$inst getName] $kind $group $x $y $domain]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [tie_driver $iterm] eq ""} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives a net"
      }
    }
    dict incr present $kind
    lappend rows [list [$inst getName] $kind $group $x $y ""]
  }
  set missing {}
  dict for {kind count} $required {
    if {![dict exists $present $kind] || [dict get $present $kind] < $count} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    puts "spare_check: group $group at ([format %.1f $gx], [format %.1f $gy]) lacks [join $missing {, }]"
  } else {
    lappend complete [list $gx $gy $group]
  }
  puts [format "spare_check: group %s at (%.1f, %.1f), %d cells within %.1f um of its centre, flops %s" \
    $group $gx $gy [llength $members] $extent [expr {[llength $domains] ? [join [lsort $domains] {, }] : "none"}]]
}

# a group holds a spare flop of every domain with a register within half the
# pitch; beyond that the layout leaves it out where the domain's registers
# keep a flop within the pitch, as the last check below measures
set left_out 0
foreach entry $complete {
  lassign $entry gx gy group
  set own {}
  foreach inst [dict get $groups $group] {
    if {[[$inst getMaster] isSequential]} {
      lappend own [domain_of $inst]
    }
  }
  dict for {domain places} $registers {
    if {$domain in $own} continue
    set nearest inf
    set name {}
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $gx) + abs([lindex $place 1] - $gy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set name [lindex $place 2]
      }
    }
    if {$nearest <= $spare_pitch / 2} {
      fail "group $group has no spare flop of $domain, whose register $name lies within half the pitch"
    } elseif {$nearest <= $spare_pitch} {
      incr left_out
    }
  }
}

puts "spare_check: $left_out flops left out of groups whose nearest register of the domain lies beyond half the pitch"

# the largest distance from a design cell to the centre of a complete group,
# and from a register to a spare flop of its own domain
proc farthest {places targets} {
  set worst 0.0
  set where {}
  foreach place $places {
    lassign $place x y
    set best inf
    foreach target $targets {
      set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set where $place
    }
  }
  list $worst $where
}

set cell_area [expr {$design_area + $spare_area}]
set share [expr {$spare_area / $cell_area}]
puts [format "spare_check: %d groups, %d complete, %d spare cells, %.1f um2" \
  [dict size $groups] [llength $complete] [expr {[llength $rows]}] $spare_area]
dict for {kind entry} $kinds {
  puts [format "spare_check: kind %-22s %4d cells %8.1f um2" $kind {*}$entry]
}
puts [format "spare_check: cell area %.1f um2 (design %.1f, spare %.1f), spare share %.2f%%" \
  $cell_area $design_area $spare_area [expr {100 * $share}]]
if {$cell_area >= $area_bound} {
  fail [format "cell area %.1f um2 is not below %.0f" $cell_area $area_bound]
}
if {$share < $share_floor} {
  fail [format "spare cells are %.2f%% of the standard-cell area, below %.0f%%" [expr {100 * $share}] [expr {100 * $share_floor}]]
}
if {![llength $complete]} {
  fail "no complete group"
} else {
  lassign [farthest $design $complete] worst where
  puts [format "spare_check: design cell to a complete group: at most %.1f um (pitch %.0f), %s at (%.1f, %.1f)" \
    $worst $spare_pitch [lindex $where 2] {*}[lrange $where 0 1]]
  if {$worst > $spare_pitch} {
    fail [format "design cell %s at (%.1f, %.1f) lies %.1f um from the nearest complete group" \
      [lindex $where 2] {*}[lrange $where 0 1] $worst]
  }
}
dict for {domain places} $registers {
  if {![dict exists $flops $domain]} {
    fail "domain $domain has [llength $places] registers and no spare flop"
    continue
  }
  lassign [farthest $places [dict get $flops $domain]] worst where
  puts [format "spare_check: %s register to a spare flop of its domain: at most %.1f um (%d registers, %d spare flops), %s" \
    $domain $worst [llength $places] [llength [dict get $flops $domain]] [lindex $where 2]]
  if {$worst > $spare_pitch} {
    fail [format "%s register %s at (%.1f, %.1f) lies %.1f um from the nearest spare flop of its domain" \
      $domain [lindex $where 2] {*}[lrange $where 0 1] $worst]
  }
}

# the spare-cell table
if {[info exists ::env(SPARE_TABLE)]} {
  set out [open $::env(SPARE_TABLE) w]
  puts $out "# spare cells of the routed block, written by scripts/spare_check.tcl from [file tail $::env(SPARE_DB)]"
  puts $out "instance,kind,group,x_um,y_um,clock_domain"
  foreach row [lsort -index 0 $rows] {
    lassign $row name kind group x y domain
    puts $out [format "%s,%s,%s,%.2f,%.2f,%s" $name $kind $group $x $y $domain]
  }
  close $out
}

if {[llength $failures]} {
  puts "spare_check: FAIL ([llength $failures] failures)"
  exit 1
}
puts "spare_check: pass"
