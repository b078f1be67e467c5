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

set utilization $::env(NCE_UTILIZATION)
set aspect $::env(NCE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# the core is whole rows high and whole sites wide
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($aspect * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# the margin keeps the die at the same aspect ratio as the core
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$aspect * $margin_y + ($aspect * $core_height - $core_width) / 2}]
set margin_x [expr {round($margin_x / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.1f%%" $cell_area $macro_area [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
