# Erinite power grid

source [file join [file dirname [info script]] load.tcl]
open_stage floorplan
puts "Power grid: building"

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Signals end at M7, so M8 and M9 carry supply alone. The M9 straps alternate VDD and VSS often
# enough that every RAM is crossed by at least one strap of each net. The stacks from M9 down to
# the rails are kept two cuts wide so that they leave most of the M3 to M7 tracks free.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Centre each M8 strap between two rails. Every stack from M2 to M9 leaves a 0.04 um M8 patch on
# its rail, and a strap nearer than 0.04 um to one breaks the M8 spacing. The offset gives the
# strap's centre line.
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -starts_with POWER \
  -spacing [expr {$strap_m8_spacing - $strap_m8_width}] -offset [expr {1.5 * $row_height}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] -offset [expr {$strap_m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $via_cut_pitch_m8_m9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# Reach the RAM supply pins
# The RAM pins run east to west on M4 under the M9 straps, so they take via stacks straight up.
define_pdn_grid -name ram -macro -cells $ram_master
add_pdn_connect -grid ram -layers {M4 M9} -max_columns 2 -cut_pitch $via_cut_pitch_m8_m9

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
