# A session of an ECO step on a routed database, with one mode's constraints.
proc eco_session {database sdc} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top \
    -clock $::clock_layer_bottom-$::signal_layer_top
  set_dont_use $::dont_use
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Of the nets with fewer loads than the limit, the one whose driver stands
# nearest to x, y, and that distance.
proc eco_nearest_net {nets x y limit} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    if {[llength [$net getITerms]] - 1 >= $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  list $best $best_distance
}

# Legalizes the cells that an ECO step added without moving a cell that was
# there before. The fill and decap cells around the new cells come out, every
# other cell is locked while the new ones are legalized, and the fill cells
# that no new cell covers go back under their own names. The gaps that are
# left get fill cells of their own.
proc eco_legalize {new_insts prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set window 40000
  set new_names [dict create]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x - $window)}]
    set y_min [expr {min($y_min, $y - $window)}]
    set x_max [expr {max($x_max, $x + $window)}]
    set y_max [expr {max($y_max, $y + $window)}]
  }

  set fill_masters {}
  foreach name $::fill_cells {
    lappend fill_masters [[$db findMaster $name] getName]
  }
  set lifted {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }

  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }

  set covered {}
  foreach inst $new_insts {
    lappend covered [$inst getBBox]
  }
  set restored 0
  set taken {}
  foreach fill $lifted {
    lassign $fill name master x y orient placement
    set cell [$db findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set y_end [expr {$y + [$cell getHeight]}]
    set overlap 0
    foreach box $covered {
      if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend taken [list $master $name]
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $placement
    incr restored
  }
  puts "eco: [llength $lifted] fill cells lifted, $restored put back, [llength $taken] under new cells"
  foreach fill $taken {
    puts "eco: fill taken out [join $fill]"
  }
  filler_placement -prefix $prefix $::fill_cells
  global_connect
  return $taken
}

# the wires of every net that an ECO step changed go, so that it is routed anew
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
