set database [expr {[info exists ::env(NCE_DB)] ? $::env(NCE_DB) : "build/flow/results/asap7/nce/base/6_final.odb"}]
set report_path [expr {[info exists ::env(NCE_REPORT)] ? $::env(NCE_REPORT) : "build/reports/rule_check.rpt"}]
set clock_ports [expr {[info exists ::env(NCE_CLOCK_PORTS)] ? $::env(NCE_CLOCK_PORTS) : "clk cfg_clk"}]

if {[catch {read_db $database} message]} {
  puts stderr "rule_check: cannot read $database: $message"
  foreach rule {padding reserved_m7 clock_layers} {
    puts "RULE $rule unchecked"
  }
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Rule check of $database"
set unchecked {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# layer shapes of a via placed at its bounding box, kept for the layers asked for
# the relative shapes are cached for each via, since a routed block places the same few vias many times
proc via_boxes {via box layers} {
  global via_cache
  if {![info exists via_cache($via,$layers)]} {
    set shapes {}
    foreach shape [$via getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend shapes [list $layer \
          [expr {[$shape xMin] - [[$via getBBox] xMin]}] [expr {[$shape yMin] - [[$via getBBox] yMin]}] \
          [expr {[$shape xMax] - [[$via getBBox] xMin]}] [expr {[$shape yMax] - [[$via getBBox] yMin]}]]
      }
    }
    set via_cache($via,$layers) $shapes
  }
  set placed {}
  foreach shape $via_cache($via,$layers) {
    lassign $shape layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
      [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
  }
  return $placed
}

# padding
# a flip-flop is any DFF*, SDF* or ASYNC_DFF* master. fill, decap and tap cells may stand in the gap
set rows [$block getRows]
if {[llength $rows] == 0} {
  lappend unchecked padding
  puts stderr "rule_check: the block has no rows"
} else {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  set macros {}
  set padded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    if {[$master isBlock]} {
      lappend macros [list $inst $box]
      continue
    }
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} {
      for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
        dict lappend bins "$y,$column" [list $inst $box]
      }
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]] || $signals >= 5} {
      lappend padded [list $inst $box]
    }
  }

  set padding 0
  foreach entry $padded {
    lassign $entry inst box
    lassign $box x0 y0 x1 y1
    foreach side {left right} {
      if {$side eq "left"} {
        set strip [list [expr {$x0 - $site_width}] $y0 $x0 $y1]
      } else {
        set strip [list $x1 $y0 [expr {$x1 + $site_width}] $y1]
      }
      set candidates $macros
      for {set y $y0} {$y < $y1} {incr y $row_height} {
        for {set column [expr {[lindex $strip 0] / $bin}]} {$column <= ([lindex $strip 2] - 1) / $bin} {incr column} {
          if {[dict exists $bins "$y,$column"]} {
            lappend candidates {*}[dict get $bins "$y,$column"]
          }
        }
      }
      set seen {}
      foreach candidate $candidates {
        lassign $candidate other other_box
        lassign $strip sx0 sy0 sx1 sy1
        lassign $other_box ox0 oy0 ox1 oy1
        if {$other eq $inst || $other in $seen || $ox1 <= $sx0 || $ox0 >= $sx1 || $oy1 <= $sy0 || $oy0 >= $sy1} {
          continue
        }
        lappend seen $other
        incr padding
        puts $report [format "padding %s (%s) %s neighbour %s (%s) at %.3f %.3f" \
          [$inst getName] [[$inst getMaster] getName] $side [$other getName] [[$other getMaster] getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      }
    }
  }
  puts $report "padding: [llength $padded] flip-flops and cells with five or more signal pins, one site of [expr {double($site_width) / $dbu}] um each side,\
    FILLER*, DECAP* and TAPCELL* allowed in the gap, $padding violations"
}

# reserved m7 tracks
# every fourth track from the first of the database's M7 grid, checked against wires, vias, pins and fill of every net
set m7 [$tech findLayer M7]
set grid [expr {$m7 eq "NULL" ? "NULL" : [$block findTrackGrid $m7]}]
if {$m7 eq "NULL" || $grid eq "NULL"} {
  lappend unchecked reserved_m7
  puts stderr "rule_check: no M7 layer or no M7 track grid"
} else {
  set vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
  }
  set guarded {M7 V6 V7}
  puts $report "reserved_m7: [llength $reserved] of [llength $tracks] tracks, first at [expr {double([lindex $reserved 0]) / $dbu}] um"

  set reserved_m7 0
  set shapes {}
  foreach net [$block getNets] {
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
            foreach via_shape [via_boxes $via [$shape getBox] $guarded] {
              lappend shapes [list [$net getName] wire $via_shape]
            }
          } elseif {[[$shape getTechLayer] getName] eq "M7"} {
            lappend shapes [list [$net getName] wire [list M7 {*}[box_of [$shape getBox]]]]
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
          foreach via_shape [via_boxes $via $sbox $guarded] {
            lappend shapes [list [$net getName] "special wire" $via_shape]
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$net getName] "special wire" [list M7 {*}[box_of $sbox]]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $guarded} {
          lappend shapes [list [$bterm getName] pin [list [[$box getTechLayer] getName] {*}[box_of $box]]]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "M7"} {
      set rect [$fill getRect]
      lappend shapes [list fill fill [list M7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }

  foreach entry $shapes {
    lassign $entry owner kind shape
    lassign $shape layer x0 y0 x1 y1
    set low [expr {$vertical ? $x0 : $y0}]
    set high [expr {$vertical ? $x1 : $y1}]
    set index [lsearch -integer -sorted -bisect $reserved $high]
    if {$index >= 0 && [lindex $reserved $index] >= $low} {
      set track [lindex $reserved $index]
      incr reserved_m7
      puts $report [format "reserved_m7 %s %s on %s over the track at %.3f: %.3f %.3f %.3f %.3f" \
        $kind $owner $layer [expr {double($track) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
  puts $report "reserved_m7: [llength $shapes] shapes on M7, V6 and V7, $reserved_m7 violations"
}

# clock layers
# the tree is traced from the clock ports through buffers, inverters and clock gates. a net that drives one of them is above the leaf level,
# except where the cell's output drives nothing (the tree builder's dummy loads)
set m5 [$tech findLayer M5]
set missing {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend missing $port
  }
}
if {$m5 eq "NULL" || $m7 eq "NULL" || [llength $missing] > 0} {
  lappend unchecked clock_layers
  puts stderr "rule_check: no M5 or M7 layer, or no clock port named $missing"
} else {
  set queue {}
  foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend queue $net
    }
  }
  set traced [dict create]
  set upper {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $traced $net]} {
      continue
    }
    dict set traced $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set through [regexp {^(BUF|INV|CKINV|HB)} $name]
      if {[regexp {^ICG} $name] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set through 1
      }
      if {!$through} {
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" \
            && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength $outputs] > 0 && $net ni $upper} {
        lappend upper $net
      }
      lappend queue {*}$outputs
    }
  }

  set m5_level [$m5 getRoutingLevel]
  set m7_level [$m7 getRoutingLevel]
  set allowance $dbu
  set clock_layers 0
  set nets_in_error {}

  foreach net $upper {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [box_of [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [box_of $box]
        }
      }
    }

    # runs of consecutive segments on one layer, cut at each via and each new path
    set runs {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getSWires]] == 0} {
        lappend unchecked clock_layers
        puts stderr "rule_check: clock net [$net getName] has no routing"
      }
    } else {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        set run {}
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            if {$run ne ""} {
              lappend runs $run
            }
            set run {}
            continue
          }
          set layer [$shape getTechLayer]
          set box [box_of [$shape getBox]]
          lassign $box x0 y0 x1 y1
          set length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
          if {$run ne "" && [lindex $run 0] ne $layer} {
            lappend runs $run
            set run {}
          }
          if {$run eq ""} {
            set run [list $layer $length $box]
          } else {
            lassign $run run_layer run_length run_box
            lassign $run_box rx0 ry0 rx1 ry1
            set run [list $layer [expr {$run_length + $length}] \
              [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]]
          }
        }
        if {$run ne ""} {
          lappend runs $run
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set box [box_of $sbox]
          lassign $box x0 y0 x1 y1
          lappend runs [list [$sbox getTechLayer] [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}] $box]
        }
      }
    }

    foreach run $runs {
      lassign $run layer length box
      set level [$layer getRoutingLevel]
      if {$level >= $m5_level && $level <= $m7_level} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set nearest inf
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set dx [expr {max(0, $px0 - $x1, $x0 - $px1)}]
        set dy [expr {max(0, $py0 - $y1, $y0 - $py1)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
      }
      if {$level < $m5_level && $length <= $allowance && $nearest <= $allowance} {
        continue
      }
      incr clock_layers
      if {[$net getName] ni $nets_in_error} {
        lappend nets_in_error [$net getName]
      }
      puts $report [format "clock_layers %s %s wire of %.3f um, %.3f um from a pin: %.3f %.3f %.3f %.3f" \
        [$net getName] [$layer getName] [expr {double($length) / $dbu}] [expr {double($nearest) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
  puts $report "clock_layers: [dict size $traced] clock nets, [llength $upper] above the leaf level, $clock_layers violations"
  if {[llength $nets_in_error] > 0} {
    puts $report "clock_layers nets: [join $nets_in_error { }]"
  }
}

# summary
set failed 0
foreach rule {padding reserved_m7 clock_layers} {
  if {$rule in $unchecked || ![info exists $rule]} {
    set line "RULE $rule unchecked"
    set failed 1
  } else {
    set line "RULE $rule [set $rule]"
    if {[set $rule] != 0} {
      set failed 1
    }
  }
  puts $line
  puts $report $line
}
close $report
exit $failed
