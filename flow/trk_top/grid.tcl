add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top grid adds M7 straps over the whole die and a mesh of M8 and M9. core straps on M5
# and M6 stop at the partitions, which own those layers.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
  -offset [dict get $m6_strap offset] -starts_with POWER
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $mesh_strap width] \
    -spacing [dict get $mesh_strap spacing] -pitch [dict get $mesh_strap pitch] \
    -offset [dict get $mesh_strap offset] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM rails on M4 join the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# M7 straps are one track wide on tracks 1 and 2 of each period of four, so that track 0
# stays free for the chip. they join the top's M6 straps, the partitions' M6 pins and the M8
# mesh through single cuts; two cuts on V6 stand 78 nm apart for the deck's cut spacing.
# the straps start four tracks in, so that no strap lies on the end of a partition's M6
# supply pin, 0.54 um inside its edge, where a via would overhang the strap and its neighbour.
proc grid_finish {} {
  add_track_straps M7 0.016 0.064 $::m7_strap_pitch 5
  add_strap_vias M6 M7 VIA67 0.078 1
  add_strap_vias M7 M8 VIA78 0.078
  add_strap_pins M9
}
