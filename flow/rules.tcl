# routing layers of each level
set signal_layers(trk_part) M2-M6
set signal_layers(trk_top) M2-M7
set clock_trunk_layers(trk_part) M5-M6
set clock_trunk_layers(trk_top) M6-M7

# reserved tracks: layer and period, with track 0 of each period kept free
# the top's M7 rule covers the partitions too, which route nothing above M6
set reserved_tracks(trk_part) {M6 5}
set reserved_tracks(trk_top) {M7 4}

# placement padding in sites on each side
set padding_sites 1
set padding_min_signal_pins 5
set padding_masters_also {ICG*}
