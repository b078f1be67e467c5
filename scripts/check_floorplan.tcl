set results $::env(NCE_RESULTS)
set odb_file [expr {[info exists ::env(NCE_ODB)] ? $::env(NCE_ODB) : "$results/3_3_place_gp.odb"}]
set misses 0

proc result {ok name text} {
  global misses
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "MISS"}] $name $text]
  if {!$ok} {
    incr misses
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5 NCE_UTILIZATION 0.56 NCE_ASPECT 1.4} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  result [expr {$value eq $wanted}] setting "$key = $value (wanted $wanted)"
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# synthesized area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}
set synth_units [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
set synth_area [expr {$synth_area / $synth_units / $synth_units}]

read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# deliberately wrong placement
# with NCE_BAD_INPUT=1 the westmost macro is turned and moved, and the check must then fail
if {[info exists ::env(NCE_BAD_INPUT)] && $::env(NCE_BAD_INPUT)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend spoiled [list [[$inst getBBox] xMin] $inst]
    }
  }
  set west [lindex [lsort -integer -index 0 $spoiled] 0 1]
  $west setPlacementStatus PLACED
  $west setOrient R0
  $west setLocation [[$west getBBox] xMin] [expr {[[$west getBBox] yMin] - 20 * [$block getDbUnitsPerMicron]}]
  puts "bad input: [$west getName] turned to R0 and moved 20 um south"
}

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($die_ratio - 1.4) < 0.01}] outline [format "die %.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $die_ratio]
result [expr {abs($core_ratio - 1.4) < 0.01}] outline [format "core %.3f x %.3f um, %.3f:1" [microns [$core dx]] [microns [$core dy]] $core_ratio]

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilization [expr {$synth_area / $core_area}]
result [expr {abs($floorplan_utilization - 0.56) < 0.005}] utilization [format "%.2f%% at the floorplan (%.1f um2 of synthesized cells and macros)" [expr {100 * $floorplan_utilization}] $synth_area]
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
puts [format "     %-12s %.2f%% as placed (cells, taps and macros)" utilization [expr {100 * $placed_area / $core_area}]]

# macro row
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
result [expr {[llength $macros] == 8}] macros "[llength $macros] macros"
set index 0
foreach inst $macros {
  set box [$inst getBBox]
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  set top_gap [microns [expr {[$core yMax] - [$box yMax]}]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {[$inst getOrient] eq $wanted && $top_gap >= 0 && $top_gap < 0.1 && $inside}] macro \
    [format "%s %s at %.3f %.3f, %.3f um below the core top" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $top_gap]
  if {$index > 0} {
    set space [microns [expr {[$box xMin] - [[[lindex $macros [expr {$index - 1}]] getBBox] xMax]}]]
    if {$index % 2} {
      result [expr {$space >= 14 && $space <= 18.05}] channel [format "%.2f um between %s and %s" $space [[lindex $macros [expr {$index - 1}]] getName] [$inst getName]]
    } else {
      result [expr {$space >= 1}] gap [format "%.2f um back to back" $space]
    }
  }
  incr index
}
set order [lmap inst $macros {regexp -inline {(?:u_t|table)[0-9]+} [$inst getName]}]
result [expr {[join $order] eq "table4 table8 table12 table12 table16 table16 table20 table20" || [join $order] eq "u_t4 u_t8 u_t12 u_t12 u_t16 u_t16 u_t20 u_t20"}] order [join $order]

# keep-outs
# rows are the only legal sites, so none may reach into a macro's halo. cells are counted as well once legalized
set units [$block getDbUnitsPerMicron]
set margin_x [expr {round($halo_x * $units)}]
set margin_y [expr {round($halo_y * $units)}]
proc near {box macros margin_x margin_y} {
  set count 0
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin_x && [$box xMin] < [$keep xMax] + $margin_x && [$box yMax] > [$keep yMin] - $margin_y && [$box yMin] < [$keep yMax] + $margin_y} {
      incr count
    }
  }
  return $count
}
set rows 0
foreach row [$block getRows] {
  incr rows [near [$row getBBox] $macros $margin_x $margin_y]
}
result [expr {$rows == 0}] keep-out "$rows rows within $halo_x x $halo_y um of a macro"
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr cells [near [$inst getBBox] $macros $margin_x $margin_y]
  }
}
if {[string match *_gp* [file tail $odb_file]]} {
  puts "     keep-out     $cells cells within the halos before legalization"
} else {
  result [expr {$cells == 0}] keep-out "$cells cells within $halo_x x $halo_y um of a macro"
}

# pin sides
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    m_axis_* { set wanted east }
    scan_* { set wanted south }
    default { set wanted west }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend wrong "$name ($side)"
  }
}
result [expr {![llength $wrong] && !$unplaced}] pins "[llength $wrong] on the wrong side, $unplaced unplaced [lrange $wrong 0 4]"

# reserved tracks
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set expected {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  lappend expected [lindex $tracks $index]
}
result [expr {[lsort -integer $reserved] eq $expected}] tracks "[llength $reserved] M7 blockages over the die, [llength $expected] reserved tracks"

# scan chains
# a link is followed through buffers to the one scan input, lockup latch or scan output that it reaches
proc reached {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list out [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A" && [string match BUF* $master] && $depth < 16} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[reached $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc follow {net} {
  set length 0
  while {$net ne "NULL" && $length < 100000} {
    set found [reached $net 0]
    if {[llength $found] != 1} {
      return [list $length ""]
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      out { return [list $length $object] }
      flop { incr length; set net [[$object findITerm QN] getNet] }
      latch { set net [[$object findITerm Q] getNet] }
    }
  }
  return [list $length ""]
}
set lengths {}
set ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [follow [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]] length end
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend ends $chain
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {![llength $ends] && $spread <= 10 && [tcl::mathfunc::min {*}$lengths] > 0}] scan \
  "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength $ends] not reaching their scan_out"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
