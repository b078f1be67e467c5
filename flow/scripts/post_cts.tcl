source $::env(NCE_SCRIPTS)/clock_strays.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register clock pins of a tree, through its buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# macro clock pins
# each macro gets a copy of the leaf buffer that clocks the register nearest to its pin, fed from the same net, so it is clocked
# with its table's registers. the copy stands in the channel beside the pin
set index 0
foreach entry $::macro_clocks {
  lassign $entry name gated_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set gated [$block findNet $gated_name]
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest ""
  set distance inf
  foreach sink [tree_sinks $gated] {
    lassign [center [$sink getBBox]] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $sink
    }
  }
  set leaf [expr {$nearest eq "" ? $gated : [$nearest getNet]}]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    $pin connect $leaf
    puts "post_cts: $name on [$leaf getName]"
    continue
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] macro_clock_buffer_$index]
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s on a copy of %s beside it, next to %s" $name [[$driver getInst] getName] [[$nearest getInst] getName]]
  incr index
}

# cfg_clk tree
# buffers at the cfg_clk port bring its mean register arrival to that of clk at the slow corner, in steps of one buffer
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port [$block findBTerm cfg_clk]
set port_net [$port getNet]
lassign [center [$port getBBox]] port_x port_y
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lag [expr {[mean_arrival clk] - [mean_arrival cfg_clk]}]
puts [format "post_cts: cfg_clk lags clk by %.1f ps" $lag]
for {set step 0} {$lag > 0 && $step < 24} {incr step} {
  set buffer [odb::dbInst_create $block $delay_cell cfg_clk_delay_$step]
  set net [odb::dbNet_create $block cfg_clk_delayed_$step]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + 2 * $dbu}] $port_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous $lag
  set lag [expr {[mean_arrival clk] - [mean_arrival cfg_clk]}]
  if {-$lag > $previous} {
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set lag $previous
    break
  }
}
puts [format "post_cts: %d buffers at the cfg_clk port, cfg_clk lags clk by %.1f ps" $step $lag]

# timing repair
# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(NCE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
