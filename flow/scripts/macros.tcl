set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# table macros, west to east
# each table's macros are found by master and by the table's order in the instance path, banks in name order
proc table_macros {block order} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp "^(u_t|table)${order}\[/.\]" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 1 "no macro found for the order $order table"
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}
set row {}
foreach order {4 8 12 16 20} {
  lappend row {*}[table_macros $block $order]
}
if {[llength $row] != 8} {
  utl::error FLW 2 "expected 8 table macros, found [llength $row]"
}

# channel and gap widths
# the pairs face each other across a 14 to 18 um channel and stand back to back with a gap of 1.2 um at least. a narrow core narrows the channels first
set macro_width 0
foreach inst $row {
  incr macro_width [[$inst getMaster] getWidth]
}
set free [expr {[$core dx] - $macro_width - round(0.1 * $dbu)}]
set channel [expr {min(18 * $dbu, ($free - round(3.6 * $dbu)) / 4)}]
if {$channel < 14 * $dbu} {
  utl::warn FLW 3 [format "channels are %.2f um, below 14 um" [expr {double($channel) / $dbu}]]
}
set gap [expr {($free - 4 * $channel) / 3}]

# placement
# the left macro of each pair is mirrored so that both pin edges face the channel. x is rounded up and y down to the m4 track pitch
set pitch [expr {round(0.048 * $dbu)}]
set x [$core xMin]
foreach inst $row side {left right left right left right left right} {
  set master [$inst getMaster]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set y [expr {$y - ($y % $pitch)}]
  set snapped [expr {$x + ($pitch - $x % $pitch) % $pitch}]
  set orientation [expr {$side eq "left" ? "MY" : "R0"}]
  $inst setOrient $orientation
  $inst setLocation $snapped $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-16s %s at %.3f %.3f" [$inst getName] [$master getName] $orientation [expr {double($snapped) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + [$master getWidth] + ($side eq "left" ? $channel : $gap)}]
}
puts [format "macros: channels %.2f um, gaps %.2f um" [expr {double($channel) / $dbu}] [expr {double($gap) / $dbu}]]
