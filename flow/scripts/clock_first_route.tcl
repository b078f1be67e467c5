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

# the clock nets are held while the flow's route runs. each wire is detached from its net and stands meanwhile as obstructions of
# its own shapes (via enclosures on M1 aside, which lie on the cell's pin), and the nets' guides are set aside, so the router
# routes every other net around the clock wires and never takes them up. clock_release.tcl attaches the wires again after the
# route. left attached, on r08's placement, the clock nets went from 5 runs on M2 to M4 after their own route to 11 after the
# flow's, since the router took up and rerouted several of them beside signal nets. marked special instead, they crashed the
# router as it wrote its access points (odb::dbITerm::setAccessPoint)
# the flow checks after this hook that global routes exist, and the global router loads them from the database only where every
# net has guides (run r09's first attempt stopped there, once these nets' guides were set aside). they are loaded here, while
# every net still has its guides, and the flow's check then reads them from memory
if {![grt::have_routes]} {
  error "clock_first_route: no global routes in the database"
}
set tech [ord::get_db_tech]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set ::nce_held_clock_wires {}
set ::nce_held_obstructions {}
foreach net $upper {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {![$shape isVia]} {
        lappend ::nce_held_obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      foreach via_shape [$via getBoxes] {
        set layer [$via_shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] eq "M1"} {
          continue
        }
        lappend ::nce_held_obstructions [odb::dbObstruction_create $block $layer \
          [expr {[$via_shape xMin] - [$via_box xMin] + [$box xMin]}] [expr {[$via_shape yMin] - [$via_box yMin] + [$box yMin]}] \
          [expr {[$via_shape xMax] - [$via_box xMin] + [$box xMin]}] [expr {[$via_shape yMax] - [$via_box yMin] + [$box yMin]}]]
      }
    }
  }
  $wire detach
  lappend ::nce_held_clock_wires [list [$net getName] $wire]
}
set ::nce_held_clock_guides {}
foreach entry [set_guides_aside $upper] {
  lassign $entry net guides
  lappend ::nce_held_clock_guides [list [$net getName] $guides]
}
puts "clock_first_route: [llength $::nce_held_clock_wires] clock wires held as [llength $::nce_held_obstructions] obstructions\
  for the flow's detailed route"
