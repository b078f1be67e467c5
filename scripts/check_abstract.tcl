read_db $::env(NCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set width [expr {[$die xMax] - [$die xMin]}]

# pins and m7 obstructions of the abstract
set pins {}
set obstructions {}
set section ""
set input [open $::env(NCE_LEF)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set pins $name 1
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set section [expr {$name eq "M7" ? "m7" : "obs"}]
  } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "m7" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    lappend obstructions [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
}
close $input

# with NCE_BAD_INPUT=1 the whole block is obstructed on M7, as in the stock abstract, and the check must then fail
if {[info exists ::env(NCE_BAD_INPUT)] && $::env(NCE_BAD_INPUT)} {
  lappend obstructions [list 0 0 $width $height]
  puts "bad input: M7 obstructed over the whole block"
}

# reserved tracks from the m7 grid, each with the M7 spacing on both sides
set layer [$tech findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set slots {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  set x [expr {[lindex $tracks $index] - [$die xMin]}]
  lappend slots [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
}

# every reserved track open over the die height
set closed 0
foreach slot $slots {
  lassign $slot left right
  foreach box $obstructions {
    lassign $box x1 y1 x2 y2
    if {$x1 < $right && $x2 > $left && $y1 < $height && $y2 > 0} {
      incr closed
      break
    }
  }
}

# the rest of m7 obstructed
# only rectangles over the full die height count, so an obstruction cut into pieces along a track is read as open
set spans {}
foreach box $obstructions {
  lassign $box x1 y1 x2 y2
  if {$y1 <= 0 && $y2 >= $height} {
    lappend spans [list $x1 $x2]
  }
}
set spans [lsort -integer -index 0 $spans]
set gaps {}
set left 0
foreach slot [concat $slots [list [list $width $width]]] {
  if {[lindex $slot 0] > $left} {
    lappend gaps [list $left [lindex $slot 0]]
  }
  set left [lindex $slot 1]
}
set open 0
foreach gap $gaps {
  lassign $gap left right
  set reach $left
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 <= $reach && $x2 > $reach} {
      set reach $x2
    }
  }
  if {$reach < $right} {
    incr open
  }
}

# signal pins
set signals 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  if {![dict exists $pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}

set summary "[llength $slots] reserved M7 tracks ($closed obstructed), [llength $gaps] spaces between them ([expr {$open}] open), [expr {$signals - [llength $missing]}] of $signals signal ports as pins"
if {$closed || $open || [llength $missing]} {
  if {[llength $missing]} {
    append summary ", missing [lrange $missing 0 4]"
  }
  puts "check_abstract: FAIL $summary"
  exit 1
}
puts "check_abstract: PASS $summary"
