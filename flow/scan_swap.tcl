source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# Each flop becomes its scan twin. SCD loops back to the flop's own output
# until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $name]} {
    if {[string match sg13g2_d* $name] || [string match sg13g2_sdf* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  # swapMaster refuses a master with more pins, so the flop is made anew
  # under its own name
  set twin [$db findMaster [dict get $scan_flop_map $name]]
  set flop_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${flop_name}_q"]
  }
  [$flop findITerm SCD] connect [$output getNet]
  incr swapped
}
if {[llength $kept] > 0} {
  error "scan_swap: sequential cells without a scan twin: [join $kept {, }]"
}
puts "scan_swap: $swapped flops swapped to their scan twins"

write_db $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
