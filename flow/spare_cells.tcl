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
# that reach it in func_hi, as the stitcher sorts them
set table [open $::env(STAGE_DIR)/cells.txt w]
set core [$block getCoreArea]
puts $table "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set domain_registers {}
set trunk_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $table "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    error "spare_cells: [$inst getName] is already in the design"
  }
  set domain -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
      set clock [get_name $clock]
      lappend clocks [expr {[dict exists $spare_master_clocks $clock] ? [dict get $spare_master_clocks $clock] : $clock}]
    }
    set clocks [lsort -unique $clocks]
    set domain [join [lsort $clocks] +]
    if {$domain eq ""} {
      error "spare_cells: register [$inst getName] has no clock"
    }
    set front_end 0
    foreach pattern $front_end_registers {
      if {[string match u_clock/$pattern [string map {\\ {}} [$inst getName]]]} {
        set front_end 1
      }
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string map {\\ {}} [[$iterm getInst] getName]] in $spare_clock_excluded} {
        set front_end 1
      }
    }
    dict incr trunk_counts $domain,[[$clock_pin getNet] getName]
    if {!$front_end} {
      set box [$inst getBBox]
      set unit [expr {[string match u_clock/* [string map {\\ {}} [$inst getName]]] ? "clock_unit" : "design"}]
      dict lappend domain_registers $domain,$unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$clock_pin getNet]]
    }
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $table "cell [$inst getName] [$master getName] $x $y $domain"
}
# every port gets a buffer beside its pin, after this stage for the scan ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]]
    set y [microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
    puts $table "cell [$bterm getName] port $x $y -"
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

# A spare flop of a domain in spare_trunk_domains takes the net that most of
# that domain's registers share; any other takes the clock net of the nearest
# register of its domain, so that the tree builder puts it in that register's
# leaf cluster. The clock unit's own registers sit on the pad legs ahead of
# the rate muxes, so they are taken only for a domain that has no other.
set trunk_net {}
foreach {key count} $trunk_counts {
  set domain [lindex [split $key ,] 0]
  if {![dict exists $trunk_net $domain] || $count > [lindex [dict get $trunk_net $domain] 1]} {
    dict set trunk_net $domain [list [join [lrange [split $key ,] 1 end] ,] $count]
  }
}
proc nearest_clock_nets {domain x y} {
  if {$domain in $::spare_trunk_domains} {
    return [list [[ord::get_db_block] findNet [lindex [dict get $::trunk_net $domain] 0]]]
  }
  set key $domain,design
  if {![dict exists $::domain_registers $key]} {
    set key $domain,clock_unit
  }
  set ranked {}
  foreach register [dict get $::domain_registers $key] {
    lassign $register rx ry net
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $net]
  }
  set nets {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [lindex $entry 1]
    if {$net ni $nets} {
      lappend nets $net
    }
    if {[llength $nets] == 4} break
  }
  return $nets
}

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set radius [expr {$spare_pitch - $spare_pick_margin}]
puts [exec $python scripts/spare_sites.py $::env(STAGE_DIR)/cells.txt $::env(STAGE_DIR)/sites.txt \
  --radius $radius --pitch $spare_pitch --keepout-margin $spare_keepout_margin --macro-halo [expr {max($sram_halo_x, $sram_halo_y) + 10.0}]]

set tie_low [$db findMaster [lindex $spare_tie_low 0]]
set tie_high [$db findMaster [lindex $spare_tie_high 0]]
set flop_master [$db findMaster $spare_flop]
set scan_enable [$block findNet scan_en]

# ties of one kind for a group, a new one every spare_tie_fanout inputs
proc tie_input {iterm group kind} {
  upvar #0 ties ties
  set key $group,$kind
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $::spare_tie_fanout} {
    set block [ord::get_db_block]
    set index [expr {[dict exists $ties $key] ? [lindex [dict get $ties $key] 2] + 1 : 0}]
    set spec [expr {$kind eq "low" ? $::spare_tie_low : $::spare_tie_high}]
    set name [format "%sg%02d_tie%s_%d" $::spare_prefix $group $kind $index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $spec 0]] $name]
    set net [odb::dbNet_create $block [format "%sg%02d_%s_%d" $::spare_prefix $group $kind $index]]
    [$tie findITerm [lindex $spec 1]] connect $net
    dict lappend ::group_ties $group $tie
    dict set ties $key [list $net 0 $index $tie]
  }
  lassign [dict get $ties $key] net used index tie
  $iterm connect $net
  dict set ties $key [list $net [expr {$used + 1}] $index $tie]
}

# each group's cells in three abutting rows about its site; detailed
# placement legalizes them among the design's cells
proc place_group {cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set height [$site getHeight]
  set pitch [$site getWidth]
  set rows {{} {} {}}
  set widths {0 0 0}
  foreach inst $cells {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set core [$block getCoreArea]
  set base [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $height * $height - $height}]
  foreach row $rows width $widths offset {0 1 2} {
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $pitch * $pitch}]
    foreach inst $row {
      $inst setLocation $left [expr {$base + $offset * $height}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
}

set ties {}
set group_ties {}
set groups 0
set counts {}
set sites [open $::env(STAGE_DIR)/sites.txt]
while {[gets $sites line] >= 0} {
  set domains [lassign $line group x y]
  set cells {}
  foreach {name count} $spare_gates {
    set master [$db findMaster $name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master [format "%sg%02d_%s_%d" $spare_prefix $group [string map {sg13g2_ {}} $name] $i]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          tie_input $iterm $group low
        }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
      dict incr counts $name
    }
  }

  # spare flops stay free of dont_touch, which stops the tree builder, and
  # join scan_en and the chains as every other flop
  foreach domain $domains {
    if {$domain eq "-"} {
      continue
    }
    set label [string map {+ _} $domain]
    set flop [odb::dbInst_create $block $flop_master [format "%sg%02d_flop_%s" $spare_prefix $group $label]]
    set q [odb::dbNet_create $block [format "%sg%02d_flop_%s_q" $spare_prefix $group $label]]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
    set held [$scan_enable isDoNotTouch]
    $scan_enable setDoNotTouch 0
    [$flop findITerm SCE] connect $scan_enable
    $scan_enable setDoNotTouch $held
    # the nets of the nearest registers, for the leaf that the flop joins
    # once the trees are built
    set clock_nets [nearest_clock_nets $domain [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    [$flop findITerm CLK] connect [lindex $clock_nets 0]
    odb::dbStringProperty_create $flop spare_clock_nets [join [lmap net $clock_nets {$net getName}]]
    tie_input [$flop findITerm D] $group low
    tie_input [$flop findITerm RESET_B] $group high
    lappend cells $flop
    dict incr counts $spare_flop
  }

  lappend cells {*}[dict get $group_ties $group]
  place_group $cells $x $y
  incr groups
  puts "spare_cells: group $group at ($x, $y), [llength $cells] cells, flops for [join $domains {, }]"
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      puts "spare_cells:   [$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName]"
    }
  }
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
puts "spare_cells: $groups groups, $total cells with their ties, [format %.1f $area] um2"
dict for {name count} $counts {
  puts "spare_cells: $count $name"
}

global_connect

write_db $::env(STAGE_DIR)/spare.odb
write_def $::env(STAGE_DIR)/spare.def
