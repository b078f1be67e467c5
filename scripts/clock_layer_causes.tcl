# what lies around each wire that the rule check counts against the clock-layer rule
# reads the rule check's report and the database it was made from. for each counted wire it lists the shapes of other nets, of the
# grid and of cells' pins that overlap the wire's surroundings on M2 to M6: for a pin-access wire (within the 1 um allowance of a
# pin) the column of the pin, from which a straight via stack would have risen to M5; for a wire elsewhere, the stretch above it
# on M5 and M6, where the rule wanted it. the report is the evidence for the table of causes in the run record
set database $::env(NCE_DB)
set rules_path $::env(NCE_RULES)
set report_path $::env(NCE_REPORT)
set margin_um [expr {[info exists ::env(NCE_MARGIN)] ? $::env(NCE_MARGIN) : 0.1}]

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($margin_um * $dbu)}]
set allowance $dbu

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the counted wires
set wires {}
set input [open $rules_path r]
while {[gets $input line] >= 0} {
  if {[regexp {^clock_layers (\S+) (M[0-9]) wire of ([0-9.]+) um, ([0-9.]+) um from a pin: ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} \
      $line -> net layer length distance x0 y0 x1 y1]} {
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend wires [list $net $layer $length $distance $box]
  } elseif {[regexp {^clock_layers \S+ } $line] && ![regexp {^clock_layers (nets|:)} $line]} {
    puts stderr "clock_layer_causes: unparsed line: $line"
    exit 1
  }
}
close $input
set input [open $rules_path r]
set text [read $input]
close $input
if {![regexp {RULE clock_layers ([0-9]+)} $text -> counted] || $counted != [llength $wires]} {
  puts stderr "clock_layer_causes: the report's clock-layer count is not the [llength $wires] wires it lists"
  exit 1
}

# the window of each wire. a pin-access wire looks at the column of the nearest pin of its net, from M2 up to M5; any other wire looks
# at its own stretch, widened by the margin, on M5 and M6
set windows {}
foreach entry $wires {
  lassign $entry name layer length distance box
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "clock_layer_causes: no net $name in $database"
    exit 1
  }
  if {$distance <= 1.0} {
    set nearest {}
    set best inf
    lassign $box x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
      set gap [expr {hypot(max(0, $px0 - $x1, $x0 - $px1), max(0, $py0 - $y1, $y0 - $py1))}]
      if {$gap < $best} {
        set best $gap
        set nearest $iterm
      }
    }
    if {$nearest eq ""} {
      set pin_box $box
      set pin_name "a port"
    } else {
      set pin_box [box_of [$nearest getBBox]]
      set pin_name "[[$nearest getInst] getName]/[[$nearest getMTerm] getName] ([[[$nearest getInst] getMaster] getName])"
    }
    lassign $pin_box px0 py0 px1 py1
    set window [list [expr {$px0 - $margin}] [expr {$py0 - $margin}] [expr {$px1 + $margin}] [expr {$py1 + $margin}]]
    lappend windows [list $entry "pin access at $pin_name" $window {M2 M3 M4 M5}]
  } else {
    lassign $box x0 y0 x1 y1
    set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lappend windows [list $entry "mid-net" $window {M5 M6}]
  }
}

# windows by bins of 2 um, so that each shape is compared with the few windows near it
set bin [expr {2 * $dbu}]
set bins [dict create]
set index 0
foreach entry $windows {
  lassign [lindex $entry 2] x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx,$by" $index
    }
  }
  incr index
}
set layers_of_interest {M2 M3 M4 M5 M6}
set found [dict create]
proc consider {owner kind layer box} {
  global bins bin windows found layers_of_interest
  if {$layer ni $layers_of_interest} {
    return
  }
  lassign $box x0 y0 x1 y1
  set seen {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach index [dict get $bins "$bx,$by"] {
        if {$index in $seen} {
          continue
        }
        lappend seen $index
        set entry [lindex $windows $index]
        if {$layer in [lindex $entry 3] && [overlaps $box [lindex $entry 2]]} {
          dict lappend found $index [list $layer $owner $kind $box]
        }
      }
    }
  }
}
proc via_layer_boxes {via origin} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set shapes {}
    set bbox [$via getBBox]
    foreach shape [$via getBoxes] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getType] ne "ROUTING"} {
        continue
      }
      lappend shapes [list [[$shape getTechLayer] getName] [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}] \
        [expr {[$shape xMax] - [$bbox xMin]}] [expr {[$shape yMax] - [$bbox yMin]}]]
    }
    set via_cache($via) $shapes
  }
  set placed {}
  foreach shape $via_cache($via) {
    lassign $shape layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
  }
  return $placed
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set name [$net getName]
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock net" : ([$net isSpecial] ? "grid" : "signal net")}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach placed [via_layer_boxes $via [$shape getBox]] {
            consider $name "$kind via" [lindex $placed 0] [lrange $placed 1 end]
          }
        } else {
          consider $name $kind [[$shape getTechLayer] getName] [box_of [$shape getBox]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach placed [via_layer_boxes $via $sbox] {
          consider $name "grid via" [lindex $placed 0] [lrange $placed 1 end]
        }
      } else {
        consider $name "grid strap" [[$sbox getTechLayer] getName] [box_of $sbox]
      }
    }
  }
}
# cells' pins and obstructions on M2 and above, placed in the cell's orientation
proc placed_box {inst geometry} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [box_of [$inst getBBox]] x y
  lassign [box_of $geometry] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default {
      puts stderr "clock_layer_causes: [$inst getName] has orientation [$inst getOrient], not handled"
      exit 1
    }
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers_of_interest} {
          consider "[$inst getName]/[$mterm getName]" "cell pin" [$layer getName] [placed_box $inst $geometry]
        }
      }
    }
  }
  foreach geometry [$master getObstructions] {
    set layer [$geometry getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers_of_interest} {
      consider [$inst getName] "cell obstruction" [$layer getName] [placed_box $inst $geometry]
    }
  }
}

# the report: each wire, then what lies in its window, by layer and owner, the wire's own net apart
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Shapes around the wires counted against the clock-layer rule, from [file tail $rules_path] and $database; margin $margin_um um"
set index 0
foreach entry $windows {
  lassign $entry wire what window layers
  lassign $wire name layer length distance box
  puts $report ""
  puts $report [format "wire %d: %s %s %.3f um at %s %s, %s; window %s %s %s %s on %s" [expr {$index + 1}] $name $layer $length \
    [um [lindex $box 0]] [um [lindex $box 1]] $what {*}[lmap value $window {um $value}] [join $layers {, }]]
  set net [$block findNet $name]
  lassign $box x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set gap [expr {hypot(max(0, $px0 - $x1, $x0 - $px1), max(0, $py0 - $y1, $y0 - $py1))}]
    if {$gap <= 2 * $dbu} {
      puts $report [format "  pin of the net within 2 um: %s/%s (%s, %s) at %s %s %s %s, %.3f um from the wire" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [$iterm getIoType] \
        [um $px0] [um $py0] [um $px1] [um $py1] [expr {$gap / $dbu}]]
    }
  }
  set lines [dict create]
  if {[dict exists $found $index]} {
    foreach shape [dict get $found $index] {
      lassign $shape shape_layer owner kind shape_box
      if {$owner eq $name} {
        set owner "own net"
      }
      set key "$shape_layer $kind $owner"
      dict lappend lines $key $shape_box
    }
  }
  foreach key [lsort [dict keys $lines]] {
    set boxes [dict get $lines $key]
    set first [lindex $boxes 0]
    puts $report [format "  %s: %d shape(s), first %s %s %s %s" $key [llength $boxes] {*}[lmap value $first {um $value}]]
  }
  incr index
}
close $report
puts "clock_layer_causes: [llength $windows] wires, report $report_path"
