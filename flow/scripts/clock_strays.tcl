set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stray_limit [expr {40 * $dbu}]

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# the net above the buffers and inverters of a tree, with the number of inverters on the way
proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# leaf nets by root
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[register_pin $iterm]} {
      incr registers
    }
  }
  if {$registers > 0} {
    dict lappend leaves [tree_root $net] [list $net {*}[box_center [[$driver getInst] getBBox]]]
  }
}

# stray sinks
# the tree builder can put a register into a cluster whose leaf buffer stands far away (108 um in run r15, which broke the clock
# slew limit at that pin). such a register is moved to the nearest leaf net below the same root with the same polarity, which
# leaves its clock logically the same
set moved 0
set left 0
dict for {root nets} $leaves {
  foreach leaf $nets {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![register_pin $iterm]} {
        continue
      }
      lassign [box_center [$iterm getBBox]] x y
      set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$span <= $stray_limit} {
        continue
      }
      set best $net
      set best_span $span
      foreach other $nets {
        lassign $other other_net other_x other_y
        set other_span [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_span < $best_span} {
          set best $other_net
          set best_span $other_span
        }
      }
      if {$best eq $net} {
        incr left
        puts [format "clock_strays: %s stays %.1f um from the buffer of %s" [[$iterm getInst] getName] [expr {double($span) / $dbu}] [$net getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock_strays: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
        [expr {double($span) / $dbu}] [$best getName] [expr {double($best_span) / $dbu}]]
    }
  }
}
puts "clock_strays: $moved registers moved to a nearer leaf net, $left left farther than [expr {$stray_limit / $dbu}] um"
