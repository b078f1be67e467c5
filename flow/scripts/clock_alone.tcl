# routing clock nets alone with M2 to M4 closed to them outside their pins, for the flow's detailed route
# the detailed router treats route guides as a cost, not a bound: routed alone on an empty block (r08's placement, guides moved up
# by clock_guides.tcl), the clock nets above the leaf level still took 35 runs on M2 to M4, one of them 14.8 um of M4. M2 to M4 are
# therefore obstructed, over an area, everywhere but in a window around each pin of the nets routed, while those nets are routed
# alone; the obstructions then go

# pin windows: each pin's box widened by 0.36 um, so that a run inside one is at most 0.94 um long across an input pin (0.216 um
# tall). windows of two pins of one net that would touch are cut apart midway between the pins, with a gap of up to 0.1 um: on
# r08's placement a clock gate and the buffer that it drives, two buffers on one net, or two stages of the cfg_clk chain stood so
# close that their windows joined, and the router ran 1.1 to 2 um of M2 or M3 from one pin to the other. a first version that also
# cut the windows of pins on different nets ended the clock route with 73 markers that the router did not clear
proc clock_pin_windows {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {round(0.36 * $dbu)}]
  set gap [expr {round(0.1 * $dbu)}]
  set pins {}
  set owners {}
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pins $pin
      lappend owners $net
      lappend windows [list [expr {max([$die xMin], [$box xMin] - $reach)}] [expr {max([$die yMin], [$box yMin] - $reach)}] \
        [expr {min([$die xMax], [$box xMax] + $reach)}] [expr {min([$die yMax], [$box yMax] + $reach)}]]
    }
  }
  set count [llength $windows]
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $windows $a] ax0 ay0 ax1 ay1
      lassign [lindex $windows $b] bx0 by0 bx1 by1
      if {[lindex $owners $a] ne [lindex $owners $b] || $ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
        continue
      }
      # the cut runs across the axis on which the two pins stand furthest apart
      lassign [lindex $pins $a] px0 py0 px1 py1
      lassign [lindex $pins $b] qx0 qy0 qx1 qy1
      set apart_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
      set apart_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
      if {max($apart_x, $apart_y) <= 0} {
        continue
      }
      if {$apart_x >= $apart_y} {
        set axis 0
        set apart $apart_x
        set first [expr {$px1 <= $qx0 ? $a : $b}]
      } else {
        set axis 1
        set apart $apart_y
        set first [expr {$py1 <= $qy0 ? $a : $b}]
      }
      set second [expr {$first == $a ? $b : $a}]
      set low [lindex $pins $first [expr {$axis + 2}]]
      set high [lindex $pins $second $axis]
      set half [expr {min($gap, $apart) / 2}]
      set middle [expr {($low + $high) / 2}]
      set window [lindex $windows $first]
      lset window [expr {$axis + 2}] [expr {min([lindex $window [expr {$axis + 2}]], $middle - $half)}]
      lset windows $first $window
      set window [lindex $windows $second]
      lset window $axis [expr {max([lindex $window $axis], $middle + $half)}]
      lset windows $second $window
    }
  }
  return $windows
}

# obstructions on the layers given over an area, everywhere but in the windows: the area is cut into bands between consecutive
# window edges in y, each band into the stretches that no window covers, and stretches of equal x span in consecutive bands are
# merged. returns the obstructions
proc obstruct_outside {windows area layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $area x_min y_min x_max y_max
  set inside {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x1 > $x_min && $x0 < $x_max && $y1 > $y_min && $y0 < $y_max} {
      lappend inside [list [expr {max($x0, $x_min)}] [expr {max($y0, $y_min)}] [expr {min($x1, $x_max)}] [expr {min($y1, $y_max)}]]
    }
  }
  set windows $inside
  set edges [list $y_min $y_max]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set by_bottom [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set tiles {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr {$index + 1}]]
    while {$next < [llength $by_bottom] && [lindex $by_bottom $next 1] <= $y0} {
      lappend active [lindex $by_bottom $next]
      incr next
    }
    set covering {}
    set still {}
    foreach window $active {
      if {[lindex $window 3] > $y0} {
        lappend still $window
        lappend covering [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set active $still
    set x $x_min
    foreach span [lsort -integer -index 0 $covering] {
      lassign $span left right
      if {$left > $x} {
        lappend tiles [list $x $y0 $left $y1]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x_max} {
      lappend tiles [list $x $y0 $x_max $y1]
    }
  }

  set merged {}
  set open [dict create]
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    set key "$x0,$x1"
    if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y0} {
      dict set open $key [list $x0 [lindex [dict get $open $key] 1] $x1 $y1]
    } else {
      if {[dict exists $open $key]} {
        lappend merged [dict get $open $key]
      }
      dict set open $key $tile
    }
  }
  lappend merged {*}[dict values $open]
  set obstructions {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    foreach tile $merged {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$tile]
    }
  }
  return $obstructions
}

# guides of the nets given are taken off and returned, so that the router leaves those nets alone; restore_guides puts them back
proc set_guides_aside {nets} {
  set aside {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides] > 0} {
      lappend aside [list $net $guides]
      $net clearGuides
    }
  }
  return $aside
}
proc restore_guides {aside} {
  foreach entry $aside {
    lassign $entry net guides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
}

# strips across the gap between two pins of one net that stand 0.9 to 2.5 um apart, on M2 to M4, midway between the pins and
# 0.05 um wide, reaching 0.5 um past both pins' windows. closer pins may be joined below M5 within the rule's 1 um. on r08's
# placement, with the windows of such pins kept apart, the router still ran 1.1 to 1.7 um of M2 or M3 from a clock gate's output to
# the buffer that it drives, or between two stages of the cfg_clk chain, through the window of the buffer's own output pin, which
# lies between them. strips between all pins of one net within 2.5 um, the closest 0.1 um apart, left the router 41 markers that it
# did not clear. far_um sets the least gap between the pins; the ECO, which has no obstruction over the area, gives a smaller one
proc clock_pin_strips {nets {far_um 0.9}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {round(0.36 * $dbu)}]
  set beyond [expr {round(0.5 * $dbu)}]
  set near [expr {round(2.5 * $dbu)}]
  set far [expr {round($far_um * $dbu)}]
  set width [expr {round(0.05 * $dbu)}]
  set strips {}
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set a 0} {$a < [llength $pins]} {incr a} {
      for {set b [expr {$a + 1}]} {$b < [llength $pins]} {incr b} {
        lassign [lindex $pins $a] px0 py0 px1 py1
        lassign [lindex $pins $b] qx0 qy0 qx1 qy1
        set apart_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
        set apart_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
        set apart [expr {hypot(max(0, $apart_x), max(0, $apart_y))}]
        if {$apart < $far || $apart > $near} {
          continue
        }
        set half [expr {$width / 2}]
        if {$apart_x >= $apart_y} {
          set middle [expr {($px1 <= $qx0 ? $px1 + $qx0 : $qx1 + $px0) / 2}]
          lappend strips [list [expr {$middle - $half}] [expr {max([$die yMin], min($py0, $qy0) - $reach - $beyond)}] \
            [expr {$middle + $half}] [expr {min([$die yMax], max($py1, $qy1) + $reach + $beyond)}]]
        } else {
          set middle [expr {($py1 <= $qy0 ? $py1 + $qy0 : $qy1 + $py0) / 2}]
          lappend strips [list [expr {max([$die xMin], min($px0, $qx0) - $reach - $beyond)}] [expr {$middle - $half}] \
            [expr {min([$die xMax], max($px1, $qx1) + $reach + $beyond)}] [expr {$middle + $half}]]
        }
      }
    }
  }
  return $strips
}

