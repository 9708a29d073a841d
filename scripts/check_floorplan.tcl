set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
# at the floorplan stage only the outline, macros and pins exist
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

# targets of the floorplan and scan plan
# the core is sized for 52% of the rows outside macros and halos as cells enter placement, and
# placement repair may add buffers, so a placed partition may lie between 51% and 58%
set target_utilization 0.52
set utilization_low 0.51
set utilization_high 0.58
array set target_top_layer {trk_part M6 trk_top M7}
array set target_trunk {trk_part M5-M6 trk_top M6-M7}
array set target_chains {trk_part 4 trk_top 20}
set min_pin_channel 5.0
set ratio_low 1.55
set ratio_high 1.65
set channel_most 12.0
array set top_pin_edge {
  clk_adc west rst_adc_n west adc_* west
  clk_reg north rst_reg_n north reg_* north
  obs_* east
  clk south rst_n south epoch_strobe south scan_* south
}
array set partition_orient {u_part_nw R0 u_part_sw R0 u_part_ne MY u_part_se MY}
array set partition_index {u_part_nw 0 u_part_sw 1 u_part_ne 2 u_part_se 3}
array set own_chain_clock {16 clk 17 clk 18 clk_adc 19 clk_reg}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# flow settings
set ::level $level
source $flow_dir/rules.tcl
source $flow_dir/$level/settings.tcl

# layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x0 core_y0 core_x1 core_y1

proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE"} {
    lappend cells $inst
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
      lappend flops $inst
    }
  }
}
puts "layout $def_file: [llength $cells] cells, [llength $flops] flops, [llength $macros] macros"

# routing layers
set top_layer [lindex [split $signal_layers($level) -] end]
verdict settings/signal_layers [expr {$top_layer eq $target_top_layer($level)}] \
  "signal routing $signal_layers($level), top layer $target_top_layer($level)"
verdict settings/clock_trunk [expr {$clock_trunk_layers($level) eq $target_trunk($level)}] \
  "clock trunk $clock_trunk_layers($level), target $target_trunk($level)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $target_top_layer($level)]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pins/layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $target_top_layer($level) [lrange [lsort -unique $high_pins] 0 4]"

# utilization, partitions only
if {$level eq "trk_part"} {
  verdict settings/utilization [expr {abs($utilization - $target_utilization) < 1e-6}] \
    "utilization setting $utilization, target $target_utilization"
  lassign $macro_halo halo_x halo_y
  set row_area 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    set spans {}
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$y0 - $halo_y < $row_y1 && $y1 + $halo_y > $row_y0} {
        lappend spans [list [expr {max($row_x0, $x0 - $halo_x)}] [expr {min($row_x1, $x1 + $halo_x)}]]
      }
    }
    set free [expr {$row_x1 - $row_x0}]
    set end -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      set from [expr {max($from, $end)}]
      if {$to > $from} {
        set free [expr {$free - ($to - $from)}]
        set end $to
      }
    }
    set row_area [expr {$row_area + $free * ($row_y1 - $row_y0)}]
  }
  set cell_area 0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set placed [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
  verdict placed/utilization [expr {$placed >= $utilization_low && $placed <= $utilization_high}] \
    [format "%.1f%% of %.0f um2 of rows outside macros and halos (%.0f%% to %.0f%%)" \
      [expr {100 * $placed}] $row_area [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# keep-outs around macros
if {[info exists macro_halo]} {
  lassign $macro_halo halo_x halo_y
  set intruders {}
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      if {$x1 > $mx0 - $halo_x + 1e-3 && $x0 < $mx1 + $halo_x - 1e-3 && $y1 > $my0 - $halo_y + 1e-3 && $y0 < $my1 + $halo_y - 1e-3} {
        lappend intruders "[$inst getName] at [$macro getName]"
        break
      }
    }
  }
  verdict macros/halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro's ${halo_x} x ${halo_y} um keep-out [lrange $intruders 0 2]"
}

# the side of a box nearest to the mean of some shapes
proc nearest_side {bounds shapes} {
  lassign $bounds x0 y0 x1 y1
  set sum_x 0
  set sum_y 0
  foreach shape $shapes {
    lassign [box_um $shape] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
  }
  if {![llength $shapes]} {
    return none
  }
  set x [expr {$sum_x / [llength $shapes]}]
  set y [expr {$sum_y / [llength $shapes]}]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc pin_edge {inst} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend shapes [$iterm getBBox]
    }
  }
  return [nearest_side [box_um [$inst getBBox]] $shapes]
}

# room in front of one pin on a macro's pin edge, to the next macro across its span or to the
# core's edge, and that macro
proc pin_room {inst edge pin_box} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $pin_box px0 py0 px1 py1
  set room [dict get [list west [expr {$x0 - $::core_x0}] east [expr {$::core_x1 - $x1}] \
    south [expr {$y0 - $::core_y0}] north [expr {$::core_y1 - $y1}]] $edge]
  set facing NULL
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set across_y [expr {$oy1 > $py0 && $oy0 < $py1}]
    set across_x [expr {$ox1 > $px0 && $ox0 < $px1}]
    set gap ""
    switch $edge {
      west { if {$across_y && $ox1 <= $x0} { set gap [expr {$x0 - $ox1}] } }
      east { if {$across_y && $ox0 >= $x1} { set gap [expr {$ox0 - $x1}] } }
      south { if {$across_x && $oy1 <= $y0} { set gap [expr {$y0 - $oy1}] } }
      north { if {$across_x && $oy0 >= $y1} { set gap [expr {$oy0 - $y1}] } }
    }
    if {$gap ne "" && $gap < $room} {
      set room $gap
      set facing $other
    }
  }
  return [list $room $facing]
}

# srams face logic or a channel. a pin with less than the channel in front of it faces another
# macro across a narrow gap, and the nets of such pins on both sides leave along that gap on the
# crossing layer, one track each.
set crossing_pitch 0.048
set narrow {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {![string match fakeram* $name]} {
    continue
  }
  set edge [pin_edge $inst]
  set pins 0
  set least 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    lassign [pin_room $inst $edge [box_um [$iterm getBBox]]] room facing
    set least [expr {min($least, $room)}]
    if {$room < $min_pin_channel} {
      set key [lsort [list [$inst getName] [expr {$facing eq "NULL" ? "core edge" : [$facing getName]}]]]
      dict lappend narrow $key [list [$inst getName] $room]
    }
  }
  set crowded [llength [lsearch -all -index 0 [concat {*}[dict values $narrow]] [$inst getName]]]
  puts [format "%s %s, %d pins on its %s edge, %d with less than %.1f um in front, least %.2f um" \
    [$inst getName] [$inst getOrient] $pins $edge $crowded $min_pin_channel $least]
}
set faults {}
dict for {key entries} $narrow {
  set gap [lindex [lsort -real -index 1 $entries] 0 1]
  set tracks [expr {int(floor($gap / $crossing_pitch))}]
  set count [llength $entries]
  if {[lsearch $key "core edge"] >= 0 || $count > $tracks} {
    lappend faults [format "%d pins in %.2f um between %s (%d tracks)" $count $gap [join $key " and "] $tracks]
  } else {
    puts [format "%d pins in %.2f um between %s, %d tracks" $count $gap [join $key " and "] $tracks]
  }
}
verdict macros/pin_edges [expr {[llength $faults] == 0}] \
  "[llength $faults] SRAM pin groups without room in front [lrange $faults 0 2]"

# partitions at the top
if {$level eq "trk_top"} {
  foreach {name orient} [array get partition_orient] {
    set inst [$block findInst $name]
    set found [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
    verdict macros/orient/$name [expr {$found eq $orient}] "$found, planned $orient"
  }
}

# outline of the block: about 1.6:1, and the channel between the two partitions of a column
if {$level eq "trk_top"} {
  lassign [box_um $die] dx0 dy0 dx1 dy1
  set ratio [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
  verdict outline/ratio [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] \
    [format "die %.3f x %.3f um, %.3f:1 (%.2f to %.2f)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $ratio $ratio_low $ratio_high]
  foreach {column south north} {west u_part_sw u_part_nw east u_part_se u_part_ne} {
    set south_inst [$block findInst $south]
    set north_inst [$block findInst $north]
    if {$south_inst eq "NULL" || $north_inst eq "NULL"} {
      verdict outline/channel_$column 0 "$south or $north is missing"
      continue
    }
    lassign [box_um [$south_inst getBBox]] sx0 sy0 sx1 sy1
    lassign [box_um [$north_inst getBBox]] nx0 ny0 nx1 ny1
    set channel [expr {$ny0 - $sy1}]
    verdict outline/channel_$column [expr {$channel >= 0 && $channel <= $channel_most}] \
      [format "%.3f um between %s and %s (at most %.1f)" $channel $south $north $channel_most]
  }
}

# pin sides
proc pin_side {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  return [nearest_side [box_um $::die] $shapes]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$level eq "trk_part"} {
    set wanted east
  } else {
    set wanted unlisted
    foreach {pattern edge} [array get top_pin_edge] {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, planned $wanted"
  }
}
verdict pins/sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $signal_pins pins off their planned edge [lrange $misplaced 0 3]"
if {$level eq "trk_part"} {
  set clock_pin [$block findBTerm clk]
  lassign [box_um [[lindex [$clock_pin getBPins] 0] getBBox]] x0 y0 x1 y1
  lassign [box_um $die] dx0 dy0 dx1 dy1
  set offset [expr {abs(($y0 + $y1) / 2 - ($dy0 + $dy1) / 2) / ($dy1 - $dy0)}]
  verdict pins/clock_middle [expr {$offset <= 0.05}] [format "clk %.1f%% of the edge from its middle (at most 5%%)" [expr {100 * $offset}]]
}

if {$stage eq "floorplan"} {
  puts "$level floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# scan chains
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}

# the scan inputs, block scan pins and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# the clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net NULL
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [$source getName]
    }
  }
  return unknown
}

proc output_net {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set on_chain {}
set chain_count 0
set chain_faults {}
set heads {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend heads [list $chain $bterm]
  }
}
foreach head [lsort -integer -index 0 $heads] {
  lassign $head chain bterm
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set blocks {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "a fork or a break after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        set end [lindex $load 1]
      }
      block {
        lassign $load - inst pin
        set inner [string map {scan_in scan_out} $pin]
        lappend blocks "[$inst getName]/$pin"
        if {$level eq "trk_top" && [info exists partition_index([$inst getName])]} {
          regexp {\[(\d+)\]} $pin -> bit
          if {$chain != 4 * $partition_index([$inst getName]) + $bit} {
            lappend chain_faults "scan_in\[$chain\] enters [$inst getName]/$pin"
          }
        }
        set net [[$inst findITerm $inner] getNet]
      }
      flop {
        set inst [lindex $load 1]
        if {[dict exists $on_chain [$inst getName]]} {
          set end "a loop at [$inst getName]"
          break
        }
        dict set on_chain [$inst getName] $chain
        dict set clocks [clock_root $inst] 1
        incr length
        set net [output_net $inst]
      }
    }
  }
  set domains [dict keys $clocks]
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "scan_in\[$chain\] ends at $end"
  }
  if {[llength $domains] > 1} {
    lappend chain_faults "chain $chain mixes [join $domains {, }]"
  }
  if {$level eq "trk_top" && [info exists own_chain_clock($chain)] && $domains ne $own_chain_clock($chain)} {
    lappend chain_faults "chain $chain is clocked by '$domains', planned $own_chain_clock($chain)"
  }
  if {$level eq "trk_part" && [llength $domains] && $domains ne "clk"} {
    lappend chain_faults "chain $chain is clocked by $domains"
  }
  if {[llength $blocks]} {
    puts [format "chain %2d: through %s" $chain [join $blocks {, }]]
  } else {
    puts [format "chain %2d: %5d flops, %s" $chain $length [expr {[llength $domains] ? [join $domains {, }] : "no flops"}]]
  }
  incr chain_count
}
verdict scan/chains [expr {$chain_count == $target_chains($level)}] "$chain_count chains, planned $target_chains($level)"
if {[info exists scan_chains] && $level eq "trk_part"} {
  verdict settings/scan_chains [expr {$scan_chains == $target_chains($level)}] "scan_chains setting $scan_chains"
}
verdict scan/stitching [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
# spare flops stay off the chains until a fix uses them
set plain {}
set off_chain {}
set spares 0
foreach inst $flops {
  if {[string match spare_* [$inst getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr spares
  } elseif {![string match SDF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  } elseif {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
verdict scan/full [expr {[llength $plain] == 0 && [llength $off_chain] == 0}] \
  "[llength $plain] flops are not scan cells [lrange $plain 0 2], [llength $off_chain] scan cells are on no chain [lrange $off_chain 0 2], $spares spare flops"

puts "$level floorplan and scan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
