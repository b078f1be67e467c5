set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# free edge below the macro row
# the west and east pins stay below the lowest macro on that edge, with room to turn south of its halo
proc macro_floor {block side} {
  set core [$block getCoreArea]
  set floor [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$near < 5 * [$block getDbUnitsPerMicron]} {
      set floor [expr {min($floor, [$box yMin])}]
    }
  }
  return [expr {double($floor) / [$block getDbUnitsPerMicron] - 4.0}]
}
set bottom [expr {double([$die yMin]) / $dbu + 2.0}]
set west_top [macro_floor $block west]
set east_top [macro_floor $block east]
set west_middle [expr {($bottom + $west_top) / 2}]

# west edge: base stream with the core clock and reset above, configuration interface with its clock and reset below
set_io_pin_constraint -pin_names [concat [get_ports s_axis_*] [get_ports {clk rst_n}]] -region [format "left:%.2f-%.2f" $west_middle $west_top]
set_io_pin_constraint -pin_names [concat [get_ports s_axil_*] [get_ports {cfg_clk cfg_rst_n}]] -region [format "left:%.2f-%.2f" $bottom $west_middle]

# east edge: compressed stream
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region [format "right:%.2f-%.2f" $bottom $east_top]

# south edge: scan
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region [format "bottom:%.2f-%.2f" $left $right]

puts [format "pins: west %.1f-%.1f, east %.1f-%.1f um" $bottom $west_top $bottom $east_top]
