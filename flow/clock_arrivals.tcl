source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count 2

read_db $::env(ARRIVAL_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival_of {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] && $name eq $clock} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# every register of each pad clock and of scan_clk, then the pins asked for
set output [open $::env(ARRIVAL_OUT) w]
foreach clock {clk_core clk_mem scan_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [late_arrival_of $pin $clock]
    if {$time ne ""} {
      puts $output "register $clock [get_full_name $pin] $time"
    }
  }
}
foreach {pin clock} $::env(ARRIVAL_PINS) {
  set time [late_arrival_of [get_pins $pin] $clock]
  puts $output "pin $clock $pin [expr {$time eq "" ? "none" : $time}]"
}
puts $output end
close $output
