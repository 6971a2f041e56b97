source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC_HI)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the cells as globally placed and the pins, each register with the clocks
# that reach it in func_hi, as the stitcher sorts them, and the clock net of
# a register that a spare flop may join
set table [open $::env(STAGE_DIR)/cells.txt w]
set core [$block getCoreArea]
puts $table "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    puts $table "macro $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    continue
  }
  if {[string match $spare_prefix* $name]} {
    error "spare_cells: $name is already in the design"
  }
  set domain -
  set host -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
      set clock [get_name $clock]
      lappend clocks [expr {[dict exists $spare_master_clocks $clock] ? [dict get $spare_master_clocks $clock] : $clock}]
    }
    set domain [join [lsort -unique $clocks] +]
    if {$domain eq ""} {
      error "spare_cells: register $name has no clock"
    }

    # a spare flop may join any register's clock net but those of the clock
    # unit's own registers and of the pad legs
    set host [[$clock_pin getNet] getName]
    if {[string match u_clock/* $name]} {
      set host -
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string map {\\ {}} [[$iterm getInst] getName]] in $spare_clock_excluded} {
        set host -
      }
    }
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $table "cell $name [$master getName] $x $y $domain $host"
}
# every port gets a buffer beside its pin, after this stage for the scan ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]]
    set y [microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
    puts $table "cell [$bterm getName] port $x $y - -"
  }
}
# the clock unit's region, where a group would push the front-end cells apart
foreach region [$block getRegions] {
  if {[$region getName] eq "clock_unit"} {
    foreach box [$region getBoundaries] {
      puts $table "keepout clock_unit [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
close $table

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set radius [expr {$spare_pitch - $spare_pick_margin}]
puts [exec $python scripts/spare_sites.py $::env(STAGE_DIR)/cells.txt $::env(STAGE_DIR)/sites.txt \
  --radius $radius --keepout-margin $spare_keepout_margin \
  --macro-halo [expr {max($sram_halo_x, $sram_halo_y) + 10.0}] \
  --cluster-reach [expr {$cts_cluster_diameter - $spare_pick_margin}] --cluster-size $cts_cluster_size \
  --neighbours $spare_flop_neighbours]

set tie_low [$db findMaster [lindex $spare_tie_low 0]]
set tie_high [$db findMaster [lindex $spare_tie_high 0]]
set flop_master [$db findMaster $spare_flop]
set scan_enable [$block findNet scan_en]

# ties of one kind for an owner (a group or a flop), a new one every
# spare_tie_fanout inputs
proc tie_input {iterm owner kind} {
  upvar #0 ties ties
  set key $owner,$kind
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $::spare_tie_fanout} {
    set block [ord::get_db_block]
    set index [expr {[dict exists $ties $key] ? [lindex [dict get $ties $key] 2] + 1 : 0}]
    set spec [expr {$kind eq "low" ? $::spare_tie_low : $::spare_tie_high}]
    set name "$::spare_prefix${owner}_tie${kind}_$index"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $spec 0]] $name]
    set net [odb::dbNet_create $block "$::spare_prefix${owner}_${kind}_$index"]
    [$tie findITerm [lindex $spec 1]] connect $net
    dict lappend ::owner_ties $owner $tie
    dict set ties $key [list $net 0 $index $tie]
  }
  lassign [dict get $ties $key] net used index tie
  $iterm connect $net
  dict set ties $key [list $net [expr {$used + 1}] $index $tie]
}

# row segments by their bottom edge, for the groups' boxes
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc box_orients {left bottom right} {
  set orients {}
  for {set row 0} {$row < $::spare_group_rows} {incr row} {
    set y [expr {$bottom + $row * $::row_height}]
    if {![dict exists $::row_segments $y]} {
      return {}
    }
    set found {}
    foreach segment [dict get $::row_segments $y] {
      lassign $segment from to orient
      if {$from <= $left && $right <= $to} {
        set found $orient
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  set top [expr {$bottom + $::spare_group_rows * $::row_height}]
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      return {}
    }
  }
  return $orients
}

# A group's cells go into the rows of its box, the widest first into the
# emptiest row, and are marked FIRM. Legalization then moves design cells out
# of the box rather than spreading the group through a full region. The box
# takes the nearest place to the site, on the site grid, that lies on rows
# and clear of fixed cells.
proc place_group {cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {round($::spare_group_width * $dbu / $::site_width) * $::site_width}]
  set rows [lrepeat $::spare_group_rows {}]
  set used [lrepeat $::spare_group_rows 0]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set row [lsearch -exact $used [tcl::mathfunc::min {*}$used]]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset used $row [expr {[lindex $used $row] + [[$inst getMaster] getWidth]}]
  }
  if {[tcl::mathfunc::max {*}$used] > $width} {
    error "spare_cells: a group needs [microns [tcl::mathfunc::max {*}$used]] um of row, over the box of $::spare_group_width um"
  }
  set left [expr {[$core xMin] + (round($x * $dbu) - $width / 2 - [$core xMin]) / $::site_width * $::site_width}]
  set height [expr {$::spare_group_rows * $::row_height}]
  set bottom [expr {[$core yMin] + (round($y * $dbu) - $height / 2 - [$core yMin] + $::row_height / 2) / $::row_height * $::row_height}]
  set places {}
  for {set dy -6} {$dy <= 6} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx 2} {
      lappend places [list [expr {abs($dx) * $::site_width + abs($dy) * $::row_height}] $dx $dy]
    }
  }
  foreach place [lsort -integer -index 0 $places] {
    lassign $place distance dx dy
    set box_left [expr {$left + $dx * $::site_width}]
    set box_bottom [expr {$bottom + $dy * $::row_height}]
    set orients [box_orients $box_left $box_bottom [expr {$box_left + $width}]]
    if {[llength $orients]} {
      break
    }
  }
  if {![llength $orients]} {
    error "spare_cells: no room on the rows for a group near ($x, $y)"
  }
  for {set row 0} {$row < $::spare_group_rows} {incr row} {
    set cursor $box_left
    foreach inst [lindex $rows $row] {
      $inst setOrient [lindex $orients $row]
      $inst setLocation $cursor [expr {$box_bottom + $row * $::row_height}]
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
  }
  lappend ::obstacles [list $box_left $box_bottom [expr {$box_left + $width}] [expr {$box_bottom + $height}]]
  return [list [microns $box_left] [microns $box_bottom]]
}

set ties {}
set owner_ties {}
set groups 0
set flops 0
set counts {}
set sites [open $::env(STAGE_DIR)/sites.txt]
while {[gets $sites line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "group"} {
    lassign $fields - group x y
    set owner [format g%02d $group]
    set cells {}
    foreach {name count} $spare_gates {
      set master [$db findMaster $name]
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master [format "%s%s_%s_%d" $spare_prefix $owner [string map {sg13g2_ {}} $name] $i]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            tie_input $iterm $owner low
          }
        }
        lappend cells $inst
        dict incr counts $name
      }
    }
    lappend cells {*}[dict get $owner_ties $owner]
    set origin [place_group $cells $x $y]
    incr groups
    puts "spare_cells: group $group at ($x, $y), [llength $cells] cells in a box from ([join $origin {, }])"
    continue
  }

  # A spare flop stays free of dont_touch, which would stop the tree builder,
  # and joins scan_en and the chains as every other flop. It takes the clock
  # net that most registers around it share, so that the builder clusters
  # it with them.
  lassign $fields - index x y domain net_name neighbours
  set owner [format f%02d $index]
  set label [string map {+ _} $domain]
  set flop [odb::dbInst_create $block $flop_master "$spare_prefix${owner}_flop_$label"]
  set q [odb::dbNet_create $block "$spare_prefix${owner}_flop_${label}_q"]
  [$flop findITerm Q] connect $q
  [$flop findITerm SCD] connect $q
  set held [$scan_enable isDoNotTouch]
  $scan_enable setDoNotTouch 0
  [$flop findITerm SCE] connect $scan_enable
  $scan_enable setDoNotTouch $held
  set clock_net [$block findNet $net_name]
  if {$clock_net eq "NULL"} {
    error "spare_cells: no clock net $net_name for [$flop getName]"
  }
  [$flop findITerm CLK] connect $clock_net
  tie_input [$flop findITerm D] $owner low
  tie_input [$flop findITerm RESET_B] $owner high
  set left [expr {round($x * $dbu) - [$flop_master getWidth] / 2}]
  set bottom [expr {round($y * $dbu) - $row_height / 2}]
  $flop setLocation $left $bottom
  $flop setPlacementStatus PLACED
  incr left [$flop_master getWidth]
  foreach tie [dict get $owner_ties $owner] {
    $tie setLocation $left $bottom
    $tie setPlacementStatus PLACED
    incr left [[$tie getMaster] getWidth]
  }
  dict incr counts $spare_flop
  incr flops
  puts "spare_cells: flop [$flop getName] at ($x, $y) on $net_name, $neighbours of its registers within [expr {$cts_cluster_diameter - $spare_pick_margin}] um"
}
close $sites

# Repair may neither size nor remove the spare gates and ties, nor buffer the
# tie nets. The flops stay free, as the tree builder needs.
foreach net [$block getNets] {
  if {[string match $spare_prefix*_low_* [$net getName]] || [string match $spare_prefix*_high_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set area 0.0
set total 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total
  }
}
puts "spare_cells: $groups groups and $flops flops, $total cells with their ties, [format %.1f $area] um2"
dict for {name count} $counts {
  puts "spare_cells: $count $name"
}

global_connect

write_db $::env(STAGE_DIR)/spare.odb
write_def $::env(STAGE_DIR)/spare.def
