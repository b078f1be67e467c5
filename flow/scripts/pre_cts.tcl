source $::env(NCE_SCRIPTS)/padding.tcl

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked well before their registers. each clock pin is taken off its
# table's gated clock here and hung on that table's register tree after the tree is built
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::macro_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::macro_clocks] macro clock pins disconnected"
