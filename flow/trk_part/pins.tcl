# every port on the spine-facing (east) edge
set die [[ord::get_db_block] getDieArea]
set edge_x [microns [$die xMax]]
set edge_length [microns [$die yMax]]

place_pin -pin_name clk -layer $pin_layer -location [list $edge_x [expr {$clock_pin_share * $edge_length}]] \
  -force_to_die_boundary

foreach {patterns span} $pin_regions {
  lassign $span from to
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports \
    -region [format "right:%.3f-%.3f" [expr {$from * $edge_length}] [expr {$to * $edge_length}]]
}

place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks
