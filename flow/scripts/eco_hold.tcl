set_thread_count 8

# fast corner only
# with both corners loaded, cfg_clk takes the slow corner's latency at the fast one too and the crossings from clk look safe
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]
source $::env(NCE_SCRIPTS)/eco_route.tcl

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

# clock balance as the repair sees it
# the cfg_clk delay chain was changed and routed in the stage before, and this extraction holds its final wires
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![[[ord::get_db] findMaster $cell] isBlock]} {
      set edge [expr {[regexp {^(DFFL|SDFL)} $cell] ? "fall" : "rise"}]
      lappend arrivals [get_property $pin arrival_max_$edge]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
puts [format "eco_hold: cfg_clk lags clk by %.1f ps at FF on the extraction of the routed clocks" \
  [expr {[mean_arrival cfg_clk] - [mean_arrival clk]}]]

# the margin covers the few ps between this extraction and sign-off's
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 1 -verbose

# legalize new cells only
# unchanged cells are locked so that hold buffers settle into free sites and no other cell moves. every added cell keeps a free
# site on each side: in run r08 a hold buffer that abutted a neighbour left the router an M2 short at its output pin
source $::env(NCE_SCRIPTS)/padding.tcl
set padded_added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
    incr padded_added
  }
}
puts "eco_hold: one free site kept each side of $padded_added added cells"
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

# the database goes to the route stage, which reads it in a process of its own
write_db $::env(NCE_DB_OUT)
