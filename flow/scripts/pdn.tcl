set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# the m5 straps and the via stacks from m5 to m8 stand on the second m7 track after each reserved one, so no supply shape touches a reserved track
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set period [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set stack_x [expr {[lindex $tracks 2] + $period * int(ceil(double([$core xMin] + $dbu - [lindex $tracks 2]) / $period))}]
set m5_offset [expr {double($stack_x - [$core xMin]) / $dbu}]
set m5_pitch [expr {21.0 * $period / $dbu}]
set m5_spacing [expr {double($period) / $dbu - 0.120}]

# m8 centres sit midway between the m6 pairs, so the m6 landing pad of every stack stays clear of the m6 straps
set m6_pitch 5.4
set m6_offset 0.513
set m8_offset [expr {$m6_offset + 0.672 + ($m6_pitch - 0.672) / 2.0 - 0.8}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing [expr {$m6_pitch - 1.6}] -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# eight rows of cuts keep every m6 shape of a stack at 0.614 um or less, within the 0.64 um limit on m6 height
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 8 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# m5 straps cross each macro's m4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
