set block [ord::get_db_block]
set tech [ord::get_db_tech]

# clock nets above the leaf level
# traced from the clock ports through buffers, inverters and clock gates, as the rule check does. the global router keeps only nets
# without a register clock pin on the clock layers, so a net that drives both a clock gate and registers, or one that it
# found no room for, can leave guides on M2 to M4
set queue {}
foreach port {clk cfg_clk} {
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
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" \
          && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
        if {$net ni $upper} {
          lappend upper $net
        }
        lappend queue [$output getNet]
      }
    }
  }
}

# guides moved up
# runs on M2 and M4 go to M6 and runs on M3 to M5, so each keeps its direction. every pin keeps a via stack in the gcell of its M1
# guide, or of the port, with M5 and M6 there to join the moved runs
set lower {M2 M6 M3 M5 M4 M6}
set stack {M2 M3 M4 M5 M6}
set above {M2 M3 M3 M4 M4 M5 M5 M6 M6 M6}
set moved 0
foreach net $upper {
  set ports {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set at_port 0
    foreach port $ports {
      lassign $port x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set at_port 1
      }
    }
    if {$layer eq "M1" || $at_port} {
      foreach stack_layer $stack {
        lappend boxes [list $stack_layer {*}$corners [dict get $above $stack_layer]]
      }
    } elseif {[dict exists $lower $layer]} {
      set layer [dict get $lower $layer]
      lappend boxes [list $layer {*}$corners $layer]
      odb::dbGuide_destroy $guide
      incr moved
    }
  }
  foreach entry [lsort -unique $boxes] {
    lassign $entry layer x_low y_low x_high y_high via_layer
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x_low $y_low $x_high $y_high] false
  }
}
puts "clock_guides: $moved guides on M2 to M4 moved up on [llength $upper] clock nets above the leaf level"
