# the ECO's clock-wire check on a bad input
# the check compares the geometry of every clock net's wire before and after a route (clock_wire_geometry in eco_route.tcl). here
# one clock net of the final database has its wire moved by one track, re-encoded point by point, and the check must name that net
# and no other. exits with 1 when it does not
read_db $::env(NCE_DB)
set block [ord::get_db_block]
source $::env(NCE_SCRIPTS)/eco_route.tcl

# the wire is decoded into a list, destroyed, and written again with every point moved: paths, branches from junctions, vias
# and terminals in their order. the router's patch rectangles are left out, since the decoder gives their offsets only through
# output arguments that Tcl cannot take; they are counted
proc moved_wire {net dx} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set records {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend records [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend records [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_SHORT {
        lappend records [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_VWIRE {
        lappend records [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend records [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend records [list techvia [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        incr ::patches
      } \
      $::odb::dbWireDecoder_ITERM {
        lappend records [list iterm [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend records [list bterm [$decoder getBTerm]]
      } \
      $::odb::dbWireDecoder_RULE {} \
      default {
        error "clock_wire_self_test: opcode $opcode not handled"
      }
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach record $records {
    set arguments [lrange $record 1 end]
    switch [lindex $record 0] {
      path {$encoder newPath {*}$arguments}
      junction {$encoder newPath [dict get $junctions [lindex $arguments 0]] [lindex $arguments 1]}
      short {$encoder newPathShort [dict get $junctions [lindex $arguments 0]] {*}[lrange $arguments 1 end]}
      vwire {$encoder newPathVirtualWire [dict get $junctions [lindex $arguments 0]] {*}[lrange $arguments 1 end]}
      point {
        lassign $arguments id x y
        dict set junctions $id [$encoder addPoint [expr {$x + $dx}] $y {*}[lrange $arguments 3 end]]
      }
      via {dict set junctions [lindex $arguments 0] [$encoder addVia [lindex $arguments 1]]}
      techvia {dict set junctions [lindex $arguments 0] [$encoder addTechVia [lindex $arguments 1]]}
      iterm {$encoder addITerm {*}$arguments}
      bterm {$encoder addBTerm {*}$arguments}
    }
  }
  $encoder end
  return [llength $records]
}

# the net: the clock net of most wire entries whose wire, written again unmoved, reads as unchanged (so it holds no patch), then moved by one
# M5 pitch along x
set shift [[[ord::get_db_tech] findLayer M5] getPitch]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend nets [list $net [[$net getWire] length]]
  }
}
set victim ""
foreach entry [lsort -integer -decreasing -index 1 $nets] {
  set net [lindex $entry 0]
  set before [clock_wire_geometry]
  set patches 0
  moved_wire $net 0
  if {$patches == 0 && [llength [changed_clock_wires $before [clock_wire_geometry]]] == 0} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "clock_wire_self_test: FAIL, no clock net reads as unchanged when written again unmoved"
  exit 1
}
set before [clock_wire_geometry]
set records [moved_wire $victim $shift]
set changed [changed_clock_wires $before [clock_wire_geometry]]
puts [format "clock_wire_self_test: %s written again unmoved reads as unchanged; moved by %.3f um (%d records), the check names %d net(s): %s" \
  [$victim getName] [expr {double($shift) / [$block getDbUnitsPerMicron]}] $records [llength $changed] $changed]
if {$changed ne [list [$victim getName]]} {
  puts "clock_wire_self_test: FAIL, the check does not name the moved net alone"
  exit 1
}
puts "clock_wire_self_test: PASS, the check fails on the moved wire"
