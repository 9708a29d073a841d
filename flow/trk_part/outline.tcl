set db [ord::get_db]
set block [ord::get_db_block]
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set m4_pitch 0.048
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

# ring SRAMs stand in three columns of two at the outer (west) edge, and the two state SRAMs
# in one column next to the logic; all face east
set ring [macros_of fakeram7_256x32]
set state [macros_of fakeram7_64x256]
if {[llength $ring] != 6 || [llength $state] != 2} {
  error "floorplan: expected 6 ring and 2 state SRAMs, found [llength $ring] and [llength $state]"
}
set ring_master [[lindex $ring 0] getMaster]
set state_master [[lindex $state 0] getMaster]
set ring_width [microns [$ring_master getWidth]]
set ring_height [microns [$ring_master getHeight]]
set state_width [microns [$state_master getWidth]]
set state_height [microns [$state_master getHeight]]

# core height: the state column fills it, one SRAM flush with each edge
set core_y0 $core_margin
set rows [expr {int(ceil((2 * $state_height + 2 * $halo_y + 2 * $m4_pitch) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]

set column_pitch [snap_up [expr {$ring_width + $ring_channel}] $site_width]
set core_x0 $core_margin
set state_x [expr {$core_x0 + 3 * $column_pitch}]

# macro places, pins on M4 tracks. the two ring SRAMs of a column stand their halos apart,
# since the lowest pin of the upper one lies 48 nm above its edge and can't be reached beside
# the obstruction of an abutting one.
set places {}
set bottom [snap_up $core_y0 $m4_pitch]
set ring_pitch [snap_up [expr {$ring_height + 2 * $halo_y}] $m4_pitch]
for {set index 0} {$index < 6} {incr index} {
  set column [expr {$index / 2}]
  set x [expr {$core_x0 + $column * $column_pitch}]
  set y [expr {$bottom + ($index % 2) * $ring_pitch}]
  lappend places [lindex $ring $index] $x $y $ring_width $ring_height
}
lappend places [lindex $state 0] $state_x $bottom $state_width $state_height
lappend places [lindex $state 1] $state_x [snap_down [expr {$core_y1 - $state_height}] $m4_pitch] \
  $state_width $state_height

# rows lost to macros and halos, row by row, so the width gives the target utilization
set blocked 0
for {set row 0} {$row < $rows} {incr row} {
  set row_y0 [expr {$core_y0 + $row * $row_height}]
  set row_y1 [expr {$row_y0 + $row_height}]
  set spans {}
  foreach {inst x y width height} $places {
    if {$y - $halo_y < $row_y1 && $y + $height + $halo_y > $row_y0} {
      lappend spans [list [expr {max($core_x0, $x - $halo_x)}] [expr {$x + $width + $halo_x}]]
    }
  }
  set end -1e9
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    set from [expr {max($from, $end)}]
    if {$to > $from} {
      set blocked [expr {$blocked + ($to - $from) * $row_height}]
      set end $to
    }
  }
}
set core_width [snap_up [expr {($cell_area / $utilization + $blocked) / $core_height}] $site_width]
set core_x1 [expr {$core_x0 + $core_width}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach {inst x y width height} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

set out [open $reports/floorplan_outline.rpt w]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 $core_width $core_height]
puts $out [format "standard cells %.1f um2 (flops as scan twins), rows %.1f um2, utilization %.1f%%" \
  $cell_area [expr {$core_width * $core_height - $blocked}] \
  [expr {100 * $cell_area / ($core_width * $core_height - $blocked)}]]
foreach {inst x y width height} $places {
  puts $out [format "%-40s %-16s %8.3f %8.3f MY" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $out
