set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set out $::env(SYNTH_DIR)
set depth $::env(QUEUE_DEPTH)

set_thread_count $::env(THREADS)

# libraries: the SRAM's view last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef

# Delay cells are left for hold repair and latches for the lockups of the scan chains.
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_flatten_separator /

# A count by unit is a build of its own with the units kept apart; the flow
# takes the flat netlist.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy {ctc_clock ctc_reset ctc_ingress ctc_wbuf ctc_addrgen ctc_sched ctc_phy_if ctc_rbuf ctc_egress ctc_ahb}
}
read_rtl -top uvite_ctc -parameter QUEUE_DEPTH=$depth [lsort [glob $::env(RTL_DIR)/*.sv]]

# registers stay by name, as the RTL check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the constraints source the sign-off procedures for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock muxes, clock gates and the SRAMs stay as instantiated
set_dont_touch [get_cells -hierarchical */u_cell]

if {$by_unit} {
  synthesize
  set counts $out/cell_counts_by_unit.rpt
} else {
  synthesize -stages $out/stages
  report_results
  report_cell_usage > $out/cell_usage.rpt
  write_netlist $out/uvite_ctc.v
  write_register_record $out/registers.txt
  set counts $out/cell_counts.rpt
}

# cell counts by unit
array set cells {}
array set buffers {}
array set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit top
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set buffers($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr buffers($unit)
  }
  if {![get_property $cell is_macro]} {
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  }
}
set report [open $counts w]
puts $report [format "%-12s %8s %8s %10s" unit cells no_buf area_um2]
set total_cells 0
set total_buffers 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-12s %8d %8d %10.0f" $unit $cells($unit) [expr {$cells($unit) - $buffers($unit)}] $area($unit)]
  incr total_cells $cells($unit)
  incr total_buffers $buffers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-12s %8d %8d %10.0f" total $total_cells [expr {$total_cells - $total_buffers}] $total_area]
puts $report "QUEUE_DEPTH $depth"
close $report
