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

# the core height is the plan's, for the top's outline of about 1.6:1
set core_y0 $core_margin
set core_height [expr {$core_rows * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]

# ring SRAMs stand in three columns of two at the outer (west) edge, all facing east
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

set column_pitch [snap_up [expr {$ring_width + $ring_channel}] $site_width]
set core_x0 $core_margin

# the two ring SRAMs of a column stand their halos apart, since the lowest pin of the upper one
# lies 48 nm above its edge and can't be reached beside the obstruction of an abutting one
set places {}
set bottom [snap_up $core_y0 $m4_pitch]
set ring_pitch [snap_up [expr {$ring_height + 2 * $halo_y}] $m4_pitch]
if {$bottom + $ring_pitch + $ring_height + $halo_y > $core_y1} {
  error "floorplan: a ring column does not fit the core height of $core_height um"
}
for {set index 0} {$index < 6} {incr index} {
  set column [expr {$index / 2}]
  set x [expr {$core_x0 + $column * $column_pitch}]
  set y [expr {$bottom + ($index % 2) * $ring_pitch}]
  lappend places [lindex $ring $index] $x $y $ring_width $ring_height MY
}

# two state SRAMs don't fit one column of this height, so they are staggered. the south one
# stands next to the ring and faces east, the north one stands further east and faces west, and
# each faces its own block of logic. the north one is also mirrored in y, so that where the two
# overlap in height each has only its clock, enable and write pins. mirrored, its pins lie half
# an M4 pitch off the grid of its origin.
set state_south {}
set state_north {}
foreach inst $state {
  if {[string match $state_south_pattern [$inst getName]]} {
    lappend state_south $inst
  } else {
    lappend state_north $inst
  }
}
if {[llength $state_south] != 1 || [llength $state_north] != 1} {
  error "floorplan: no single state SRAM matches $state_south_pattern"
}
set south_x [expr {$core_x0 + 3 * $column_pitch}]
# the north one's halo also starts past an M5 strap pair, so that the rows ending against it are
# fed at their ends. with the pair inside the halo, the clock drivers that gather at the two SRAMs'
# clock pins hung 5 um from the next strap and dropped 1.4%.
set strap_pitch [dict get $m5_strap pitch]
set strap_offset [expr {$core_x0 + [dict get $m5_strap offset]}]
set pair_end [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set halo_from [expr {$south_x + $state_width + $halo_x}]
set pair [expr {$strap_offset + ceil(($halo_from - $strap_offset - [dict get $m5_strap width] / 2) / $strap_pitch) * $strap_pitch}]
set north_x [snap_up [expr {$pair - [dict get $m5_strap width] / 2 + $pair_end + $site_width + $halo_x}] $site_width]
lappend places $state_south $south_x $bottom $state_width $state_height MY
set north_y [expr {[snap_down [expr {$core_y1 - $state_height - $m4_pitch / 2}] $m4_pitch] + $m4_pitch / 2}]
lappend places $state_north $north_x $north_y $state_width $state_height MX

# rows lost to macros and halos, row by row, so the width gives the target utilization
set blocked 0
for {set row 0} {$row < $core_rows} {incr row} {
  set row_y0 [expr {$core_y0 + $row * $row_height}]
  set row_y1 [expr {$row_y0 + $row_height}]
  set spans {}
  foreach {inst x y width height orient} $places {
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
set east_strip [expr {$core_x1 - ($north_x + $state_width + $halo_x)}]
if {$east_strip < 0} {
  error "floorplan: the north state SRAM ends [expr {-$east_strip}] um past the core"
}
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach {inst x y width height orient} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set out [open $reports/floorplan_outline.rpt w]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um, rows east of the north state SRAM %.3f um" \
  $die_x1 $die_y1 $core_width $core_height $east_strip]
puts $out [format "standard cells %.1f um2 (flops as scan twins), rows %.1f um2, utilization %.1f%%" \
  $cell_area [expr {$core_width * $core_height - $blocked}] \
  [expr {100 * $cell_area / ($core_width * $core_height - $blocked)}]]
foreach {inst x y width height orient} $places {
  puts $out [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}
close $out
