# a net that carries the name of an instance makes the written netlist illegal verilog,
# so each such net is renamed with a suffix; no cell, wire or via changes
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename "${name}_net"
  incr renamed
}
puts "eco_names: $renamed nets renamed"

write_db $::env(NCE_DB_OUT)
