source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(STAGE_IN)
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
# the netlist for simulation and equivalence: no fillers, which carry no logic
write_verilog -remove_cells [concat $fill_cells sg13g2_decap_*] $::env(STAGE_DIR)/final.v
