source $::env(SETTINGS)
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
set threads $::env(INTEGRATION_THREADS)
source [file dirname $::env(SETTINGS)]/corner.tcl
set_thread_count $threads
read_def $::env(INTEGRATION_DEF)

# The wires are read ahead of the constraints, so that each port budget is
# referenced to the register that this corner's arrivals make nearest the
# mean, as sign-off picks it.
read_spef $::env(INTEGRATION_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set lines {}
proc emit {text} {
  lappend ::lines $text
  puts $text
}

proc ns {value} {
  format %.3f $value
}

# clock nets without wires
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [sta::is_clock $pin]} {
    emit "integration_unannotated $mode $corner $name"
    incr bare
  }
}
emit "integration_annotation $mode $corner clock_drivers_without_wires $bare"

# port references, as the constraints set them
set written [file join $::env(INTEGRATION_WORK) ${mode}_$corner.sdc]
write_sdc $written
set channel [open $written]
set sdc [read $channel]
close $channel
set references {}
foreach line [split $sdc \n] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> direction clock pattern port]} {
    continue
  }
  dict lappend references [list $clock $pattern] $port
}

# The figures are nominal: the constraints' 5% derate is taken off, so early
# and late arrivals are the same.
unset_timing_derate
sta::worst_slack_cmd max

# arrival of each clock's rising edge at a pin, in ns from the edge at its port
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

# Dividers and rate-mux registers belong to the clock network and are not
# sinks, nor is a lockup latch whose data comes from one of them, because it
# takes that register's clock.
set network {*_div_q* *_fast_sync_stage1* *_fast_enable* *_slow_sync_stage1* *_slow_enable* *_leg_slow* *_rate_q*}
proc in_network {instance} {
  foreach pattern $::network {
    if {[string match u_clock/$pattern $instance]} {
      return 1
    }
  }
  return 0
}

proc data_source {instance} {
  set input [get_pins $instance/D]
  for {set step 0} {$step < 8} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return [get_full_name $cell]
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[in_network $instance]} {
    continue
  }
  if {[string match scan_lockup_* $instance] && [in_network [data_source $instance]]} {
    continue
  }
  dict for {clock time} [rise_arrivals $pin] {
    dict set sinks $clock [get_full_name $pin] $time
  }
}

proc summary {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return "sinks $count min [ns $low] mean [ns $mean] max [ns $high] skew [ns [expr {$high - $low}]]"
}

# each clock port and the clocks that start from it
set port_clocks {
  clk_core {clk_core clk_core_d2}
  clk_mem {clk_mem clk_mem_d2}
  hclk {hclk}
  scan_clk {scan_clk}
}
dict for {port clocks} $port_clocks {
  set source [get_clocks -quiet $port]
  if {[llength $source] != 1 || [get_full_name [get_property $source sources]] ne $port} {
    emit "integration_missing $mode $corner $port no clock on the port"
    continue
  }
  set all {}
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      continue
    }
    if {![dict exists $sinks $clock]} {
      emit "integration_clock $mode $corner $port $clock sinks 0"
      continue
    }
    set times [dict values [dict get $sinks $clock]]
    lappend all {*}$times
    emit "integration_clock $mode $corner $port $clock [summary $times]"
  }
  if {[llength $all]} {
    emit "integration_port $mode $corner $port [summary $all]"
  } else {
    emit "integration_port $mode $corner $port sinks 0"
  }
}

# the domain clocks of the mode must reach registers
set domain_clocks [dict get {
  func_hi {clk_core clk_mem hclk}
  func_lo {clk_core_d2 clk_mem_d2 hclk}
  scan_shift {scan_clk}
} $mode]
foreach clock $domain_clocks {
  if {![dict exists $sinks $clock]} {
    emit "integration_missing $mode $corner $clock reaches no register"
  }
}

# the register of each port budget and the ports that count from it
dict for {key ports} $references {
  lassign $key clock pattern
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    emit "integration_missing $mode $corner $clock reference $pattern not found"
    continue
  }
  set found [rise_arrivals $pin]
  if {![dict exists $found $clock]} {
    emit "integration_missing $mode $corner $clock no arrival at [get_full_name $pin]"
    continue
  }
  emit "integration_reference $mode $corner $clock [get_full_name $pin] arrival [ns [dict get $found $clock]] ports [join [lsort -unique $ports] ,]"
}
if {![dict size $references]} {
  emit "integration_missing $mode $corner port budgets no reference register found"
}

emit "integration_session $mode $corner end"
set report [open $::env(INTEGRATION_REPORT) w]
puts $report [join $lines \n]
close $report
