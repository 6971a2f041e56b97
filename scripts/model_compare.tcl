source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
source $::env(FLOW_DIR)/corner.tcl
read_db $::env(COMPARE_IN)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef $::env(COMPARE_SPEF)

# Path-end methods give seconds, path points nanoseconds.
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# The model states each requirement against the clock at the block's port,
# without uncertainty or reconvergence credit, so those are left out here
# too. The data delay counts from the port, whatever input delay the SDC
# gives it.
proc input_arcs {port} {
  set arcs {}
  set skipped 0
  foreach delay {max min} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_check]} {
        incr skipped
        continue
      }
      set role [$end check_role]
      switch $role {
        setup - recovery { set kind setup }
        hold - removal { set kind hold }
        default { error "model_compare: [get_full_name $port] ends at a $role check" }
      }
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
      set margin [ns [$end margin]]
      if {$kind eq "setup"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency + $margin - $data}]
      }
      set key [list $kind [get_name [get_property $end endpoint_clock]]]
      if {![dict exists $arcs $key] || $value > [lindex [dict get $arcs $key] 0]} {
        dict set arcs $key [list $value [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  return [list $arcs $skipped]
}

# Clock-to-output is the arrival at the port from a launch at time 0, the
# rising edge of every clock here.
proc output_arcs {port} {
  set arcs {}
  set skipped 0
  foreach {delay kind} {max output_max min output_min} {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000]
    foreach end $ends {
      if {![$end is_output_delay]} {
        incr skipped
        continue
      }
      set value [get_property [lindex [get_property $end points] end] arrival]
      set key [list $kind [get_name [get_property $end startpoint_clock]]]
      if {![dict exists $arcs $key]
          || ($delay eq "max" && $value > [lindex [dict get $arcs $key] 0])
          || ($delay eq "min" && $value < [lindex [dict get $arcs $key] 0])} {
        dict set arcs $key [list $value [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return [list $arcs $skipped]
}

set out [open $::env(COMPARE_OUT).new w]
puts $out "session $mode $corner [file tail $::env(COMPARE_SPEF)] [file tail $::env(COMPARE_SDC)]"
set count 0
set ports {}
foreach object [get_ports *] {
  lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  set direction [get_property $object direction]
  switch $direction {
    input { lassign [input_arcs $object] arcs skipped }
    output { lassign [output_arcs $object] arcs skipped }
    power - ground { continue }
    default { error "model_compare: port $port is $direction" }
  }
  puts $out "port $port $direction $skipped"
  dict for {key found} $arcs {
    lassign $key kind clock
    lassign $found value point
    puts $out [format "arc %s %s %s %.5f %s" $port $kind $clock $value $point]
  }
  incr count
}
puts $out "ports $count"
close $out
file rename -force $::env(COMPARE_OUT).new $::env(COMPARE_OUT)
puts "model_compare: $mode $corner, $count ports timed on [file tail $::env(COMPARE_IN)]"
