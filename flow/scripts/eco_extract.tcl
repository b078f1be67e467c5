foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(NCE_DB_IN)
set block [ord::get_db_block]

# net names
# a net that carries the name of an instance makes the written netlist illegal verilog and loses its wires when a spef is read,
# so each such net is renamed with a suffix
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "eco_extract: $renamed nets renamed"

# the database is written ahead of the extraction, which drops the router's patches
write_db $::env(NCE_DB_OUT)

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NCE_SPEF_OUT)
