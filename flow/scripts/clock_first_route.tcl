# clock nets above the leaf level are routed first, alone, with M2 to M4 closed to them outside their pins (clock_alone.tcl)
# a hook after global routing, so that the global-route database already holds their wires. every other net's guides are set
# aside meanwhile, so the router routes these nets alone on an empty block; then the obstructions go and the guides come back.
# the flow's detailed route, in a session of its own, holds these wires (clock_hold.tcl). run in the same session as this
# route, r09's first attempt went on with the pin access of this route, made under the obstructions, and its first iteration
# reached 10% in 27 minutes, against under a minute in a session of its own
source $::env(NCE_SCRIPTS)/clock_guides.tcl
source $::env(NCE_SCRIPTS)/clock_alone.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set windows [clock_pin_windows $upper]
set obstructions [obstruct_outside $windows [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {M2 M3 M4}]
set strips [clock_pin_strips $upper]
foreach layer {M2 M3 M4} {
  foreach strip $strips {
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip]
  }
}
set kept [dict create]
foreach net $upper {
  dict set kept $net 1
}
set others {}
foreach net [$block getNets] {
  if {![dict exists $kept $net] && ![$net isSpecial]} {
    lappend others $net
  }
}
set aside [set_guides_aside $others]
puts "clock_first_route: [llength $windows] pin windows, [llength $strips] strips between close pins of one net,\
  [expr {[llength $obstructions] / 3}] obstructions on each of M2 to M4, guides of [llength $aside] other nets set aside"

log_cmd detailed_route -or_seed 7 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_1_grt_clock_drc.rpt

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
restore_guides $aside
set routed 0
foreach net $upper {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "clock_first_route: $routed of [llength $upper] clock nets above the leaf level routed first; obstructions removed, guides restored"
