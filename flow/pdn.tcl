source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)

# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails joined straight to the TopMetal1 stripes, which are the
# block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4; Metal5 straps cross them and
# reach up to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net, every grid joined
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/pdn.odb
write_def $::env(STAGE_DIR)/pdn.def
