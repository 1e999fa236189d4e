# Power grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a power-only mesh on M8 and
# M9. M5 straps cross the macros to reach their M4 supply stripes. On M8 and M9
# the nets alternate every 3.125 um, 2.0 um wide (the M8 maximum) with 1.125 um
# between them, above the 1.0 um that wide straps need. VDD lies at 3.125 and
# VSS at 0 (mod 6.25) from the die origin, so two VDD straps pass under every
# 16 um VDD pad and three VSS straps under every VSS pad (pads centred at
# multiples of 6.25 um, see bumps.tcl). The stripe offset counts to the centre line.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set mesh_pitch 6.25
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_x_offset [expr {fmod(3.125 - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod(3.125 - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M3 pads of the rail stacks have 28 nm sides, which the kit takes as
# tips that need 25 nm to a wire. This offset leaves both nets' pads 30 nm
# and 42 nm from the nearest M3 tracks that the router can use beside them.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.309
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_y_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_x_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the via spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 straps over each SRAM, down to its M4 stripes
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -grid_over_boundary \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
