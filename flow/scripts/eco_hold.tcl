set_thread_count 8

# fast corner only
# with both corners loaded, cfg_clk takes the slow corner's latency at the fast one too and the crossings from clk look safe
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]

# constraints and parasitics
# the routed database was extracted in a session of its own, and the functional mode's constraints are read as at sign-off
read_spef $::env(NCE_SPEF_IN)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(NCE_SDC)
read_spef $::env(NCE_SPEF_IN)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# placement before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the margin covers the few ps between this extraction and sign-off's
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 1 -verbose

# legalize new cells only
# unchanged cells are locked so that hold buffers settle into free sites and no other cell moves
source $::env(NCE_SCRIPTS)/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized and moved cells
set added 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco_hold: [$inst getName] changed on clock net [$net getName]"
    }
    dict set touched [$net getName] $net
  }
}
puts "eco_hold: $added cells added, [expr {[llength $changed] - $added}] cells resized or moved, [dict size $touched] nets rerouted"

# reroute the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# the router can stop with DRT-1231 on a pin of an untouched net next to the change. that net's wires are
# destroyed as well and the route is run again
if {[dict size $touched] > 0} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_hold_drc.rpt -or_seed 7 -verbose 1} message]} {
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
      puts "eco_hold: rerouting [[$iterm getNet] getName] for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(NCE_DB_OUT)
