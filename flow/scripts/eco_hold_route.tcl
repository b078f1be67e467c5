set_thread_count 8

# detailed route of the hold repair, in a process of its own
# the hold stage writes its database right after the incremental global route, and this process reads it. within the hold
# repair's process, the rounds of runs r12 to r14 counted shorts that a router pass in a process of its own did not count over
# the same wires (trials T15 and E3)
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]
source $::env(NCE_SCRIPTS)/eco_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets
# every clock net keeps its wires, so the clock arrivals stay those of the extraction that the repair used. the guides of the
# clock nets above the leaf level are moved up again all the same, in case the router takes up a clock wire beside a change
source $::env(NCE_SCRIPTS)/clock_guides.tcl
source $::env(NCE_SCRIPTS)/clock_rows.tcl
set geometry [clock_wire_geometry]
# this is the ECO's last route, so markers left after its second round are counted again over the written wires
eco_detailed_route 7_eco_hold_route 1
set changed [changed_clock_wires $geometry [clock_wire_geometry]]
puts "eco_hold_route: [llength $changed] clock nets have wires of new geometry after the detailed route: $changed"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(NCE_DB_OUT)
