source $::env(FLOW_DIR)/common.tcl

proc pin_point {iterm} {
  lassign [lindex [pin_shapes $iterm] 1] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# reaches the clock port through buffers alone, so neither gated nor inverted
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [ungated $net]} {
      lappend found $net
    }
  }
  return $found
}

# the clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# the tree nets of the clock that drives the SRAM's read registers. at a level with several
# clocks a tap of another tree can match the arrival window, which would put the SRAM on the
# wrong clock.
proc sram_tree_nets {sram} {
  set block [ord::get_db_block]
  set register [lindex [read_registers $sram] 0]
  set inst [$block findInst [get_full_name [get_cells -of_objects $register]]]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set found {}
  foreach net $::tree_nets {
    if {[clock_port $net] eq $port} {
      lappend found $net
    }
  }
  return $found
}

# the tree nets whose earliest arrival at their loads lies between the bounds, each with its
# way to the point and the place of its nearest cell
proc tap_candidates {nets point earliest latest} {
  lassign $point px py
  set found {}
  foreach net $nets {
    set at 1e9
    set way 1e12
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $px) + abs($y - $py) < $way} {
        set way [expr {abs($x - $px) + abs($y - $py)}]
        set near [list $x $y]
      }
      if {[$iterm getIoType] eq "INPUT"} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set at [expr {min($at, [get_property $pin arrival_max_rise])}]
      }
    }
    if {$at >= $earliest && $at <= $latest} {
      lappend found [list $way $net $near]
    }
  }
  return [lsort -integer -index 0 $found]
}

# the place beside the pin, just outside the halo
proc beside_pin {sram} {
  lassign [pin_point [$sram findITerm clk]] px py
  set box [$sram getBBox]
  set away [expr {round(([lindex $::macro_halo 0] + 0.5) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    return [list [expr {[$box xMax] + $away}] $py]
  }
  return [list [expr {[$box xMin] - $away}] $py]
}

# an SRAM clock pin is driven through two buffers of its own: a driver beside a net of the tree
# and a buffer beside the pin. the tree takes one more pin and no long wire, which would slow
# every register below it, and the way between the two is trunk, on M5 and M6.
proc add_sram_clock {sram} {
  set block [ord::get_db_block]
  set name [$sram getName]
  set clock [$sram findITerm clk]
  set mean [mean_arrival [read_registers $sram]]
  set tap [lindex [tap_candidates [sram_tree_nets $sram] [pin_point $clock] [expr {$mean - 200}] [expr {$mean - 50}]] 0]
  $clock connect [lindex $tap 1]
  set buffer [insert_buffer -buffer_cell [lindex $::sram_clock_cells 0] -load_pins [get_pins $name/clk] \
    -location [lmap value [beside_pin $sram] {microns $value}] -buffer_name sram_clock -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  set driver [insert_buffer -buffer_cell $::sram_clock_driver -load_pins [get_pins [$buffer getName]/A] \
    -location [lmap value [lindex $tap 2] {microns $value}] -buffer_name sram_clock_driver -net_name sram_clock_trunk]
  return [list $buffer [$block findInst [get_full_name $driver]]]
}

# of the taps and the listed cells beside the pin, the pair whose lead over the read registers
# comes nearest the middle of the allowed lead is kept
proc tune_sram_clock {sram buffer driver} {
  set name [$sram getName]
  set registers [read_registers $sram]
  set mean [mean_arrival $registers]
  set aim [expr {([lindex $::sram_clock_lead 0] + [lindex $::sram_clock_lead 1]) / 2.0}]
  set best {}
  foreach tap [tap_candidates [sram_tree_nets $sram] [pin_point [$sram findITerm clk]] [expr {$mean - 200}] [expr {$mean - 50}]] {
    foreach cell $::sram_clock_cells {
      set trial [list [lindex $tap 1] [lindex $tap 2] $cell]
      sram_clock_on $buffer $driver {*}$trial
      set lead [expr {[mean_arrival $registers] - [get_property [get_pins $name/clk] arrival_max_rise]}]
      if {![llength $best] || abs($lead - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $lead {*}$trial]
      }
    }
  }
  sram_clock_on $buffer $driver {*}[lrange $best 1 end]
  puts [format "sram clock: %s on %s by %s, %.1f ps ahead of %d read registers" \
    $name [[lindex $best 1] getName] [lindex $best 3] [lindex $best 0] [llength $registers]]
}

# one trial: the driver on a tap and beside it, the buffer of one size
proc sram_clock_on {buffer driver net place cell} {
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
  $driver setLocation {*}$place
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
}

open_stage place {ss ff}

# SRAM clock pins stay off the tree while it is built, or it balances them against the flops
set srams [macros_of fakeram*]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# the tree builder's own options, where the tools give a hook
set clock_tree_options [list -buf_list $clock_buffers]
if {[env_list CTS_HOOK] ne ""} {
  source $::env(CTS_HOOK)
}
estimate_parasitics -placement
clock_tree_synthesis {*}$clock_tree_options

# each SRAM is tuned twice, since later ones load the taps of earlier ones. the taps lie 50 to
# 200 ps ahead of the read registers, the reach of the two buffers and their wire.
set tree_nets [tree_nets]
set sram_buffers {}
foreach sram $srams {
  lappend sram_buffers $sram {*}[add_sram_clock $sram]
}
for {set round 0} {$round < 2} {incr round} {
  foreach {sram buffer driver} $sram_buffers {
    tune_sram_clock $sram $buffer $driver
  }
}

# the tree stays as built and tuned, so that timing repair leaves the SRAM leads alone
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
  }
}

# constraints again with the tree, ports now budgeted against its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_flow_constraints

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_legality.rpt

estimate_parasitics -placement
report_tree cts
if {[file exists $flow_dir/$level/clock_report.tcl]} {
  source $flow_dir/$level/clock_report.tcl
  report_level_tree cts
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_stage cts
write_summary cts
set out [open $reports/cts_summary.rpt a]
puts $out [format "hold wns       %.1f ps" [worst_slack -min]]
puts $out [format "hold tns       %.1f ps" [total_negative_slack -min]]
close $out
report_hold_cells $reports/cts_summary.rpt
save_stage cts
