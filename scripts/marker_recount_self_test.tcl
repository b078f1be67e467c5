# bad input for the ECO's marker recount
# the hold stage's last route round (the third round of eco_detailed_route in flow/scripts/eco_route.tcl) destroys no wire
# and runs the router's iteration 0 over the written wires, and its count is the ECO's marker count. this script gives that
# call a routed database with one short made on purpose and passes only if the router counts a short that names both nets.
# the short: on the first M2 track, in order of track, where a signal net's M2 run ends less than 0.3 um before another
# signal net's begins, the first run is extended over the start of the second. the database is read from NCE_DB and not
# written; the router's report goes to NCE_REPORT. it needs about 24 GB and ten minutes at eight threads
set_thread_count 8
read_db $::env(NCE_DB)
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]

# M2 runs of the signal nets, by track
set tracks [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m2} {
        continue
      }
      set box [$shape getBox]
      if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
        dict lappend tracks [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $net]
      }
    }
  }
}
puts "marker_recount_self_test: M2 runs of signal nets on [dict size $tracks] tracks"

set found {}
foreach track [lsort -integer -index 0 [dict keys $tracks]] {
  set runs [lsort -integer -index 0 [dict get $tracks $track]]
  for {set i 1} {$i < [llength $runs]} {incr i} {
    lassign [lindex $runs [expr {$i - 1}]] x0 x1 first
    lassign [lindex $runs $i] y0 y1 second
    if {$first ne $second && $y0 > $x1 && $y0 - $x1 < 300} {
      set found [list $track $x1 $y0 $first $second]
      break
    }
  }
  if {$found ne ""} {
    break
  }
}
if {$found eq ""} {
  error "marker_recount_self_test: no two signal nets' M2 runs end and begin within 0.3 um on one track"
}
lassign $found track end start first second
lassign $track low high
set y [expr {($low + $high) / 2}]
set half [expr {($high - $low) / 2}]

# the extension, written on a net of its own and appended to the first net's wire
set probe [odb::dbNet_create $block marker_recount_probe]
set wire [odb::dbWire_create $probe]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint [expr {$end - $half}] $y
$encoder addPoint [expr {$start + $half + 20}] $y
$encoder end
[$first getWire] append $wire
odb::dbNet_destroy $probe
puts [format "marker_recount_self_test: M2 run of %s extended from x %.3f to %.3f um at y %.3f um, over the start of %s at x %.3f um" \
  [$first getName] [expr {$end / 1000.0}] [expr {($start + 2 * $half + 20) / 1000.0}] [expr {$y / 1000.0}] \
  [$second getName] [expr {$start / 1000.0}]]

# the third round's call
remove_fillers
file delete -force $::env(NCE_REPORT)
detailed_route -output_drc $::env(NCE_REPORT) -or_seed 7 -verbose 1 -droute_end_iter 0

set markers 0
set named 0
if {![file exists $::env(NCE_REPORT)]} {
  error "marker_recount_self_test: the router wrote no marker report"
}
set channel [open $::env(NCE_REPORT)]
set type ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names [string map {\\ {}} $name]
      }
    }
    if {$type eq "Short" && [$first getName] in $names && [$second getName] in $names} {
      incr named
    }
  }
}
close $channel
if {$named == 0} {
  error "marker_recount_self_test: FAIL, the router counted $markers markers and no short between [$first getName] and [$second getName]"
}
puts "MARKER RECOUNT SELF-TEST PASS: the router counted $markers markers, $named of them a short between [$first getName] and [$second getName]"
