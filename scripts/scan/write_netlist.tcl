read_db $::env(NCE_SCAN_DB)
set block [ord::get_db_block]
set out $::env(NCE_SCAN_OUT)
set chains 16

write_verilog $out/netlist.v

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# trace every chain from its scan output back to a scan input
# buffers and inverters that repair or hold fixing put on a shift path are passed, and every inverter and QN counts
set broken 0
set on_chain [dict create]
set description [open $out/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set members {}
  set flops 0
  set latches 0
  set inversions 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "an unconnected pin"
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} {
        set fault "port $port"
      }
      break
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      set fault "undriven net [$net getName]"
      break
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $on_chain $name]} {
      set fault "$name, which is already on chain [dict get $on_chain $name]"
      break
    }
    if {[string match SDFH* $master] && $pin eq "QN"} {
      set members [linsert $members 0 "flop $name"]
      dict set on_chain $name $chain
      incr flops
      incr inversions
      set net [input_net $inst SI]
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      set members [linsert $members 0 "latch $name"]
      dict set on_chain $name $chain
      incr latches
      set net [input_net $inst D]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [input_net $inst A]
    } else {
      set fault "$name ($master, pin $pin)"
    }
  }
  if {$fault ne ""} {
    puts $description "chain $chain broken at $fault"
    puts "scan: chain $chain is broken at $fault"
    incr broken
    continue
  }
  puts $description "chain $chain flops $flops latches $latches inversions $inversions"
  foreach member $members {
    puts $description "  $member"
  }
}

# flops on no chain
set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$unchained < 10} {
      puts "scan: [$inst getName] is on no chain"
    }
    incr unchained
  }
}
puts $description "unchained $unchained"
close $description
puts "scan: [dict size $on_chain] flops and latches traced, $unchained flops on no chain, $broken chains broken"
if {$broken > 0 || $unchained > 0} {
  exit 1
}
