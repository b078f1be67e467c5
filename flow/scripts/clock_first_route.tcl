# clock nets above the leaf level are routed first, alone, with M2 to M4 closed to them outside their pins (clock_alone.tcl)
# a session of its own between global and detailed routing (make final), which rewrites the global-route database with their wires.
# every other net's guides are set aside meanwhile, so the router routes these nets alone on an empty block; then the
# obstructions go and the guides come back. the flow's detailed route, in a session of its own, holds these wires (clock_hold.tcl).
# the router keeps the design that it read at its first call in a session: run as a hook of the global route, after its pin access,
# the clock route did not see the obstructions and left 35 runs on M2 to M4; run in the detailed route's session, the flow's route
# then still saw them over the whole die and reached 10% of its first iteration in 27 minutes
set_thread_count 8
read_db $::env(NCE_DB_IN)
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

detailed_route -or_seed 7 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_1_grt_clock_drc.rpt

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
write_db $::env(NCE_DB_OUT)
