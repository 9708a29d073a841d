source $::env(FLOW_DIR)/common.tcl

read_db $level_dir/final.odb
set abstract_dir $level_dir/abstract
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.full.lef

# netlist for the level above, without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $abstract_dir/$level.v

# the reserved layer is closed except along its reserved tracks, which the level above may use.
# the closed stripes count as wires one track wide, so the level above keeps only the plain
# spacing to them. the stripes run along the layer, east-west on M6 and north-south on M7.
lassign $reserved_tracks($level) layer period
set track_pitch 0.064
set track_offset 0.016
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set tech_layer [[ord::get_db_tech] findLayer $layer]
set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
set across [expr {$vertical ? $width : $height}]
set keep [expr {$track_pitch - [microns [$tech_layer getWidth]] / 2}]

proc stripe {from to} {
  if {$::vertical} {
    return [format "      RECT %.3f 0 %.3f %.3f ;" $from $to $::height]
  }
  return [format "      RECT 0 %.3f %.3f %.3f ;" $from $::width $to]
}

set stripes {}
set from 0.0
for {set centre $track_offset} {$centre < $across} {set centre [expr {$centre + $period * $track_pitch}]} {
  if {$centre - $keep > $from} {
    lappend stripes [stripe $from [expr {$centre - $keep}]]
  }
  set from [expr {$centre + $keep}]
}
if {$from < $across} {
  lappend stripes [stripe $from $across]
}

set in [open $abstract_dir/$level.full.lef]
set lines [split [read $in] \n]
close $in
set out [open $abstract_dir/$level.lef w]
set in_obs 0
set skip 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set skip [expr {$name eq $layer}]
    if {$skip} {
      puts $out "    LAYER $layer DESIGNRULEWIDTH [microns [$tech_layer getWidth]] ;"
      puts $out [join $stripes \n]
      continue
    }
  }
  if {$in_obs && [string trim $line] eq "END"} {
    set in_obs 0
    set skip 0
  }
  if {!$skip} {
    puts $out $line
  }
}
close $out
file delete $abstract_dir/$level.full.lef
