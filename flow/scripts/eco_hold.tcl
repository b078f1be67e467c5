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

# cfg_clk delay chain
# the change chosen on the extracted clocks is made ahead of the repair, so that the repair sees the balanced trees.
# bypassed stages hand their loads to the net before them, and added stages go in front of the stage that drives the tree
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
set lag_before [expr {[mean_arrival cfg_clk] - [mean_arrival clk]}]
set channel [open $::env(NCE_CHAIN_IN)]
set bypassed [lassign [gets $channel] change]
close $channel
set chain_names {}
set chain_cells {}
foreach name $bypassed {
  set stage [$block findInst $name]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  lappend chain_names [$input getName]
}
if {$change > 0} {
  set net [[$block findBTerm cfg_clk] getNet]
  set last ""
  while {1} {
    set load [lindex [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]] 0]
    if {![string match cfg_clk_delay_* [[$load getInst] getName]]} {
      break
    }
    set last [$load getInst]
    set net [[$last findITerm Y] getNet]
  }
  set index 0
  for {set count 0} {$count < $change} {incr count} {
    while {[$block findInst cfg_clk_delay_$index] ne "NULL" || [$block findNet cfg_clk_delayed_$index] ne "NULL"} {
      incr index
    }
    set input [[$last findITerm A] getNet]
    set stage [odb::dbInst_create $block [$last getMaster] cfg_clk_delay_$index]
    set output [odb::dbNet_create $block cfg_clk_delayed_$index]
    $output setSigType CLOCK
    [$last findITerm A] disconnect
    [$last findITerm A] connect $output
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    $stage setLocation {*}[$last getLocation]
    $stage setPlacementStatus PLACED
    lappend chain_names [$input getName] [$output getName]
    lappend chain_cells cfg_clk_delay_$index
  }
}
set chain_nets {}
foreach name $chain_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set chain_nets $name $net
  }
}
puts [format "eco_hold: cfg_clk delay chain %+d stages, cfg_clk lags clk by %.1f ps before and %.1f ps after" \
  $change $lag_before [expr {[mean_arrival cfg_clk] - [mean_arrival clk]}]]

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
    if {[$net getSigType] eq "CLOCK" && ([$inst getName] ni $chain_cells || ![dict exists $chain_nets [$net getName]])} {
      error "eco_hold: [$inst getName] changed on clock net [$net getName]"
    }
    dict set touched [$net getName] $net
  }
}
set touched [dict merge $touched $chain_nets]
puts "eco_hold: $added cells added, [expr {[llength $changed] - $added}] cells resized or moved, [dict size $touched] nets rerouted"

# reroute the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# clock nets above the leaf level
# the incremental route gives some clock nets fresh guides on M2 to M4, so the guides of every such net are moved up again
# and its wires destroyed, and the detailed route below routes each of them again on its moved guides
source $::env(NCE_SCRIPTS)/clock_guides.tcl
source $::env(NCE_SCRIPTS)/clock_rows.tcl
foreach net $upper {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_hold: [llength $upper] clock nets above the leaf level rerouted"

# the router can stop with DRT-1231 on a pin of an untouched net next to the change. that net's wires are
# destroyed as well and the route is run again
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

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(NCE_DB_OUT)
