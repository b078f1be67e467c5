set database [expr {[info exists ::env(NCE_DB)] ? $::env(NCE_DB) : "build/flow/results/asap7/nce/base/6_final.odb"}]
set slvt_limit 0.28

if {[catch {read_db $database} message]} {
  puts stderr "measure_cells: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# census
# fill, decap and tap cells are left out of the cell count, the area and the SLVT share
set cells 0
set cell_area 0.0
set slvt 0
set flops 0
set clock_gates 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr flops
  }
  if {[regexp {^ICG} $name]} {
    incr clock_gates
  }
}

if {$cells == 0 || $core_area <= 0} {
  puts stderr "measure_cells: $database has no standard cells or no core"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {double($slvt) / $cells}]
puts "FIGURE std_cells $cells"
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts "FIGURE macros $macros"
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100 * $utilization}]]
puts "FIGURE slvt_cells $slvt"
puts [format "FIGURE slvt_pct %.2f" [expr {100 * $slvt_share}]]
puts "FIGURE flops $flops"
puts "FIGURE clock_gates $clock_gates"

if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.2f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  exit 1
}
exit 0
