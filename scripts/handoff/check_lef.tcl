set failures 0
set out [open $::env(LEF_REPORT) w]

proc figure {line} {
  puts $line
  puts $::out $line
}

proc verdict {line ok} {
  if {$ok} {
    figure "$line: pass"
  } else {
    figure "$line: FAIL"
    incr ::failures
  }
}

proc finish {} {
  close $::out
  exit [expr {$::failures > 0}]
}

set macro $::env(LEF_MACRO)
set lef $::env(LEF_FILE)
figure "abstract of $macro in $lef"
read_lef $::env(LEF_TECH)
if {[catch {read_lef $lef} message]} {
  verdict "read: $message" 0
  finish
}
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  verdict "$lef has no macro $macro" 0
  finish
}
set tech [ord::get_db_tech]
set scale [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
figure [format "size %.3f x %.3f um, class %s" [expr {$width / double($scale)}] \
  [expr {$height / double($scale)}] [$master getType]]

# every port bit of the netlist is a pin with a shape on the outline
set file [open $::env(LEF_NETLIST)]
set netlist [read $file]
close $file
set bits {}
foreach {declaration high low name} [regexp -all -inline -line \
    {^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $netlist] {
  if {$high eq ""} {
    lappend bits $name
  } else {
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
  }
}
set edges [dict create west 0 east 0 south 0 north 0]
set missing {}
set inside {}
foreach bit $bits {
  set mterm [$master findMTerm $bit]
  if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
    lappend missing $bit
    continue
  }
  set edge ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= $width} {
        set edge east
      } elseif {[$box yMin] <= 0} {
        set edge south
      } elseif {[$box yMax] >= $height} {
        set edge north
      }
    }
  }
  if {$edge eq ""} {
    lappend inside $bit
  } else {
    dict incr edges $edge
  }
}
verdict "pins: [expr {[llength $bits] - [llength $missing]}] of the [llength $bits] port bits of the netlist[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]" \
  [expr {[llength $bits] > 0 && [llength $missing] == 0}]
verdict "pins on the outline: [join [lmap {edge count} $edges {string cat $edge " " $count}] {, }][expr {[llength $inside] ? ", inside [lrange $inside 0 4]" : ""}]" \
  [expr {[llength $inside] == 0}]
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  verdict "supply pin $supply" [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && [llength [$mterm getMPins]] > 0}]
}

# obstructions on every routing layer of the level
set obstructed [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] $box
}
foreach layer $::env(LEF_LAYERS) {
  set count [expr {[dict exists $obstructed $layer] ? [llength [dict get $obstructed $layer]] : 0}]
  verdict "obstructions on $layer: $count" [expr {$count > 0}]
}

# the reserved layer is open along each reserved track and closed along every other one. the
# tracks are the kit's, one in each period from the first.
lassign $::env(LEF_RESERVED) layer period
set tech_layer [$tech findLayer $layer]
set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
set axis [expr {$vertical ? "x" : "y"}]
set file [open $::env(LEF_TRACKS)]
regexp -line "^make_tracks $layer .*-${axis}_offset (\\S+) -${axis}_pitch (\\S+)" [read $file] -> offset pitch
close $file
set offset [expr {round($offset * $scale)}]
set pitch [expr {round($pitch * $scale)}]
set half [expr {[$tech_layer getWidth] / 2}]
set across [expr {$vertical ? $width : $height}]
set along [expr {$vertical ? $height : $width}]

# each obstruction as its span across the tracks, and whether it runs the whole length
set spans {}
if {[dict exists $obstructed $layer]} {
  foreach box [dict get $obstructed $layer] {
    if {$vertical} {
      lappend spans [list [$box xMin] [$box xMax] [expr {[$box yMin] <= 0 && [$box yMax] >= $along}]]
    } else {
      lappend spans [list [$box yMin] [$box yMax] [expr {[$box xMin] <= 0 && [$box xMax] >= $along}]]
    }
  }
}
set spans [lsort -integer -index 0 $spans]
set open_reserved 0
set blocked_reserved {}
set closed_other 0
set open_other {}
set track 0
set first 0
for {set centre $offset} {$centre + $half <= $across} {incr centre $pitch} {
  set low [expr {$centre - $half}]
  set high [expr {$centre + $half}]
  while {$first < [llength $spans] && [lindex $spans $first 1] <= $low} {
    incr first
  }
  set touched 0
  set covered 0
  foreach span [lrange $spans $first end] {
    lassign $span from to whole
    if {$from >= $high} {
      break
    }
    if {$to > $low} {
      set touched 1
      if {$whole && $from <= $low && $to >= $high} {
        set covered 1
      }
    }
  }
  if {$track % $period == 0} {
    if {$touched} {
      lappend blocked_reserved [expr {$centre / double($scale)}]
    } else {
      incr open_reserved
    }
  } else {
    if {$covered} {
      incr closed_other
    } else {
      lappend open_other [expr {$centre / double($scale)}]
    }
  }
  incr track
}
verdict "$layer reserved tracks, one in $period: $open_reserved open, [llength $blocked_reserved] obstructed[expr {[llength $blocked_reserved] ? " (at [lrange $blocked_reserved 0 4] um)" : ""}]" \
  [expr {$open_reserved > 0 && [llength $blocked_reserved] == 0}]
verdict "$layer other tracks: $closed_other closed, [llength $open_other] open[expr {[llength $open_other] ? " (at [lrange $open_other 0 4] um)" : ""}]" \
  [expr {$closed_other > 0 && [llength $open_other] == 0}]

finish
