set database [expr {[info exists ::env(NCE_DB)] ? $::env(NCE_DB) : "build/flow/results/asap7/nce/base/6_final.odb"}]
set sides [expr {[info exists ::env(NCE_PIN_SIDES)] ? $::env(NCE_PIN_SIDES) : {
  s_axis_* west
  s_axil_* west
  clk west
  cfg_clk west
  rst_n west
  cfg_rst_n west
  m_axis_* east
  scan_* south
}}]

if {[catch {read_db $database} message]} {
  puts stderr "measure_pins: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# side of each port
# a port's side is the die edge that its pin touches. a port with no placed pin or a pin inside the die has none
set failed 0
set counts [dict create west 0 east 0 south 0 north 0 none 0]
set port_side [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side none
  set position ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED} || [llength [$bpin getBoxes]] == 0} {
      continue
    }
    set box [$bpin getBBox]
    set gaps [dict create \
      west [expr {[$box xMin] - [$die xMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMax]}]]
    foreach edge {west east south north} {
      if {[dict get $gaps $edge] == 0} {
        set side $edge
        set position [format "%.3f %.3f" [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      }
    }
  }
  dict set port_side [$bterm getName] $side
  dict incr counts $side
  puts "PIN [$bterm getName] $side $position"
}
foreach edge {west east south north none} {
  puts "FIGURE pins_$edge [dict get $counts $edge]"
}

# required sides
foreach {pattern edge} $sides {
  set matched 0
  dict for {port side} $port_side {
    if {![string match $pattern $port]} {
      continue
    }
    incr matched
    if {$side ne $edge} {
      puts "FAIL $port is on the $side edge, not $edge"
      set failed 1
    }
  }
  if {$matched == 0} {
    puts "FAIL no port matches $pattern"
    set failed 1
  }
}
exit $failed
