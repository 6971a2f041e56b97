# Hold repair that only adds cells. The SRAM clock pins carry more hold
# uncertainty while it runs, for the inputs' long hold times, and every cell
# that stands is kept as it is, since it may serve another mode's paths.
proc repair_hold {margin} {
  set sram_clock_pins [get_pins */u_macro/*_CLK]
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $sram_clock_pins
  unset_dont_use $::hold_cells
  set standing [get_cells *]
  set_dont_touch $standing
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $standing
  set_dont_use $::hold_cells
  set_clock_uncertainty -hold 0.05 $sram_clock_pins
}
