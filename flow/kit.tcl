source $::env(FLOW_DIR)/rules.tcl

set kit $::env(KIT_DIR)
file mkdir $kit

# run-time copy of the installed files that the flow reads
foreach source $::env(KIT_SOURCES) {
  file copy -force $source $kit/[file tail $source]
}

# the SRAM views are typical only, and a session reads a library name once, so each corner
# gets a copy under a name of its own
foreach lib $::env(KIT_MACRO_LIBS) {
  set name [file rootname [file tail $lib]]
  set in [open $lib]
  set text [read $in]
  close $in
  foreach corner {ss tt ff} {
    set out [open $kit/${name}_$corner.lib w]
    puts -nonewline $out [regsub "library\\s*\\(\\s*\"?$name\"?\\s*\\)" $text "library (${name}_$corner)"]
    close $out
  }
}

# tracks of each level, with the reserved ones left out
proc split_tracks {line layer period} {
  set words [lrange $line 2 end]
  array set option $words
  if {[dict get {M1 V M2 H M3 V M4 H M5 V M6 H M7 V M8 H M9 V} $layer] eq "H"} {
    set axis y
  } else {
    set axis x
  }
  set pitch $option(-${axis}_pitch)
  set offset $option(-${axis}_offset)
  set lines {}
  for {set track 1} {$track < $period} {incr track} {
    set option(-${axis}_offset) [format %.3f [expr {$offset + $track * $pitch}]]
    set option(-${axis}_pitch) [format %.3f [expr {$period * $pitch}]]
    lappend lines "make_tracks $layer [array get option]"
  }
  return [join $lines \n]
}

set stock [open $kit/make_tracks.tcl]
set stock_lines [split [read $stock] \n]
close $stock

foreach level [array names reserved_tracks] {
  lassign $reserved_tracks($level) layer period
  set out [open $kit/tracks_$level.tcl w]
  foreach line $stock_lines {
    if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] eq $layer} {
      puts $out [split_tracks $line $layer $period]
    } else {
      puts $out $line
    }
  }
  close $out
}

# padding of wide cells and clock gates
read_lef $kit/[file tail $::env(KIT_TECH_LEF)]
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $kit/[file tail $lef]
}

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      # the clock pin counts, so every scan flop is padded
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    set name [$master getName]
    set listed 0
    foreach pattern $padding_masters_also {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {$signal_pins >= $padding_min_signal_pins || $listed} {
      lappend padded $name
    }
  }
}

set out [open $kit/padding.tcl w]
puts $out "set padded_masters {[lsort $padded]}"
puts $out "set_placement_padding -masters \$padded_masters -left $padding_sites -right $padding_sites"
close $out

foreach level [array names signal_layers] {
  set out [open $kit/layers_$level.tcl w]
  puts $out "set_routing_layers -signal $signal_layers($level) -clock $clock_trunk_layers($level)"
  puts $out "set_wire_rc -clock -layer [lindex [split $clock_trunk_layers($level) -] 0]"
  close $out
}

puts "kit: [llength $padded] padded masters"
