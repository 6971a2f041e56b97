# Hold repair that only adds cells. Every cell that stands is kept as it is,
# since it may serve another mode's paths.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  set standing [get_cells *]
  set_dont_touch $standing
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $standing
  set_dont_use $::hold_cells
}
