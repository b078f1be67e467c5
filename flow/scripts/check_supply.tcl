# every supply pin of a fixed instance (macros, taps) must reach the grid. cells are placed later and checked by sign-off
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
