source $::env(FLOW_DIR)/common.tcl
source $flow_dir/routed_rules.tcl

set ::clock_tree_built 1
open_stage routed {ss ff}
read_flow_constraints

if {[env_list ROUTE_HOOK] ne ""} {
  source $::env(ROUTE_HOOK)
}

# slew and capacitance on the extracted wires
# repair on the global routes can miss a net that the detailed router made longer, so such
# nets are buffered here on their extracted parasitics, without margin, and routed again
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $reports/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/eco_before.spef
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before.rpt
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set out [open $reports/eco.rpt w]
puts $out "slew and capacitance misses before the repair: $misses"

if {$misses > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design

  # only new cells move
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # nets on new, moved or resized cells lose their wires and are routed again
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $out "nets routed again: [dict size $changed]"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers($level) -] 0] \
    -top_routing_layer [lindex [split $signal_layers($level) -] 1] -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose -report_file_name $reports/eco_legality.rpt
}

# a clock trunk that the router took off its layers away from its pins loses its wire and is
# routed again, every other wire held
set off_layer [dict keys [trunk_nets_off_layer 1.0]]
puts $out "clock trunk nets off their layers before the repair: [llength $off_layer]"
if {[llength $off_layer] > 0} {
  global_route -start_incremental
  foreach net $off_layer {
    puts $out "  routed again: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers($level) -] 0] \
    -top_routing_layer [lindex [split $signal_layers($level) -] 1] -verbose 1
  puts $out "clock trunk nets off their layers after the repair: [llength [dict keys [trunk_nets_off_layer 1.0]]]"
}
close $out

save_stage final
report_routed eco
