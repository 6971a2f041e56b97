source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $threads

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC_HI)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use

# slew, capacitance and fanout, the scan_en tree among them
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup, against ideal clocks until the tree is built
repair_timing -setup

# The legalizer takes the channels' density caps for hard blockages, and the
# regions of the channels and strips for fences that other cells must leave,
# so both end here, once global placement has put the cells in their places.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

detailed_placement
check_placement -verbose

# The spare flops stay where they are legalized, so that the clock-tree
# stage, which re-places the clock unit's cells and legalizes around them,
# cannot push a flop away from the registers that it was placed among.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells added here
global_connect

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def
