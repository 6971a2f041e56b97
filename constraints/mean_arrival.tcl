# The reference register of a clock's port budgets is the register nearest the
# mean arrival. A spare flip-flop never serves, since a metal fix may move its
# clock, and neither does a macro. With -ungated, a register behind a clock
# gate is left out too: such a register keeps no clock while its gate is
# closed, as the error counters' gate is for whole runs. Otherwise sign-off's
# own choice stands unless it is a spare flip-flop, and the registers are
# ranked here only then, by their largest offset over the session's corners
# as at_mean_arrival ranks.
proc at_design_mean_arrival {clock {option ""}} {
  if {$option ni {"" -ungated}} {
    error "at_design_mean_arrival: unknown option $option"
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  if {$option eq ""} {
    set chosen [at_mean_arrival $clock]
    if {[llength $chosen] < 4 || ![string match spare_* [get_full_name [lindex $chosen 3]]]} {
      return $chosen
    }
  }
  set corners [lmap scene [get_scenes] {expr {[string match *_p_Scene $scene] ? [get_name $scene] : $scene}}]
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival $clock $corner]
  }
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[string match spare_* [get_full_name $pin]]} continue

    # back through buffers and inverters to the test mux
    if {$option eq "-ungated"} {
      set gated 0
      set from $pin
      while {!$gated} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $from] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set gated [get_property $cell is_clock_gate]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set from [get_pins -of_objects $cell -filter "direction == input"]
      }
      if {$gated} continue
    }

    # A register of a clock generated from this one is listed too, and has
    # no arrival of this clock.
    set offset ""
    foreach corner $corners {
      tee -quiet -variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
        set offset ""
        break
      }
      set offset [expr {max([expr {$offset eq "" ? 0.0 : $offset}], abs(($early + $late) / 2 - $mean($corner)))}]
    }
    if {$offset eq ""} continue
    lappend ranked [list $offset [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "at_design_mean_arrival: $clock reaches no register that can serve"
  }
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
