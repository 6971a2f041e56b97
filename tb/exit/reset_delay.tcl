source $::env(FLOW_DIR)/settings.tcl
set corner $::env(RESET_CORNER)
source $::env(FLOW_DIR)/corner.tcl

read_verilog $::env(RESET_NETLIST)
link_design uvite_ctc
read_sdf $::env(RESET_SDF)

# every arc takes its delay from the file
tee -quiet -variable annotation report_annotated_delay
if {![regexp {\n-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> total annotated missing] || $total == 0 || $missing != 0} {
  error "reset_delay: $::env(RESET_SDF) leaves arcs without a delay\n$annotation"
}
puts "reset_delay: $annotated of $total arcs annotated"

# The timer leaves the asynchronous clears out of its graph unless asked, and
# the resets reach these outputs only through them.
set sta_preset_clear_arcs_enabled 1
foreach {reset output} {hresetn ahb_hreadyout hresetn ahb_hresp
                        rst_core_n in_tready rst_core_n out_tvalid rst_core_n out_block_ready} {
  tee -quiet -variable report [list report_checks -fall_from [get_ports $reset] -to [get_ports $output] \
    -unconstrained -path_delay max -digits 4]
  puts $report
  if {![regexp {\n\s*([0-9.]+)\s+data arrival time} $report -> arrival]} {
    error "reset_delay: no path from a falling $reset to $output"
  }
  puts "reset_delay: $reset $output $arrival ns"
}
