source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "check_flow: FAIL $text"
  incr ::failures
}

# macros inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
puts "check_flow: [expr {[llength $macros] / 2}] macros checked"

# supplies; cells are not legal yet, so the grid is checked as at the floorplan
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "check_flow: $supply_pins supply pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# constraints of one mode, read strictly
set mode $::env(CHECK_MODE)
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$mode constraints: $line"
  }
}
# check_setup also lists endpoints that only a set_max_delay bounds; those
# pass when a path with a required time reaches them.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set bounded 0
foreach line [split $setup_log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    incr bounded
    continue
  }
  fail "$mode check_setup: $name"
}
if {$bounded > 0} {
  puts "check_flow: $mode has $bounded endpoints bounded by path delays alone"
}
puts "check_flow: $mode constraints read and checked"

if {$failures > 0} {
  error "check_flow: $failures failures"
}
puts "check_flow: pass"
