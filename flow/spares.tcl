# spare group, from its lowest row up and west to east: slot, master and the tie that holds
# its inputs. four short rows fit the 3.24 um strips between the partition's ring SRAMs, and
# padded cells stand inside each row, so the group's ends need no padding from other cells.
set spare_rows {
  {
    {tielo_0 TIELOx1 {}}
    {flop_0 SDFHx1 tielo_0}
    {inv_0 INVx1 tielo_0}
    {nand2_0 NAND2x1 tielo_0}
    {nor2_0 NOR2x1 tielo_0}
  }
  {
    {tielo_1 TIELOx1 {}}
    {flop_1 SDFHx1 tielo_1}
    {inv_1 INVx1 tielo_1}
    {nand2_1 NAND2x1 tielo_1}
    {nor2_1 NOR2x1 tielo_1}
  }
  {
    {tielo_2 TIELOx1 {}}
    {aoi22 AOI22x1 tielo_2}
    {oai22 OAI22x1 tielo_2}
    {and2 AND2x2 tielo_2}
    {or2 OR2x2 tielo_2}
    {buf_0 BUFx2 tielo_2}
  }
  {
    {tielo_3 TIELOx1 {}}
    {ao22 AO22x1 tielo_3}
    {xor2 XOR2x2 tielo_3}
    {ao21 AO21x1 tielo_3}
    {inv2 INVx2 tielo_3}
    {buf_1 BUFx2 tielo_3}
    {tiehi TIEHIx1 {}}
  }
}
set spare_flavour R

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master $base"
  }
  return $master
}

# widths of the group's rows with the padding between neighbours, in sites
proc spare_row_sites {site} {
  source $::kit/padding.tcl
  set widths {}
  foreach row $::spare_rows {
    set sites 0
    set previous 0
    foreach cell $row {
      set master [spare_master [lindex $cell 1]]
      set padded [expr {[lsearch -exact $padded_masters [$master getName]] >= 0}]
      if {$sites > 0} {
        incr sites [expr {$previous + $padded}]
      }
      incr sites [expr {[$master getWidth] / $site}]
      set previous $padded
    }
    lappend widths $sites
  }
  return $widths
}

# free spans of each row level, after cell rows are cut at macros and taps, blockages and
# every cell placed so far are taken out
proc spare_free_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  set boxes {}
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict for {y row_spans} $spans {
      if {$y < $y1 && $y + $height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  set free [dict create]
  dict for {y row_spans} $spans {
    set cuts {}
    if {[dict exists $taken $y]} {
      set cuts [lsort -integer -index 0 [dict get $taken $y]]
    }
    set result {}
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span start end
      foreach cut $cuts {
        lassign $cut cut0 cut1
        if {$cut1 <= $start || $cut0 >= $end} {
          continue
        }
        if {$cut0 > $start} {
          lappend result [list $start $cut0]
        }
        set start [expr {max($start, $cut1)}]
      }
      if {$end > $start} {
        lappend result [list $start $end]
      }
    }
    dict set free $y $result
  }
  return $free
}

proc spare_overlap {spans0 spans1} {
  set result {}
  foreach a $spans0 {
    foreach b $spans1 {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$end > $start} {
        lappend result [list $start $end]
      }
    }
  }
  return $result
}

# nearest place of a group's rows to a grid point, within half a pitch of it, as
# {x y distance}, or nothing
proc spare_spot {free levels x y pitch width height site origin taken} {
  set best {}
  set half [expr {$pitch / 2.0}]
  set count [llength $::spare_rows]
  for {set index 0} {$index + $count <= [llength $levels]} {incr index} {
    set y0 [lindex $levels $index]
    if {[lindex $levels [expr {$index + $count - 1}]] != $y0 + ($count - 1) * $height} {
      continue
    }
    set dy [expr {abs($y0 + $count * $height / 2.0 - $y)}]
    if {$dy > $half} {
      continue
    }
    set spans [dict get $free $y0]
    for {set level 1} {$level < $count} {incr level} {
      set spans [spare_overlap $spans [dict get $free [lindex $levels [expr {$index + $level}]]]]
    }
    foreach span $spans {
      lassign $span start end
      set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
      set last [expr {$origin + int(floor(($end - $width - $origin) / double($site))) * $site}]
      if {$last < $start} {
        continue
      }
      set left [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
      set left [expr {min(max($left, $start), $last)}]
      set dx [expr {abs($left + $width / 2.0 - $x)}]
      if {$dx > $half} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box tx0 ty0 tx1 ty1
        if {$left < $tx1 && $left + $width > $tx0 && $y0 < $ty1 && $y0 + $count * $height > $ty0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $left $y0 $distance]
      }
    }
  }
  return $best
}

# group places on a square grid over the core, with the pitch whose count of places comes
# nearest the wanted number of groups. a grid point over a macro takes the nearest free place
# within half a pitch, or none.
proc spare_places {groups} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set origin [lindex [$row getOrigin] 0]
  set width [expr {([tcl::mathfunc::max {*}[spare_row_sites $site]] + 2) * $site}]
  set free [spare_free_spans]
  set levels [lsort -integer [dict keys $free]]

  set core [$block getCoreArea]
  set best {}
  for {set step 0} {$step <= 200} {incr step} {
    set pitch [expr {sqrt([$core dx] * double([$core dy]) / $groups) * (0.4 + $step * 0.005)}]
    set columns [expr {int(ceil([$core dx] / $pitch))}]
    set lines [expr {int(ceil([$core dy] / $pitch))}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
    set places {}
    set taken {}
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set spot [spare_spot $free $levels [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}] \
          $pitch $width $height $site $origin $taken]
        if {$spot eq ""} {
          continue
        }
        lassign $spot left bottom
        lappend places [list $left $bottom]
        lappend taken [list [expr {$left - $site}] $bottom [expr {$left + $width + $site}] \
          [expr {$bottom + [llength $::spare_rows] * $height}]]
      }
    }
    set miss [expr {abs([llength $places] - $groups)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $pitch $places]
    }
  }
  lassign $best miss pitch places
  puts [format "spares: %d groups on a %.1f um grid, %d wanted" [llength $places] [microns $pitch] $groups]
  return [list $pitch $places]
}

# groups placed and fixed, inputs on their ties, flop clocks on the clock port's net
proc place_spares {groups clock {prefix spare_}} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set clock_net [[$block findBTerm $clock] getNet]
  source $::kit/padding.tcl
  set orient_of [dict create]
  foreach cell_row [$block getRows] {
    dict set orient_of [[$cell_row getBBox] yMin] [$cell_row getOrient]
  }

  lassign [spare_places $groups] pitch places
  set tie_nets {}
  set group 0
  foreach place $places {
    lassign $place left bottom
    set level 0
    foreach cell_row $::spare_rows {
      set y [expr {$bottom + $level * $height}]
      set x [expr {$left + $site}]
      set previous 0
      set first 1
      set ties [dict create]
      foreach cell $cell_row {
        lassign $cell slot base tie
        set master [spare_master $base]
        set padded [expr {[lsearch -exact $padded_masters [$master getName]] >= 0}]
        if {!$first} {
          incr x [expr {($previous + $padded) * $site}]
        }
        set inst [odb::dbInst_create $block $master $prefix${group}_$slot]
        $inst setOrient [dict get $orient_of $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $slot [list $inst $tie]
        incr x [$master getWidth]
        set previous $padded
        set first 0
      }
      incr level
    }

    # the net of tie tielo_k is low_k of the group, apart from the cell's name, which the
    # netlist readers of sign-off would take for the same object. repair must
    # leave the tie nets alone, so they are marked untouchable; an ECO clears the mark first.
    dict for {slot entry} $cells {
      lassign $entry inst tie
      if {$tie eq ""} {
        continue
      }
      set net_name $prefix${group}_[string map {tielo low} $tie]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend tie_nets $net
        set driver [lindex [dict get $cells $tie] 0]
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $net
        }
      }
    }
    unset cells
    incr group
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  global_connect
  puts [format "spares: %d groups of %d cells, grid pitch %.1f um" $group \
    [llength [concat {*}$::spare_rows]] [microns $pitch]]
  return [list $group $pitch]
}
