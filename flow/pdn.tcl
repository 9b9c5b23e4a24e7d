# Homer-ACQ power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M8 and M9 mesh
# Keep every supply strap off M3 to M7, which the layer target gives to signals. The
# mesh reaches the rails and the SRAM pins through stacked vias only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Run each M8 strap midway between two rails. A strap over a rail cuts that rail off, and one
# closer than 0.2 um to a rail blocks the stack to it, so the M8 straps stay narrow. pdngen
# places a strap by its centre and snaps it to the M8 tracks (0.08 um): at a pitch of 64 rows
# (17.28 um, 216 tracks) every strap lands the same way, 75 nm from the via pads of the rails
# on both sides, where M8.S.1 wants 40 nm. A pitch of 62 rows left every fourth strap 35 nm
# from a pad.
set m8_pitch [expr {$m8_strap_rows * $row_height}]
set m8_offset [expr {15.5 * $row_height}]
set m8_spacing [expr {$m8_strap_rows / 2 * $row_height - $m8_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_pitch \
  -spacing $m8_spacing -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -offset [expr {$m9_strap_pitch / 4}] -extend_to_boundary

# Via stacks with the cut pitches that the layout rules need
# The stacks from M9 to the rails have two cuts a layer, so that their pads block few M3 to
# M7 tracks: with ten cuts, their 0.8 um pads on M3 held most of the router's markers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM supply pins on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_name \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_pg_pins
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $sram_stack_columns

pdngen

# Check that every supply pin reaches the grid
connect_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
