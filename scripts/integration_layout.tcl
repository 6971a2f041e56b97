source $::env(SETTINGS)
set corner slow
source [file dirname $::env(SETTINGS)]/corner.tcl
set_thread_count $::env(INTEGRATION_THREADS)
read_def $::env(INTEGRATION_DEF)

set report [open $::env(INTEGRATION_REPORT) w]
proc emit {text} {
  puts $::report $text
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::scale}]
}

# die and the supply shapes of the special nets
set die [$block getDieArea]
emit "integration_die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    emit "integration_net $name missing"
    continue
  }
  emit "integration_net $name [$net getSigType]"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} {
        continue
      }
      emit "integration_shape $name $layer [$box getWireShapeType] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

# The chain order is read back from the routed netlist: the driver of each
# scan data input and scan output, past buffers, delay cells and inverters,
# with the count of inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 16} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port] == 1} {
        return "[get_full_name $port] port $inversions"
      }
      return "none - $inversions"
    }
    if {[llength $driver] > 1} {
      return "several - $inversions"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_inverter]} {
      incr inversions
    } elseif {![get_property $master is_buffer]} {
      return "[get_full_name $cell] [get_property $driver lib_pin_name] $inversions"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return "deep - $inversions"
}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  get_nets [$net getName]
}

set scan_inputs 0
foreach pin [get_pins -hierarchical */SCD] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  emit "integration_scan $instance SCD [source_of [get_nets -of_objects $pin]]"
  incr scan_inputs
}
foreach cell [get_cells -filter "ref_name == $scan_lockup_latch" scan_lockup_*] {
  set instance [get_full_name $cell]
  emit "integration_scan $instance D [source_of [get_nets -of_objects [get_pins $instance/D]]]"
}
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  emit "integration_scan $name port [source_of [port_net $name]]"
}
emit "integration_scan_inputs $scan_inputs"
emit "integration_layout end"
close $report
