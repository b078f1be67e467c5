# the clock nets held during the flow's detailed route (clock_first_route.tcl) become ordinary nets again, with their wires and
# their guides
set block [ord::get_db_block]
set released 0
foreach name $::nce_held_clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock_release: held clock net $name is gone"
  }
  $net clearSpecial
  incr released
}
set aside {}
foreach entry $::nce_held_clock_guides {
  lassign $entry name guides
  lappend aside [list [$block findNet $name] $guides]
}
restore_guides $aside
puts "clock_release: $released clock nets released after the detailed route, guides of [llength $aside] restored"
