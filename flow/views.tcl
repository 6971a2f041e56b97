source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

set view $::env(VIEW)
set corner $::env(VIEW_CORNER)
set target $::env(VIEW_OUT)
set written $target.new
file delete $written

# cells, and the Liberty of one corner
source $::env(FLOW_DIR)/corner.tcl
source $::env(FLOW_DIR)/spef_corner.tcl

# A view takes its final name only once its check has passed, so that a
# failed run leaves none behind.
proc publish {written target count expected what} {
  if {$count == 0 || $count != $expected} {
    error "views: [file tail $target] holds $count $what, $expected expected"
  }
  file rename -force $written $target
  puts "views: [file tail $target] written"
}

proc file_text {name} {
  set channel [open $name r]
  set text [read $channel]
  close $channel
  return $text
}

proc read_parasitics {corner} {
  if {$::env(VIEW_PARASITICS) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "placement estimates stand in for the $corner corner's extraction"
    return
  }
  read_spef $::env(VIEW_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "views: unread annotation report\n$annotation"
  }

  # Outputs that drive nothing, such as the SRAM read ports that the design
  # leaves open, have no wire to annotate and are passed over.
  set listed 0
  set bare {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "views: driver $name of the annotation report is not in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend bare $name
    }
  }
  if {$listed != $missing + $partial} {
    error "views: the annotation report counts [expr {$missing + $partial}] drivers and lists $listed"
  }
  if {[llength $bare] > 0} {
    error "views: $::env(VIEW_SPEF) leaves [llength $bare] loaded drivers without full parasitics ([lrange $bare 0 4] among them)"
  }
}

proc signal_ports {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set block_name uvite_ctc

switch $view {
  lef {
    read_db $::env(VIEW_IN)
    write_abstract_lef -bloat_occupied_layers $written
    set ports [signal_ports]
    set text [file_text $written]
    set pins [expr {[regexp -all -line {^  PIN \S+$} $text] - [regexp -all -line {^ +USE (POWER|GROUND) ;$} $text]}]
    publish $written $target $pins $ports "signal pins"
  }

  lib {
    set mode $::env(VIEW_MODE)
    read_db $::env(VIEW_IN)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_parasitics $corner
    write_timing_model -library_name ${block_name}_${mode}_$corner -cell_name $block_name $written

    # the arcs that the mode times, and none on the ports it holds still
    if {[catch {exec $::env(VIEW_PYTHON) $::env(VIEW_ARC_CHECK) arcs $mode $written} report]} {
      error "views: [file tail $target] fails its arc check\n$report"
    }
    puts $report

    set ports [signal_ports]
    set pins [regexp -all {\n\s+pin\(} [file_text $written]]
    publish $written $target $pins $ports pins
  }

  netlist {
    read_db $::env(VIEW_IN)
    set fill_cells [get_lib_cells sg13g2_fill_*]
    set fill_names [lmap cell $fill_cells {get_name $cell}]
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $fill_names} {
        incr kept
      }
    }
    write_verilog -remove_cells $fill_cells $written
    set instances [regexp -all -line {^ (sg13g2_|RM_IHPSG13_)\w+ } [file_text $written]]
    publish $written $target $instances $kept instances
  }

  spef {
    read_db $::env(VIEW_IN)

    # every signal net with a driver and a load must be routed
    set routed {}
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      } else {
        lappend routed [$net getName]
      }
    }
    if {[llength $routed] == 0} {
      error "views: $::env(VIEW_IN) has no routed signal net, so its SPEF would hold no parasitics"
    }
    if {[llength $unrouted] > 0} {
      error "views: $::env(VIEW_IN) has [llength $unrouted] unrouted signal nets ([lrange $unrouted 0 4] among them)"
    }

    # The rules that sign-off extracts with hold one nominal model, and the
    # kit's magic-derived maximum and minimum sets read about twice their
    # capacitance, so both corners take the nominal rules, scaled as sign-off
    # scales them.
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $written.nominal
    corner_spef $written.nominal $written $corner
    file delete $written.nominal

    # Ports that nothing reads are extracted too, so the check is that every
    # routed net has its entry. SPEF escapes more characters than the
    # database does, so names are compared without their escapes.
    set text [file_text $written]
    set map_start [string first "*NAME_MAP" $text]
    set map_end [string first "\n*PORTS" $text]
    set names {}
    if {$map_start >= 0 && $map_end > $map_start} {
      foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $map_start $map_end]] {
        dict set names *$index $name
      }
    }
    set extracted {}
    foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set extracted [string map {\\ {}} $name] 1
    }
    set found 0
    foreach name $routed {
      if {[dict exists $extracted [string map {\\ {}} $name]]} {
        incr found
      }
    }
    publish $written $target $found [llength $routed] "of the routed nets"
  }

  sdf {
    # Delays for simulation need no mode: with no constraints read, every arc
    # stays enabled and the ports switch with no transition time. The timer
    # leaves set, reset and constant arcs out of its own graph, and the
    # simulation needs them, so they are computed for the file.
    read_db $::env(VIEW_IN)
    read_parasitics $corner
    write_sdf -divider . -digits 4 -compute_unused_arcs $written
    set cells [regexp -all {\(CELLTYPE "(sg13g2_|RM_IHPSG13_)} [file_text $written]]

    # tie, antenna, decap and fill cells have no arcs and are left out
    set expected 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(tie|antenna|decap_|fill_)} $master] && [llength [get_lib_cells -quiet $master]] > 0} {
        incr expected
      }
    }
    publish $written $target $cells $expected cells
  }

  sdc {
    read_db $::env(VIEW_IN)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_parasitics $corner
    write_sdc $written
    set clocks [llength [all_clocks]]
    set text [file_text $written]

    # every port, pin and clock that the file names must be found again
    set named {}
    foreach {- kind pattern} [regexp -all -inline {\[get_(ports|pins|clocks) \{([^\}]*)\}\]} $text] {
      dict set named [list $kind $pattern] 1
    }
    foreach key [dict keys $named] {
      lassign $key kind pattern
      if {[llength [get_$kind -quiet $pattern]] == 0} {
        error "views: [file tail $target] names $kind $pattern, which the design does not have"
      }
    }
    if {[dict size $named] == 0} {
      error "views: [file tail $target] names no port, pin or clock"
    }

    set written_clocks [expr {[regexp -all -line {^create_clock } $text] + [regexp -all -line {^create_generated_clock } $text]}]
    publish $written $target $written_clocks $clocks clocks
  }

  pins {
    read_def $::env(VIEW_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # signal pins by edge, each edge from its left or lower end
    set order {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0} {
        error "views: pin $name has no shape"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distances [list \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
      lassign [lsort -real -stride 2 -index 1 $distances] edge distance
      if {$distance > [$box getDX] && $distance > [$box getDY]} {
        error "views: pin $name lies inside the die, [format %.2f [expr {$distance / $dbu}]] um from the $edge edge"
      }
      set along [expr {$edge in {left right} ? $y : $x}]
      dict lappend order $edge [list $along $name $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    set channel [open $written w]
    puts $channel "# $block_name pin order from [file tail $::env(VIEW_DEF)], die [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]] um"
    puts $channel "# left and right edges from the bottom, top and bottom edges from the left"
    puts $channel [format "%-6s %5s %-24s %-9s %9s %9s" edge index pin layer x_um y_um]
    set count 0
    foreach edge {left top right bottom} {
      if {![dict exists $order $edge]} {
        continue
      }
      set index 0
      foreach pin [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $order $edge]]] {
        lassign $pin along name layer x y
        puts $channel [format "%-6s %5d %-24s %-9s %9.3f %9.3f" $edge [incr index] $name $layer $x $y]
        incr count
      }
    }
    close $channel
    set lines [regexp -all -line {^(left|top|right|bottom) } [file_text $written]]
    publish $written $target $lines $count pins
  }

  default {
    error "views: no view $view"
  }
}
