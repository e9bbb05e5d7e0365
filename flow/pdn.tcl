# ------------------------------------------------------------------------
# pdn.tcl    Power grid on M1, M2, M5, M6 and M7
# ------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
#   M6 straps block about 16 of every 169 tracks (9%), M7 straps about 24 of
#   every 156 tracks (15%), under the limits of 15% and 25%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 10.80 -offset 0.513 -spacing 0.096
add_pdn_stripe  -grid core -layer M7 -width 0.544 -pitch 10.00 -offset 1.000 -spacing 0.128

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
