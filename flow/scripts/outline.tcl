set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline, fixed at RTL freeze
# derived from the frozen synthesized netlist (8,583.6 um2 of cells, 10,533.6 um2 of macros) at 56% utilization and 1.4:1, in whole rows
# and sites, with four rows of margin and the die kept at 1.4:1
set core_width 218.484
set core_height 156.060
set margin_x 1.512
set margin_y 1.080
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.1f%%" $cell_area $macro_area [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), %.1f um2" $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
