# clock nets above the leaf level are routed first, alone, with M2 to M4 closed to them outside their pins (clock_alone.tcl)
# every other net's guides are set aside meanwhile, so the router routes these nets alone on an empty block; then the
# obstructions go and the guides come back. the flow's own detailed route that follows routes only the nets without wires, around
# the clock wires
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

log_cmd detailed_route -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_route_clock_drc.rpt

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

# the clock nets are held while the flow's route runs: marked special, their wires stand as fixed shapes that the router routes
# around and never takes up. routed with the other nets as ordinary nets, on r08's placement, they went from 5 runs on M2 to M4
# after their own route to 11 after the flow's, since the router took up and rerouted several of them beside signal nets.
# clock_release.tcl clears the mark after the route
# their guides are set aside as well, since the router reads the guides of special nets and reports errors on them (DRT-0218)
set ::nce_held_clock_nets {}
foreach net $upper {
  $net setSpecial
  lappend ::nce_held_clock_nets [$net getName]
}
set ::nce_held_clock_guides {}
foreach entry [set_guides_aside $upper] {
  lassign $entry net guides
  lappend ::nce_held_clock_guides [list [$net getName] $guides]
}
puts "clock_first_route: [llength $::nce_held_clock_nets] clock nets held as special nets for the flow's detailed route"
