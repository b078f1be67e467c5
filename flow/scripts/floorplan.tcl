set block [ord::get_db_block]
set tech [ord::get_db_tech]

# reserved m7 tracks
# every fourth m7 track, counted from the first track of the grid, is kept for chip-level nets. each is an m7 obstruction of the track's width over the whole die
set layer [$tech findLayer M7]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved reserved M7 tracks of [llength $tracks]"

# scan flops
# every DFFHQN is replaced by the SDFH of the same drive and flavour. scan_en drives SE, and SI stays open until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops replaced by scan flops"
