# detailed route of an ECO, shared by its two routed stages
# the tree's non-default rule (double spacing) is taken off every net that keeps its wires. on the unchanged base database
# of run r08 the router counted 78 spacing markers (25 on M1, 53 on M2, none over 0.14 um long), every one between a net
# with the rule and an M1 rail or a signal net, and kept all 78 through two iterations on wires that it was not asked to
# route. nets that are routed again keep the rule
# the router can stop with DRT-1231 on a pin of an untouched net next to the change; that net's wires are destroyed as well
# and the route is run again. a route that ends with markers has the wires of the small signal nets in each marker destroyed (see
# below), and is run once more on the guides that those nets keep; a clock net keeps its wires, since routed again on its guides it can take
# M2 to M4 (on r09's database the markers were 10 end-of-line keep-outs between a clock net's pin-access stack and a signal
# net's, and clknet_0_clock_coder0, routed again with the signal nets, came back with 1.04 um of M2)
# with recount set, markers left after that second round are counted once more by a third round that destroys no wire and
# runs the router's first iteration over the written wires. runs r12 and r13 ended the hold stage with an M2 short between
# table16/net7202 and net11212 beside hold11229 that the written wires do not have (they stand 0.08 um apart on that
# track), and the router run once more over r13's final database, with nothing destroyed, counted 0 markers on the whole
# block (trial T15). in run r14 the third round, within the hold stage, counted the same 2 markers as the second. the first and
# second rounds' reports are kept beside the stage's report. markers that the third round counts stand in the stage's report
proc eco_detailed_route {stage {recount 0}} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/${stage}_drc.rpt
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "$stage: non-default rule taken off $cleared nets that keep their wires"

  # each round is kept short, since each iteration walks the whole block and a marker that the router cannot mend would
  # hold it to the end: the first two rounds end after the router's iterations 0 and 1 (-droute_end_iter 1), the third after
  # iteration 0. the limit is named in every round because the router keeps the limit of the call before when none is
  # given; run r12 ran its second round so. the second round does not run the router's full sequence: its later iterations
  # take up every net in a marker's region, clock nets too, and in run r13 (64 iterations) the chain route came back with 13
  # clock nets changed and 2 of them on M2 and M4, with 66 markers against 64 after round 1, while the hold stage kept its 1
  # marker. holding every clock wire as obstructions during that round (trial T14 on r13's database) kept the clock wires but
  # let the signal nets run into them: the hold stage's first round, with the wires attached again, counted 71 markers, 41
  # of them shorts
  set last [expr {$recount ? 3 : 2}]
  for {set round 1} {1} {incr round} {
    set iterations [list -droute_end_iter [expr {$round == 3 ? 0 : 1}]]
    for {set attempt 1} {1} {incr attempt} {
      file delete -force $report
      if {![catch {detailed_route -output_drc $report -or_seed 7 -verbose 1 {*}$iterations} message]} {
        break
      }
      if {$attempt == 3 || ![string match *DRT-1231* $message]} {
        error $message
      }
      set channel [open $log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
      close $channel
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
          continue
        }
        puts "$stage: rerouting [[$iterm getNet] getName] for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }

    # markers and their nets
    set markers 0
    set nets [dict create]
    if {[file exists $report]} {
      set channel [open $report]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
          incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
          # of the marker's signal nets, those with at most 16 pins are routed again, and where every one has more, the one
          # with the fewest. in run r16 the second round routed again two nets of 69 and 65 loads spread over up to 13 by 30 um
          # of table T12, and their new wires left two shorts that sign-off found
          set small {}
          set smallest {}
          foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
              set net [$block findNet $name]
              if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
                if {$pins <= 16} {
                  lappend small $name $net
                }
                if {$smallest eq "" || $pins < [lindex $smallest 0]} {
                  set smallest [list $pins $name $net]
                }
              }
            }
          }
          if {[llength $small] > 0} {
            foreach {name net} $small {
              dict set nets $name $net
            }
          } elseif {$smallest ne ""} {
            dict set nets [lindex $smallest 1] [lindex $smallest 2]
          }
        }
      }
      close $channel
    } else {
      set channel [open $log]
      set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
      close $channel
      if {[llength $counts] == 0} {
        error "$stage: the router wrote neither a marker report nor a violation count"
      }
      set markers [lindex $counts end]
    }
    puts "$stage: detailed route round $round ends with $markers markers, [dict size $nets] signal nets to route again"
    if {$markers == 0 || $round == $last} {
      return $markers
    }
    if {[file exists $report]} {
      file copy -force $report $::env(REPORTS_DIR)/${stage}_drc_round$round.rpt
    }
    if {$round == 2} {
      # the third round destroys nothing
      continue
    }
    if {[dict size $nets] == 0} {
      puts "$stage: $markers markers name no signal net to route again; they stand"
      return $markers
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# wires of the clock nets
# the geometry of each clock net's wire: its segments merged into maximal runs on each layer and track, and its vias by name and
# place. the router writes an unchanged net's wire again with other segment breaks, so the runs are merged before they are compared
proc clock_wire_geometry {} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set geometry [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set geometry [$net getName] none
      continue
    }
    set runs [dict create]
    set vias {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
          lappend vias "via $name $x0 $y0 $x1 $y1"
        } elseif {$x1 - $x0 >= $y1 - $y0} {
          dict lappend runs "[[$shape getTechLayer] getName] h $y0 $y1" [list $x0 $x1]
        } else {
          dict lappend runs "[[$shape getTechLayer] getName] v $x0 $x1" [list $y0 $y1]
        }
      }
    }
    set merged {}
    dict for {key spans} $runs {
      set current {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$current ne "" && $low <= [lindex $current 1]} {
          lset current 1 [expr {max([lindex $current 1], $high)}]
        } else {
          if {$current ne ""} {
            lappend merged "$key $current"
          }
          set current [list $low $high]
        }
      }
      lappend merged "$key $current"
    }
    dict set geometry [$net getName] [lsort [concat $merged [lsort -unique $vias]]]
  }
  return $geometry
}

# the clock nets whose geometry differs between two readings; a net with no wire in the first reading is left out
proc changed_clock_wires {before after} {
  set changed {}
  dict for {name geometry} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne "none" && [dict get $before $name] ne $geometry} {
      lappend changed $name
    }
  }
  return $changed
}
