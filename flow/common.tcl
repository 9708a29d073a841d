set flow_dir $::env(FLOW_DIR)
set level $::env(FLOW_LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit $::env(KIT_DIR)
set reports $level_dir/reports
file mkdir $reports

source $flow_dir/rules.tcl
source $flow_dir/$level/settings.tcl

proc kit_file {path} {
  return $::kit/[file tail $path]
}

proc read_physical {} {
  read_lef [kit_file $::env(TECH_LEF)]
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef [kit_file $lef]
  }
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# up to placement a session times the slow corner alone. the SRAM views are the kit's copies
# of one typical file, renamed for each corner.
proc read_timing {{corners {ss}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    set macro_libs {}
    foreach lib [env_list MACRO_LIBS] {
      lappend macro_libs $::kit/[file rootname [file tail $lib]]_$corner.lib
    }
    foreach lib [concat [env_list LIBS_$upper] $macro_libs [env_list BLOCK_LIBS_$upper]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source [kit_file setRC.tcl]
  set_dont_use $::dont_use
}

# constraints that the layout reads behind the tree, where the level has them
proc read_flow_constraints {} {
  if {[env_list FLOW_SDC] ne ""} {
    read_sdc $::env(FLOW_SDC)
  }
}

# needs the tracks, so it follows the floorplan
proc apply_layer_rules {} {
  source $::kit/layers_$::level.tcl
  source $::kit/padding.tcl
}

# a stage behind the tree sets ::clock_tree_built first, so that the constraints propagate the
# clock and budget the ports against its mean arrival
proc open_stage {stage {corners {ss}}} {
  read_db $::level_dir/$stage.odb
  read_timing $corners
  read_constraints
  apply_layer_rules
}

proc save_stage {stage} {
  write_db $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
  write_verilog $::level_dir/$stage.v
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($scale)}] [expr {[$core yMin] / double($scale)}] \
    [expr {[$core xMax] / double($scale)}] [expr {[$core yMax] / double($scale)}]]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc report_stage {stage} {
  report_design_area > $::reports/${stage}_area.rpt
  report_cell_usage -verbose > $::reports/${stage}_cells.rpt
}

# the grid builder makes no via onto a strap one track wide, so such crossings get
# single-cut vias of the technology, as many along the crossing as the cut pitch allows.
proc add_strap_vias {lower upper via_name cut_pitch {block_pins 0}} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia $via_name]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round($cut_pitch * $scale)}]
  set cut [lindex [via_cut_size $via] 0]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes(lower) {}
    set shapes(upper) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq $lower} {
          lappend shapes(lower) $rect
        } elseif {$layer eq $upper} {
          lappend shapes(upper) $rect
        }
      }
    }
    if {$block_pins} {
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        foreach {layer rect} [pin_shapes $iterm] {
          if {$layer eq $lower} {
            lappend shapes(lower) $rect
          }
        }
      }
    }
    set target [lindex [$net getSWires] 0]
    foreach a $shapes(lower) {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $shapes(upper) {
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set cuts [expr {max(1, ($length - $cut) / $pitch + 1)}]
        set start [expr {($horizontal ? $x0 : $y0) + ($length - ($cuts - 1) * $pitch) / 2}]
        for {set index 0} {$index < $cuts} {incr index} {
          set along [expr {$start + $index * $pitch}]
          if {$horizontal} {
            odb::dbSBox_create $target $via $along [expr {($y0 + $y1) / 2}] STRIPE
          } else {
            odb::dbSBox_create $target $via [expr {($x0 + $x1) / 2}] $along STRIPE
          }
          incr count
        }
      }
    }
  }
  puts "grid: $count $via_name vias between $lower and $upper"
}

proc via_cut_size {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
}

# straps one track wide, drawn directly because the grid builder drops them as floating.
# each period of the given pitch holds VDD and VSS on the tracks given, counted from the track
# at offset. span limits them to a range across the layer's direction, in um.
proc add_track_straps {layer_name track_offset track_pitch strap_pitch vdd_track vss_track {span {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set half_width [expr {[$layer getWidth] / 2}]
  set core [$block getCoreArea]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] low high span_from span_to
  } else {
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] low high span_from span_to
  }
  if {[llength $span] == 2} {
    set low [expr {max($low, round([lindex $span 0] * $scale))}]
    set high [expr {min($high, round([lindex $span 1] * $scale))}]
  }
  set first [expr {round($track_offset * $scale)}]
  set step [expr {round($strap_pitch * $scale)}]
  set start [expr {$first + int(ceil(double($low - $first) / $step)) * $step}]
  set count 0
  foreach {net_name track} [list VDD $vdd_track VSS $vss_track] {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set shift [expr {round($track * $track_pitch * $scale)}]
    for {set centre [expr {$start + $shift}]} {$centre + $half_width <= $high} {incr centre $step} {
      if {$centre - $half_width < $low} {
        continue
      }
      if {$horizontal} {
        odb::dbSBox_create $swire $layer $span_from [expr {$centre - $half_width}] \
          $span_to [expr {$centre + $half_width}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [expr {$centre - $half_width}] $span_from \
          [expr {$centre + $half_width}] $span_to STRIPE
      }
      incr count
    }
  }
  puts "grid: $count straps on $layer_name"
}

# the block's supply pins are its straps on one layer
proc add_strap_pins {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
}

proc write_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  array set flavour {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      incr flavour($tag)
    }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr flops
    }
  }
  set rows_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  lassign [core_box] x0 y0 x1 y1
  set die [$block getDieArea]
  set out [open $::reports/${stage}_summary.rpt w]
  puts $out [format "die            %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $out [format "core           %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $out [format "cells          %d (flops %d, taps %d, macros %d)" $cells $flops $taps $macros]
  puts $out [format "cell area      %.1f um2" $cell_area]
  puts $out [format "utilization    %.1f%% of the rows" [expr {100 * $cell_area / $rows_area}]]
  puts $out [format "core filled    %.1f%% by cells, taps and macros" \
    [expr {100 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
  puts $out [format "flavours       R %d, L %d, SL %d (SL %.1f%%)" $flavour(R) $flavour(L) $flavour(SL) \
    [expr {100.0 * $flavour(SL) / max(1, $cells)}]]
  puts $out [format "setup wns      %.1f ps" [worst_slack -max]]
  puts $out [format "setup tns      %.1f ps" [total_negative_slack -max]]
  close $out
}

# placed shapes of an instance pin, as layer and rectangle pairs
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  set origin [$inst getOrigin]
  $transform setOffset [odb::Point [lindex $origin 0] [lindex $origin 1]]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [[$box getTechLayer] getName] \
        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# hard placement blockages over the macros and their halos, which the global placer honours
proc block_halos {halo_x halo_y} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    create_blockage -region [list [expr {max($core_x0, [microns [$box xMin]] - $halo_x)}] \
      [expr {max($core_y0, [microns [$box yMin]] - $halo_y)}] \
      [expr {min($core_x1, [microns [$box xMax]] + $halo_x)}] \
      [expr {min($core_y1, [microns [$box yMax]] + $halo_y)}]]
  }
}

# mean late arrival at a set of clock pins, the slow corner's
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the registers that take an SRAM's read data stand beside its pins, in the same wrapper
proc read_registers {sram} {
  set wrapper [string range [$sram getName] 0 end-[string length .u_mem]]
  set pins {}
  foreach cell [get_cells -quiet $wrapper.*] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# clock latency from the clock pin of the level to the registers and to the SRAM clock pins,
# late at the slow corner and early at the fast one, derates included, and the lead of each
# SRAM over its read registers
proc report_tree {stage} {
  set port [get_property [get_ports clk] arrival_max_rise]
  set fast_port [get_property [get_ports clk] arrival_min_rise]
  set pins(srams) {}
  set sram_pins [dict create]
  foreach sram [macros_of fakeram*] {
    set pin [get_pins [$sram getName]/clk]
    lappend pins(srams) $pin
    dict set sram_pins [get_full_name $pin] 1
  }
  set pins(registers) {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $sram_pins [get_full_name $pin]]} {
      lappend pins(registers) $pin
    }
  }
  foreach kind {registers srams} {
    set late($kind) {}
    set early($kind) {}
    foreach pin $pins($kind) {
      lappend late($kind) [expr {[get_property $pin arrival_max_rise] - $port}]
      lappend early($kind) [expr {[get_property $pin arrival_min_rise] - $fast_port}]
    }
  }
  set out [open $::reports/${stage}_clock_tree.rpt w]
  puts $out [format "%-10s %12s %12s %12s %12s" to ss_late_min ss_late_max ff_early_min ff_early_max]
  foreach kind {registers srams} {
    puts $out [format "%-10s %12.1f %12.1f %12.1f %12.1f" $kind \
      [tcl::mathfunc::min {*}$late($kind)] [tcl::mathfunc::max {*}$late($kind)] \
      [tcl::mathfunc::min {*}$early($kind)] [tcl::mathfunc::max {*}$early($kind)]]
  }
  puts $out ""
  puts $out [format "%-44s %8s %8s %8s" sram sram_ps regs_ps lead_ps]
  foreach sram [macros_of fakeram*] {
    set name [$sram getName]
    set at [get_property [get_pins $name/clk] arrival_max_rise]
    set mean [mean_arrival [read_registers $sram]]
    puts $out [format "%-44s %8.1f %8.1f %8.1f" $name [expr {$at - $port}] [expr {$mean - $port}] [expr {$mean - $at}]]
  }
  close $out
  report_clock_skew -corner ss > $::reports/${stage}_clock_skew.rpt
  report_clock_skew -corner ff >> $::reports/${stage}_clock_skew.rpt
}

# cells that hold repair put in
proc report_hold_cells {path} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set out [open $path a]
  puts $out [format "hold cells     %d, %.1f um2" $count $area]
  close $out
}
