read_db $::env(NCE_SCAN_DB)
set block [ord::get_db_block]

# tie the flop's scan input low, so that its chain loses everything ahead of it
set flop [$block findInst $::env(NCE_SCAN_FLOP)]
if {$flop eq "NULL"} {
  puts "tie_off: no instance $::env(NCE_SCAN_FLOP)"
  exit 1
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_tie_off]
set low [odb::dbNet_create $block scan_tie_off_low]
[$tie findITerm L] connect $low
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $low
puts "tie_off: SI of [$flop getName] tied low"

write_db $::env(NCE_SCAN_OUT)
