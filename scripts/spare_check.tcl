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

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]
        && ![string match *dll* [$master getName]]}
}

proc spare_owner {name} {
  if {[regexp "^$::spare_prefix\(\[gf\]\\d+\)_" $name -> owner]} {
    return $owner
  }
  return ""
}

# bad databases, each made to fail one measure
set bad [expr {[info exists ::env(SPARE_BAD)] ? $::env(SPARE_BAD) : ""}]

# the group taken out that is the only one within the pitch of the most
# design cells
if {$bad eq "group"} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match g* [spare_owner [$inst getName]]]} {
      dict lappend members [spare_owner [$inst getName]] [center $inst]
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
    if {[spare_owner [$inst getName]] eq $taken} {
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

# the first group's mux moved 200 um east, as a legalizer spreading the
# group would leave it
if {$bad eq "spread"} {
  set moved [$block findInst ${spare_prefix}g00_mux2_1_0]
  if {$moved eq "NULL"} {
    error "spare_check: no cell ${spare_prefix}g00_mux2_1_0 to move"
  }
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + round(200 * $dbu)}] $y
  puts "spare_check: bad database, [$moved getName] moved 200 um east"
}

# the first spare flop moved into the middle of an SRAM, over 100 um from
# every register
if {$bad eq "flop"} {
  set moved NULL
  set sram NULL
  foreach inst [$block getInsts] {
    if {$moved eq "NULL" && [string match f* [spare_owner [$inst getName]]] && [[$inst getMaster] isSequential]} {
      set moved $inst
    }
    if {$sram eq "NULL" && [[$inst getMaster] isBlock]} {
      set sram $inst
    }
  }
  if {$moved eq "NULL" || $sram eq "NULL"} {
    error "spare_check: no spare flop or no SRAM for the bad database"
  }
  set box [$sram getBBox]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  puts "spare_check: bad database, [$moved getName] moved into [$sram getName]"
}

if {$bad ni {"" group spread flop}} {
  error "spare_check: unknown bad database '$bad' (group, spread or flop)"
}

# spare cells by group or flop, and the design's own cells
set required [dict create {*}$spare_gates]
set owners {}
set kinds {}
set design_area 0.0
set spare_area 0.0
set design {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} continue
  if {[physical $master]} continue
  lassign [center $inst] x y
  if {![string match $spare_prefix* $name]} {
    set design_area [expr {$design_area + [area $master]}]
    lappend design [list $x $y $name]
    if {[is_register $inst]} {
      dict lappend registers [domain_of $inst] [list $x $y $name]
    }
    continue
  }
  set owner [spare_owner $name]
  if {$owner eq ""} {
    fail "$name has the spare prefix but no group or flop number"
    continue
  }
  set spare_area [expr {$spare_area + [area $master]}]
  dict lappend owners $owner $inst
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

# registers of a domain within a distance of a place, and the nearest
proc neighbours {domain x y reach} {
  set count 0
  set nearest inf
  foreach place [expr {[dict exists $::registers $domain] ? [dict get $::registers $domain] : {}}] {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance <= $reach} {
      incr count
    }
    set nearest [expr {min($nearest, $distance)}]
  }
  list $count $nearest
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set box_width [expr {$spare_group_width + 0.001}]
set box_height [expr {$spare_group_rows * $row_height + 0.001}]
set flops {}
set complete {}
set rows {}
set widest 0.0
set tallest 0.0
set flop_figures {}
dict for {owner members} $owners {
  set present {}
  set sum_x 0.0
  set sum_y 0.0
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin] / double($dbu))}]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
    set top [expr {max($top, [$box yMax] / double($dbu))}]
  }
  set gx [expr {$sum_x / [llength $members]}]
  set gy [expr {$sum_y / [llength $members]}]
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  foreach inst $members {
    set master [$inst getMaster]
    set kind [$master getName]
    lassign [center $inst] x y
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
      lappend rows [list [$inst getName] $kind $owner $x $y "" "" "" ""]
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
      if {![string match f* $owner]} {
        fail "[$inst getName] stands in group $owner, not apart among its registers"
      }
      lassign [neighbours $domain $x $y $cts_cluster_diameter] count nearest
      puts [format "spare_check: flop %s (%s) at (%.1f, %.1f), nearest register %.1f um, %d registers of its domain within %.0f um" \
        [$inst getName] $domain $x $y $nearest $count $cts_cluster_diameter]
      if {$count < $spare_flop_neighbours} {
        fail [format "%s at (%.1f, %.1f) has %d registers of %s within %.0f um, fewer than %d" \
          [$inst getName] $x $y $count $domain $cts_cluster_diameter $spare_flop_neighbours]
      }
      dict lappend flops $domain [list $x $y [$inst getName]]
      dict lappend flop_figures $domain [list $nearest $count]
      lappend rows [list [$inst getName] $kind $owner $x $y $domain \
        [[[$inst findITerm CLK] getNet] getName] [format %.1f $nearest] $count]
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
    lappend rows [list [$inst getName] $kind $owner $x $y "" "" "" ""]
  }
  if {[string match f* $owner]} continue

  # a group's cells stay inside the box of the specification
  set widest [expr {max($widest, $width)}]
  set tallest [expr {max($tallest, $height)}]
  if {$width > $box_width || $height > $box_height} {
    fail [format "group %s spreads over %.2f x %.2f um, past the box of %.2f x %.2f um" \
      $owner $width $height $spare_group_width [expr {$spare_group_rows * $row_height}]]
  }
  set missing {}
  dict for {kind count} $required {
    if {![dict exists $present $kind] || [dict get $present $kind] < $count} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    puts "spare_check: group $owner at ([format %.1f $gx], [format %.1f $gy]) lacks [join $missing {, }]"
  } else {
    lappend complete [list $gx $gy $owner]
  }
  puts [format "spare_check: group %s at (%.1f, %.1f), %d cells over %.2f x %.2f um" \
    $owner $gx $gy [llength $members] $width $height]
}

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
set group_count [llength [lsearch -all -glob [dict keys $owners] g*]]
puts [format "spare_check: %d groups, %d complete, %d spare flops, %d spare cells, %.1f um2" \
  $group_count [llength $complete] [expr {[dict size $owners] - $group_count}] [llength $rows] $spare_area]
puts [format "spare_check: largest group %.2f x %.2f um (box %.2f x %.2f um)" \
  $widest $tallest $spare_group_width [expr {$spare_group_rows * $row_height}]]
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
  set nearest [tcl::mathfunc::max {*}[lmap figure [dict get $flop_figures $domain] {lindex $figure 0}]]
  set fewest [tcl::mathfunc::min {*}[lmap figure [dict get $flop_figures $domain] {lindex $figure 1}]]
  puts [format "spare_check: %s register to a spare flop of its domain: at most %.1f um (%d registers, %d spare flops), %s" \
    $domain $worst [llength $places] [llength [dict get $flops $domain]] [lindex $where 2]]
  puts [format "spare_check: %s spare flops: nearest register at most %.1f um away, at least %d registers within %.0f um" \
    $domain $nearest $fewest $cts_cluster_diameter]
  if {$worst > $spare_pitch} {
    fail [format "%s register %s at (%.1f, %.1f) lies %.1f um from the nearest spare flop of its domain" \
      $domain [lindex $where 2] {*}[lrange $where 0 1] $worst]
  }
}

# the spare-cell table
if {[info exists ::env(SPARE_TABLE)]} {
  set out [open $::env(SPARE_TABLE) w]
  puts $out "# spare cells of the routed block, written by scripts/spare_check.tcl from [file tail $::env(SPARE_DB)]"
  puts $out "instance,kind,group,x_um,y_um,clock_domain,clock_net,nearest_register_um,registers_within_[format %.0f $cts_cluster_diameter]um"
  foreach row [lsort -index 0 $rows] {
    lassign $row name kind owner x y domain net nearest count
    puts $out [format "%s,%s,%s,%.2f,%.2f,%s,%s,%s,%s" $name $kind $owner $x $y $domain $net $nearest $count]
  }
  close $out
}

if {[llength $failures]} {
  puts "spare_check: FAIL ([llength $failures] failures)"
  exit 1
}
puts "spare_check: pass"
