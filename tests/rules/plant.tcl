read_db $::env(NCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set fault $::env(NCE_FAULT)

proc first_flop {block} {
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no flip-flop in the block"
}

switch $fault {
  padding {
    # an inverter or two-input gate is moved against the right side of a flip-flop
    set flop [first_flop $block]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(INV|NAND2|NOR2|AND2|OR2)} $name] && [$inst getName] ne [$flop getName]} {
        set mover $inst
        break
      }
    }
    set box [$flop getBBox]
    $mover setOrient [$flop getOrient]
    $mover setLocation [$box xMax] [$box yMin]
    puts "PLANTED right neighbour [$mover getName] ("
  }
  reserved_m7 {
    # a new net with a 2 um M7 wire on the fourth reserved track from the die's centre
    set layer [$tech findLayer M7]
    set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set index [lsearch -integer -sorted -bisect $tracks $middle_x]
    set x [lindex $tracks [expr {$index - $index % 4}]]
    set net [odb::dbNet_create $block planted_m7]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $middle_y
    $encoder addPoint $x [expr {$middle_y + 2 * $dbu}]
    $encoder end
    puts "PLANTED wire planted_m7 on M7 over the track at [format %.3f [expr {double($x) / $dbu}]]"
  }
  clock_layers {
    # a 3 um M3 wire, far from any pin, is added to the net of the first clock port
    set port [lindex [expr {[info exists ::env(NCE_CLOCK_PORTS)] ? $::env(NCE_CLOCK_PORTS) : "clk"}] 0]
    set net [[$block findBTerm $port] getNet]
    set x [expr {$middle_x + 3 * $dbu}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $x $middle_y
    $encoder addPoint $x [expr {$middle_y + 3 * $dbu}]
    $encoder end
    puts "PLANTED [$net getName] M3 wire of 3.000 um"
  }
  no_m7_tracks {
    set grid [$block findTrackGrid [$tech findLayer M7]]
    odb::dbTrackGrid_destroy $grid
    puts "PLANTED RULE reserved_m7 unchecked"
  }
  pins {
    # the first west-edge port is moved to the east edge, keeping its layer and size
    set port [lindex [expr {[info exists ::env(NCE_PIN_SIDES)] ? $::env(NCE_PIN_SIDES) : "clk west"}] 0]
    foreach bterm [$block getBTerms] {
      if {[string match $port [$bterm getName]]} {
        break
      }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set depth [$box getDX]
    set width [$box getDY]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $middle_y [$die xMax] [expr {$middle_y + $width}]
    $bpin setPlacementStatus PLACED
    puts "PLANTED FAIL [$bterm getName] is on the east edge"
  }
  slvt {
    # every other logic cell is swapped to its SLVT twin, which shares the footprint
    if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
      read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regsub {_(R|L)$} $name _SL twin]} {
        continue
      }
      if {[incr count] % 2 == 0 && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
      }
    }
    puts "PLANTED FAIL SLVT share"
  }
  skew {
    # a chain of four delay cells is put in front of one flip-flop's clock pin
    set flop [first_flop $block]
    foreach iterm [$flop getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    set net [$clock_pin getNet]
    set master [$db findMaster HB4xp67_ASAP7_75t_R]
    set box [$flop getBBox]
    $clock_pin disconnect
    for {set stage 0} {$stage < 4} {incr stage} {
      set delay [odb::dbInst_create $block $master planted_delay_$stage]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block planted_clock_$stage]
      [$delay findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "PLANTED skew at the registers"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(NCE_OUT)
