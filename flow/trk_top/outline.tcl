set db [ord::get_db]
set block [ord::get_db_block]
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign $macro_halo halo_x halo_y

# standard cell area as it enters placement, with every flop counted as its scan twin
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# partitions by instance name: north-west and south-west face east as drawn, the east pair
# is mirrored so that their pins face the spine too
set partitions [macros_of trk_part]
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# the north pair sits on a step that keeps the partitions' M4 pins and reserved M6 tracks
# on the top's tracks, and the channel between the pairs comes out of that step.
set core_x0 $core_margin
set core_y0 $core_margin
set south_y [snap_up $core_y0 $partition_step]
set north_y [expr {$south_y + [snap_up [expr {$part_height + $channel_least}] $partition_step]}]
set channel [expr {$north_y - $south_y - $part_height}]
if {$channel > $channel_most} {
  error "floorplan: channel of $channel um between the partitions is over $channel_most"
}
set core_height [snap_up [expr {$north_y + $part_height - $core_y0}] $row_height]
set core_y1 [expr {$core_y0 + $core_height}]

# state SRAMs of the measurement unit face west and the observation banks face east, back to
# back in the middle of the spine, so each faces a strip of logic and none faces another
set state [macros_of fakeram_256x128]
set measurement {}
set observation {}
foreach inst $state {
  if {[string match u_meas.* [$inst getName]]} {
    lappend measurement $inst
  } else {
    lappend observation $inst
  }
}
set sram_master [[lindex $state 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# the two SRAMs of a column stand their halos apart on the M4 pitch, since the upper one's
# lowest pin is too near its edge for a wire of the lower one's top pin
set sram_pitch [snap_up [expr {$sram_height + 2 * $halo_y}] 0.048]
set column_height [expr {$sram_pitch + $sram_height}]

# spine width from the rows that the top's cells need, no narrower than the plan's 50 um
set channel_rows [expr {2 * $part_width * max(0, $channel - 2 * $halo_y)}]
set spine_fixed [expr {2 * ($sram_width + 2 * $halo_x) * ($column_height + 2 * $halo_y)}]
set spine_width [expr {($cell_area / $utilization - $channel_rows + $spine_fixed) / $core_height}]
set spine_width [snap_up [expr {max($spine_least, $spine_width)}] $site_width]
set spine_x0 [expr {$core_x0 + $part_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set core_x1 [expr {$core_x0 + [snap_up [expr {$spine_x1 + $part_width - $core_x0}] $site_width]}]

set middle_x [snap_down [expr {($spine_x0 + $spine_x1) / 2}] $site_width]
set column_y [snap_down [expr {($core_y0 + $core_y1 - $column_height) / 2}] 0.048]

set places {}
lappend places [$block findInst u_part_sw] $core_x0 $south_y R0
lappend places [$block findInst u_part_nw] $core_x0 $north_y R0
lappend places [$block findInst u_part_se] $spine_x1 $south_y MY
lappend places [$block findInst u_part_ne] $spine_x1 $north_y MY
foreach inst $measurement row {0 1} {
  lappend places $inst [expr {$middle_x - $sram_width}] [expr {$column_y + $row * $sram_pitch}] R0
}
foreach inst $observation row {0 1} {
  lappend places $inst $middle_x [expr {$column_y + $row * $sram_pitch}] MY
}

set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach {inst x y orient} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set out [open $reports/floorplan_outline.rpt w]
puts $out [format "die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um" $die_x1 $die_y1 \
  [expr {$die_x1 / $die_y1}] [expr {$core_x1 - $core_x0}] $core_height]
puts $out [format "spine %.3f um, channel %.3f um, standard cells %.1f um2 (flops as scan twins)" \
  $spine_width $channel $cell_area]
foreach {inst x y orient} $places {
  puts $out [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}
close $out
