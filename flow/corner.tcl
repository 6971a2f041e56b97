# the cells and SRAM of one corner, for sessions that time a single corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef

# The kit has the SRAM's fast view at -55 C only, against -40 C for the
# cells, so the fast corner pairs the two.
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib
  }
  default {
    error "no corner $corner"
  }
}
