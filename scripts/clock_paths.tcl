source [file dirname [info script]]/timed_layout.tcl

# The capture side of a path into an SRAM input is the clock path from the
# port through the front end and the trunk to that SRAM's clock pin.
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock paths to the SRAM clock pins, $mode, $corner corner, [file tail $::env(CLOCK_SPEF)]"
puts $report "each cell line: fanout, load (pF), slew, delay and arrival (ns); each input-pin line: the wire's delay"
set clocks {
  func_lo {memory clk_mem_d2 core clk_core_d2}
  func_hi {memory clk_mem core clk_core}
  scan_shift {memory scan_clk core scan_clk}
}
set count 0
foreach {tree unit port} {
  memory u_wbuf B   memory u_rbuf A
  core   u_wbuf A   core   u_rbuf B
} {
  for {set index 0} {$index < 4} {incr index} {
    set pin [get_pins -quiet $unit/u_ram$index/u_macro/${port}_ADDR\[0\]]
    if {[llength $pin] != 1} {
      error "clock_paths: no pin $unit/u_ram$index/u_macro/${port}_ADDR\[0\]"
    }
    set ::path_pin $pin
    set ::path_clock [get_clocks [dict get $clocks $mode $tree]]
    with_output_to_variable text {
      report_checks -from $::path_clock -to $::path_pin -path_delay min -format full_clock_expanded \
        -fields {input_pin cap slew fanout} -digits 3
    }
    set lines [split $text \n]
    set start [lsearch -regexp $lines {data arrival time}]
    set end [lsearch -regexp $lines {clock uncertainty|library hold time}]
    if {$start < 0 || $end <= $start} {
      error "clock_paths: no capture clock path to $unit/u_ram$index/u_macro/${port}_CLK"
    }
    puts $report "\n$tree tree to $unit/u_ram$index/u_macro/${port}_CLK"
    foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
      if {[string trim $line] ne ""} {
        puts $report $line
      }
    }
    incr count
  }
}
puts $report "\nclock_paths $mode $corner $count SRAM clock pins"
close $report
