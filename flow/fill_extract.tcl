source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/spef_corner.tcl
set_thread_count $threads

# The fill is drawn in the GDS alone. Here its boxes join the routed
# database as one grounded net, the worst case for floating fill, so that
# the extractor counts the wires' coupling to them.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block fill_measured]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set boxes 0
set in [open $::env(FILL_BOXES)]
while {[gets $in line] >= 0} {
  lassign $line name left bottom right top
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill_extract: no layer $name"
  }
  odb::dbSBox_create $wire $layer $left $bottom $right $top STRIPE
  incr boxes
}
close $in
if {$boxes == 0} {
  error "fill_extract: no fill boxes in $::env(FILL_BOXES)"
}
puts "fill_extract: $boxes fill boxes on the net fill_measured"

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(STAGE_DIR)/filled.spef
foreach corner {slow fast} {
  corner_spef $::env(STAGE_DIR)/filled.spef $::env(STAGE_DIR)/filled_$corner.spef $corner
}
