source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_verilog $::env(NETLIST)
link_design uvite_ctc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# area, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  if {[dict exists $scan_flop_map $name]} {
    set twin [master_area [$db findMaster [dict get $scan_flop_map $name]]]
    set scan_growth [expr {$scan_growth + $twin - $area}]
    set area $twin
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

puts "floorplan: standard cells [format %.0f $cell_area] um2 (scan flops add [format %.0f $scan_growth])"
puts "floorplan: macros [format %.0f $macro_area] um2"
puts "floorplan: core $core_rows rows x $core_sites sites = [format %.2f $core_width] x [format %.2f $core_height] um"
puts "floorplan: utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]] %"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_width + $core_margin_x}] [expr {$core_height + $core_margin_y}]]

# The tracks follow the cells' pin grid, 0.48 um across and 0.42 um up,
# which the kit's own track pitches miss on some layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# the edge of a master that holds its signal pins
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sums {left 0 right 0 bottom 0 top 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list left $x right [expr {$width - $x}] bottom $y top [expr {$height - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
      }
    }
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0
}

# SRAM columns
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set edge [pin_edge $sram]
switch $edge {
  bottom {
    set facing_up MX
    set facing_down R0
  }
  top {
    set facing_up R0
    set facing_down MX
  }
  default {
    error "floorplan: $sram_master has its pins on the $edge edge, which the column plan does not handle"
  }
}
puts "floorplan: $sram_master pins on its $edge edge, $sram_width x $sram_height um"

set column_height [expr {4 * $sram_height + 2 * $sram_channel + $sram_pair_gap}]
set column_margin [expr {($core_height - $column_height) / 2.0}]
if {$column_margin < $sram_halo_y} {
  error "floorplan: the SRAM column ([format %.1f $column_height] um) does not fit the core height ([format %.1f $core_height] um)"
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set slot_y {}
set y [expr {$core_bottom + $column_margin}]
foreach gap [list $sram_channel $sram_pair_gap $sram_channel 0] {
  lappend slot_y [snap $y $core_bottom $row_height]
  set y [expr {$y + $sram_height + $gap}]
}
set slot_orient [list $facing_up $facing_down $facing_up $facing_down]

set column_x [dict create \
  u_wbuf [snap [expr {$core_left + $ingress_strip}] $core_left $site_width] \
  u_rbuf [snap [expr {$core_right - $egress_strip - $sram_width}] $core_left $site_width]]

foreach unit {u_wbuf u_rbuf} {
  set names {}
  foreach cell [get_cells -filter "ref_name == $sram_master" $unit/*] {
    lappend names [get_full_name $cell]
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != 4} {
    error "floorplan: $unit holds [llength $names] SRAMs, the column plan needs 4"
  }
  foreach name $names y $slot_y orient $slot_orient index {0 1 2 3} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set x [dict get $column_x $unit]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: $unit SRAM $index $name at ([format %.2f $x], [format %.2f $y]) $orient"
  }
}

set channel_lower [expr {[lindex $slot_y 1] - [lindex $slot_y 0] - $sram_height}]
set channel_upper [expr {[lindex $slot_y 3] - [lindex $slot_y 2] - $sram_height}]
set pair_gap [expr {[lindex $slot_y 2] - [lindex $slot_y 1] - $sram_height}]
set margin_bottom [expr {[lindex $slot_y 0] - $core_bottom}]
set margin_top [expr {$core_top - [lindex $slot_y 3] - $sram_height}]
puts "floorplan: channels [format %.2f $channel_lower] and [format %.2f $channel_upper] um, pair gap [format %.2f $pair_gap] um"
puts "floorplan: column margins [format %.2f $margin_bottom] um south and [format %.2f $margin_top] um north"

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Channels get a density cap, so that the input and capture registers of the
# SRAMs find room beside their pins.
foreach x [dict values $column_x] {
  foreach lower {0 2} {
    set bottom [expr {[lindex $slot_y $lower] + $sram_height + $sram_halo_y}]
    set top [expr {[lindex $slot_y [expr {$lower + 1}]] - $sram_halo_y}]
    create_blockage -region [list $x $bottom [expr {$x + $sram_width}] $top] -max_density $channel_density
  }
}

# The gap between the two pairs of a column faces the west and east pins, and
# the port nets cross the column through it, so it keeps its tracks for them.
foreach x [dict values $column_x] {
  set bottom [expr {[lindex $slot_y 1] + $sram_height + $sram_halo_y}]
  set top [expr {[lindex $slot_y 2] - $sram_halo_y}]
  create_blockage -region [list $x $bottom [expr {$x + $sram_width}] $top] -max_density $pair_gap_density
}

# pins by interface
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set placed_ports {}
foreach {group side from to patterns} $pin_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "floorplan: pin group $group matches no port"
  }
  set length [expr {$side in {left right} ? $die_height : $die_width}]
  set region "$side:[format %.2f [expr {$from * $length}]]-[format %.2f [expr {$to * $length}]]"
  set_io_pin_constraint -pin_names $ports -region $region
  puts "floorplan: pins $group ([llength $ports]) on $region"
  foreach port $ports {
    lappend placed_ports [get_full_name $port]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "floorplan: port [get_full_name $port] is in no pin group"
  }
}
# Every pin stands where release 1.1 has it, so that the chip takes a later
# release in place. The groups above still hold each pin to its interface.
set pin_table [open $::env(FLOW_DIR)/pins_release11.txt]
set tabled {}
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] eq "edge"} {
    continue
  }
  lassign $line side index name layer x y
  if {$name ni $placed_ports} {
    error "floorplan: the pin table names $name, which is no port"
  }
  set size [expr {$side in {left right} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lappend tabled $name
}
close $pin_table
foreach port $placed_ports {
  if {$port ni $tabled} {
    error "floorplan: port $port has no place in the pin table"
  }
}
puts "floorplan: [llength $tabled] pins placed from release 1.1's pin table"

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
