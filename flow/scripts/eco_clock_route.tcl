set_thread_count 8

# cfg_clk delay chain on the routed database, ahead of the hold repair
# the change chosen on the extracted clocks is made and routed here, so that the hold repair works on an extraction of the
# final clock wires. only the chain's own nets are routed again; every other clock net keeps the wires of the base route
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]
source $::env(NCE_SCRIPTS)/eco_route.tcl

set channel [open $::env(NCE_CHAIN_IN)]
set bypassed [lassign [gets $channel] change]
close $channel
if {$change == 0} {
  puts "eco_clock_route: cfg_clk delay chain unchanged, database written as it was read"
  write_db $::env(NCE_DB_OUT)
  exit
}

# placement before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# bypassed stages hand their loads to the net before them, and added stages go in front of the stage that drives the tree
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

# legalize the added stages only, each with a free site on either side, as for the hold buffers
source $::env(NCE_SCRIPTS)/padding.tcl
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
  }
}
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco_clock_route: $name moved or changed, though only the chain changes here"
  }
}

# the chain's nets are routed again on moved guides
set chain_nets {}
foreach name [lsort -unique $chain_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend chain_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
source $::env(NCE_SCRIPTS)/clock_guides.tcl
source $::env(NCE_SCRIPTS)/clock_rows.tcl
puts [format "eco_clock_route: cfg_clk delay chain %+d stages, %d chain nets routed again" $change [llength $chain_nets]]

# the chain's nets are routed on their moved guides alongside every other net's wires. a trial of the flow's method here, with the
# free M2 to M4 of an area 3 um round the chain's pins obstructed and every shape that other nets keep there left 0.04 um clear,
# gave the router 411 markers in its first iteration on r08's database, and was stopped
# strips on M2 to M4 across the gap between close pins of one chain net (clock_alone.tcl), as in the clock nets' first route, so
# that two pins of a chain net are not joined below M5. on r09's database the chain net routed again without them took 1.1 um of
# M4 from one stage's output to the next stage's input, 0.83 um away. the first route keeps such pins apart by its obstruction
# over the area, which the ECO does not have, so strips go between pins from 0.3 um apart. a strip may cross wires that other
# nets keep: the router then counts markers against the strip, routes the signal nets among them again, and leaves the clock
# nets' wires, whose markers go with the strips once the route ends
source $::env(NCE_SCRIPTS)/clock_alone.tcl
set strips [clock_pin_strips $chain_nets 0.3]
set obstructions {}
foreach layer {M2 M3 M4} {
  foreach strip $strips {
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip]
  }
}
puts "eco_clock_route: [llength $strips] strips between close pins of the chain nets on each of M2 to M4"
set geometry [clock_wire_geometry]
eco_detailed_route 7_eco_clock_route
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set changed [changed_clock_wires $geometry [clock_wire_geometry]]
puts "eco_clock_route: [llength $changed] clock nets outside the chain have wires of new geometry after the detailed route: $changed"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(NCE_DB_OUT)
