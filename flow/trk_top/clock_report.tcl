# latency of each clock from its port, late at the slow corner and early at the fast one, to the
# top's own registers, the partition clock pins and the SRAM clock pins. a partition's registers
# lie its own insertion behind its pin.
proc report_level_tree {stage} {
  set block [ord::get_db_block]
  set out [open $::reports/${stage}_clock_levels.rpt w]
  puts $out [format "%-8s %-12s %6s %12s %12s %12s %12s" clock to pins ss_late_min ss_late_max ff_early_min ff_early_max]
  foreach clock {clk clk_adc clk_reg} {
    set port_late [get_property [get_ports $clock] arrival_max_rise]
    set port_early [get_property [get_ports $clock] arrival_min_rise]
    set pins(registers) {}
    set pins(partitions) {}
    set pins(srams) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set master [[$inst getMaster] getName]
      if {[string match trk_part $master]} {
        lappend pins(partitions) $pin
      } elseif {[string match fakeram* $master]} {
        lappend pins(srams) $pin
      } else {
        lappend pins(registers) $pin
      }
    }
    foreach kind {registers partitions srams} {
      if {![llength $pins($kind)]} {
        continue
      }
      set late {}
      set early {}
      foreach pin $pins($kind) {
        lappend late [expr {[get_property $pin arrival_max_rise] - $port_late}]
        lappend early [expr {[get_property $pin arrival_min_rise] - $port_early}]
      }
      puts $out [format "%-8s %-12s %6d %12.1f %12.1f %12.1f %12.1f" $clock $kind [llength $pins($kind)] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
  }
  puts $out ""
  foreach inst [macros_of trk_part] {
    set pin [get_pins [$inst getName]/clk]
    puts $out [format "%-12s clk pin %6.1f ps late at ss" [$inst getName] \
      [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports clk] arrival_max_rise]}]]
  }
  close $out
}
