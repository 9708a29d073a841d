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

# M7 straps are one track wide, and track 0 of each period of four stays free for the chip.
# over the partitions, which draw most of the current, VDD and VSS take tracks 1 and 5 of
# every eight, which leaves half the tracks to the top's wires. elsewhere they take tracks 5
# and 6 of every 40. the dense straps keep 1.08 um off the outer partition edges, so that none
# lies on the end of a partition's M6 supply pin, 0.54 um inside its edge, where a via would
# overhang the strap and its neighbour. on the spine side they keep 21.6 um off, because the
# dump buses run along that edge on M7 and detoured once half its tracks were taken. they join
# the top's M6 straps, the partitions' M6 pins and the M8 mesh through single cuts; two cuts
# on V6 stand 78 nm apart for the deck's cut spacing. the sparse straps keep the same 1.08 um
# off the partitions, since one 0.12 um from a partition's edge took vias whose M6 enclosure
# passed the end of the top's M6 strap there, which the router reported as 32 markers.
proc grid_finish {} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "trk_part"} {
      set box [$inst getBBox]
      lappend columns [list [expr {double([$box xMin]) / $scale}] [expr {double([$box xMax]) / $scale}]]
    }
  }
  set sparse_from [expr {double([$core xMin]) / $scale}]
  set centre [expr {double([$core xMin] + [$core xMax]) / 2 / $scale}]
  foreach column [lsort -real -index 0 -unique $columns] {
    lassign $column left right
    add_track_straps M7 0.016 0.064 $::m7_strap_pitch 5 6 [list $sparse_from [expr {$left - $::m7_dense_margin}]]
    if {($left + $right) / 2 < $centre} {
      set dense [list [expr {$left + $::m7_dense_margin}] [expr {$right - $::m7_spine_margin}]]
    } else {
      set dense [list [expr {$left + $::m7_spine_margin}] [expr {$right - $::m7_dense_margin}]]
    }
    add_track_straps M7 0.016 0.064 $::m7_dense_pitch 1 5 $dense
    set sparse_from [expr {$right + $::m7_dense_margin}]
  }
  add_track_straps M7 0.016 0.064 $::m7_strap_pitch 5 6 [list $sparse_from [expr {double([$core xMax]) / $scale}]]
  add_strap_vias M6 M7 VIA67 0.078 1
  add_strap_vias M7 M8 VIA78 0.078
  add_strap_pins M9
}
