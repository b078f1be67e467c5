# the wires of the clock nets routed first (clock_first_route.tcl, after global routing) are held through the flow's detailed route
# they are the only nets with wires when the route starts
source $::env(NCE_SCRIPTS)/clock_alone.tcl
set block [ord::get_db_block]
set upper {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    lappend upper $net
  }
}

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
  error "clock_hold: no global routes in the database"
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
puts "clock_hold: [llength $::nce_held_clock_wires] clock wires held as [llength $::nce_held_obstructions] obstructions\
  for the flow's detailed route"
