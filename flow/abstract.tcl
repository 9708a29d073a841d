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

# the reserved layer is closed except along its reserved tracks, which the top may use. the
# closed stripes count as wires one track wide, so the top keeps only the plain spacing to them.
lassign $reserved_tracks($level) layer period
set track_pitch 0.064
set track_offset 0.016
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set keep [expr {$track_pitch - [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] / 2}]
set stripes {}
set from 0.0
for {set centre $track_offset} {$centre < $height} {set centre [expr {$centre + $period * $track_pitch}]} {
  if {$centre - $keep > $from} {
    lappend stripes [format "      RECT 0 %.3f %.3f %.3f ;" $from $width [expr {$centre - $keep}]]
  }
  set from [expr {$centre + $keep}]
}
if {$from < $height} {
  lappend stripes [format "      RECT 0 %.3f %.3f %.3f ;" $from $width $height]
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
      puts $out "    LAYER $layer DESIGNRULEWIDTH [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] ;"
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
