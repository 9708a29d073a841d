add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM rails on M4 join the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# M6 straps are one track wide, on tracks 2 and 3 of each period of five (M6 tracks start at
# 16 nm and step 64 nm), so that track 0 stays free for the top's wires. they are the
# partition's supply pins.
proc grid_finish {} {
  add_track_straps M6 0.016 0.064 $::m6_strap_pitch 2 3
  add_strap_vias M5 M6 VIA56 0.06
  add_strap_pins M6

  # an M5 strap across the pin edge of an SRAM drops an M4 via landing 26 nm short of the
  # router's wire on the pin beside it. the router takes the landing for the SRAM rail under it
  # and never checks the gap, so V4 is obstructed over every M4 signal pin, grown by the 40 nm
  # end-to-end rule plus the landing's 23 nm along the track and by one track across, and the
  # grid vias there are removed. each rail keeps its vias on the other straps.
  set obstructions {}
  foreach sram [macros_of fakeram*] {
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach {layer rect} [pin_shapes $iterm] {
        if {$layer ne "M4"} {
          continue
        }
        lassign $rect x0 y0 x1 y1
        lappend obstructions [create_obstruction -layer V4 -region [list \
          [expr {[microns $x0] - 0.063}] [expr {[microns $y0] - 0.048}] \
          [expr {[microns $x1] + 0.063}] [expr {[microns $y1] + 0.048}]]]
      }
    }
  }
  repair_pdn_vias -all
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
