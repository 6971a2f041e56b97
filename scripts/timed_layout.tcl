source $::env(SETTINGS)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
source [file dirname $::env(SETTINGS)]/corner.tcl
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
