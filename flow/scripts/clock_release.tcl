# the clock wires held during the flow's detailed route (clock_hold.tcl) go back to their nets, with their guides, and the
# obstructions that stood for them are removed
set block [ord::get_db_block]
foreach obstruction $::nce_held_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $::nce_held_clock_wires {
  lassign $entry name wire
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "clock_release: held clock net $name is gone or was routed meanwhile"
  }
  $wire attach $net
}
set aside {}
foreach entry $::nce_held_clock_guides {
  lassign $entry name guides
  lappend aside [list [$block findNet $name] $guides]
}
restore_guides $aside
puts "clock_release: [llength $::nce_held_clock_wires] clock wires attached again and [llength $::nce_held_obstructions] obstructions removed,\
  guides of [llength $aside] nets restored"
