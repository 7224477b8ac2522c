# Tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The pitches come from the tile's grid-only IR estimate: most of the drop lies on the rails
# between M5 straps, and narrower M5 straps doubled the drop through their via stacks.
set m5_pitch 2.7
set m6_pitch 2.7

# The M5 straps stand symmetric about the tile's centre line, with a gap on it for clk_core.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_offset [expr {fmod($middle - $core_left - $m5_pitch / 2 - $m5_pair / 2 + 10 * $m5_pitch, $m5_pitch)}]

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
