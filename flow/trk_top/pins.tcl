# pins by edge: west and east within the channel, north and south within the spine
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set channel_from [expr {$south_y + $part_height}]
set channel_to $north_y
set span(west) [format "left:%.3f-%.3f" $channel_from $channel_to]
set span(east) [format "right:%.3f-%.3f" $channel_from $channel_to]
set span(north) [format "top:%.3f-%.3f" $spine_x0 $spine_x1]
set span(south) [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1]

# the core clock enters at the middle of the spine's south end
place_pin -pin_name clk -layer [lindex $vertical_pin_layers 0] \
  -location [list [expr {($spine_x0 + $spine_x1) / 2}] 0] -force_to_die_boundary

foreach {edge patterns} $pin_edges {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_name $port] ne "clk"} {
        lappend ports [get_name $port]
      }
    }
  }
  set_io_pin_constraint -pin_names $ports -region $span($edge)
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 1 -min_distance_in_tracks
