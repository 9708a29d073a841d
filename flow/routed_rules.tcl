# metal of a net's wire, via landings included, as layer and box
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
  return $shapes
}

# signal metal that touches a reserved track. the reserved tracks are those that the kit copy
# left out of the layer's grid: one a period, a pitch before the first track kept.
proc reserved_track_wires {} {
  lassign $::reserved_tracks($::level) layer_name period
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set across [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
  set origins {}
  for {set index 0} {$index < [$grid getNumGridPatterns$across]} {incr index} {
    lappend origins [lindex [$grid getGridPattern$across $index] 0]
  }
  set step [lindex [$grid getGridPattern$across 0] 2]
  set first [expr {[tcl::mathfunc::min {*}$origins] - $step / $period}]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach {name x0 y0 x1 y1} [wire_shapes $net] {
      if {$name ne $layer_name} {
        continue
      }
      if {$across eq "Y"} {
        lassign [list $y0 $y1] low high
      } else {
        lassign [list $x0 $x1] low high
      }
      set track [expr {$first + int(ceil(double($low - $half - $first) / $step)) * $step}]
      if {$track - $half < $high} {
        incr count
      }
    }
  }
  return $count
}

# trunk nets, above the leaf level, feed only buffers
proc clock_trunks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # a clock net above the leaf level feeds a buffer, an inverter or a block's clock pin
    set trunk 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [$master isBlock]} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend found $net
    }
  }
  return $found
}

# trunk wire runs on the trunk layers. a wire off them counts unless it lies wholly within reach
# (um) of a pin of its own net, where it is the pin's access; vias are left out
proc trunk_nets_off_layer {reach} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    lappend names [$layer getName]
  }
  lassign [split $::clock_trunk_layers($::level) -] low high
  set allowed [lrange $names [lsearch $names $low] [lsearch $names $high]]
  set margin [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set found {}
  foreach net [clock_trunks] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set zones {}
    foreach iterm [$net getITerms] {
      lappend zones [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend zones [$bterm getBBox]
    }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    set count 0
    while {[$walker next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} {
        continue
      }
      set inside 0
      foreach zone $zones {
        if {[$zone xMin] - $margin <= [$shape xMin] && [$shape xMax] <= [$zone xMax] + $margin
            && [$zone yMin] - $margin <= [$shape yMin] && [$shape yMax] <= [$zone yMax] + $margin} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr count
      }
    }
    if {$count > 0} {
      lappend found $net $count
    }
  }
  return $found
}

proc trunk_wires_off_layer {reach} {
  set total 0
  foreach {net count} [trunk_nets_off_layer $reach] {
    incr total $count
  }
  return $total
}

# a padded cell keeps its padding clear of its neighbours' cells and padding in the row
proc padding_faults {} {
  source $::kit/padding.tcl
  set padded [dict create]
  foreach master $padded_masters {
    dict set padded $master 1
  }
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]]]
  }
  set faults 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index-1] left_x0 left_x1 left_padded
      lassign [lindex $cells $index] right_x0 right_x1 right_padded
      if {$right_x0 - $left_x1 < ($left_padded + $right_padded) * $site} {
        incr faults
      }
    }
  }
  return $faults
}

# the block's own rules on the routed database
proc report_routed_rules {path} {
  set out [open $path w]
  puts $out "reserved_track_wires [reserved_track_wires]"
  puts $out "trunk_segments_off_layer [trunk_wires_off_layer 1.0]"
  puts $out "padding_faults [padding_faults]"
  close $out
}

# reports of a routed stage, on the extracted wires
proc report_routed {stage} {
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
  write_spef $::reports/$stage.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::reports/$stage.spef
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner ss \
    > $::reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff \
    > $::reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
  report_tree $stage
  if {[file exists $::flow_dir/$::level/clock_report.tcl]} {
    source $::flow_dir/$::level/clock_report.tcl
    report_level_tree $stage
  }
  report_stage $stage
  write_summary $stage
  set out [open $::reports/${stage}_summary.rpt a]
  puts $out [format "hold wns       %.1f ps" [worst_slack -min]]
  puts $out [format "hold tns       %.1f ps" [total_negative_slack -min]]
  set drc [open $::reports/route_drc.rpt]
  puts $out [format "drc markers    %d" [regexp -all -line {^violation type} [read $drc]]]
  close $drc
  puts $out [format "antennas       %d" [check_antennas]]
  close $out
  report_hold_cells $::reports/${stage}_summary.rpt
  report_routed_rules $::reports/${stage}_rules.rpt
}
