# Top power grid

source [file join [file dirname [info script]] layout.tcl]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die
# A VDD and a VSS strap every 10.8 um cross each pair of the tiles' M6 supply pins.
# Straps every 5.4 um took 20% of M7, the only vertical layer over the tiles, and global
# routing overflowed (tunja_rtr_cts_1).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# bump straps
# Every bump row and column has an M8 or M9 strap of each net under its pad, VSS 2 um
# below or west of the bump centre and VDD 2 um above or east. A second pair of straps
# halfway between the bump rows and columns halves the path to a bump. The first grid,
# with M8 and M9 every 50 um, dropped 4.4% at 1.25 times full load. An offset counts from
# the core's corner to the first strap's centre line.
set core_origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m8_offset [expr {$bump_y - 2.0 - $core_origin}]
set m9_offset [expr {$bump_x - 2.0 - $core_origin}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 25 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 25 -offset $m9_offset

# vias
# The M6 to M7 and M8 to M9 cuts are spread to the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile's supply pins are its M6 straps. The top's M7 straps land on them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells port_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# register files
# Their supply pins are M4 bars across the macro. The top's M5 straps land on them.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}
