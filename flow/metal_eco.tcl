source $::env(FLOW_DIR)/common.tcl
source $flow_dir/routed_rules.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# a refused list must leave no database behind, so results of an earlier run go first
foreach name {eco.odb eco.def eco.v eco.rpt} {
  file delete $eco_dir/$name
}

# form of the list
# names hold brackets, dots and dollars, so a line is split on white space alone
set edits {}
set number 0
set list_file [open $::env(ECO_LIST)]
foreach line [split [read $list_file] \n] {
  incr number
  regsub {#.*$} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0} {
    continue
  }
  set keyword [lindex $fields 0]
  switch -exact -- $keyword {
    disconnect {
      set expected 3
    }
    connect {
      set expected 4
    }
    default {
      error "eco list line $number: '$keyword' is not a metal-only change (only connect and disconnect)"
    }
  }
  if {[llength $fields] != $expected} {
    error "eco list line $number: $keyword takes [expr {$expected - 1}] fields, found [expr {[llength $fields] - 1}]"
  }
  lappend edits $number $fields
}
close $list_file
if {[llength $edits] == 0} {
  error "eco list $::env(ECO_LIST) holds no change"
}

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_timing {ss ff}
read_constraints
apply_layer_rules
read_flow_constraints

if {[env_list ROUTE_HOOK] ne ""} {
  source $::env(ROUTE_HOOK)
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# instances added, removed, moved (or turned), resized and changed in status since the snapshot
proc placement_changes {before} {
  set counts [dict create added 0 removed 0 moved 0 resized 0 status 0]
  set after [placement_snapshot]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] master location orient status
    lassign $now now_master now_location now_orient now_status
    if {$now_master ne $master} {
      dict incr counts resized
    }
    if {$now_location ne $location || $now_orient ne $orient} {
      dict incr counts moved
    }
    if {$now_status ne $status} {
      dict incr counts status
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

proc check_placement_held {before when} {
  set counts [placement_changes $before]
  dict for {kind count} $counts {
    if {$count > 0} {
      error "metal eco: instances changed $when ($counts), nothing is saved"
    }
  }
  return $counts
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return ""
}

# shapes of a net's wire by layer, cuts included, to tell which masks a change reaches
proc layer_shapes {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      dict lappend layers [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend layers [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  dict for {name boxes} $layers {
    dict set layers $name [lsort -unique $boxes]
  }
  return $layers
}

# layers on which two snapshots of the same nets differ
proc changed_layers {before after} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old ne $new} {
      lappend changed $name
    }
  }
  return $changed
}

# shapes of the named nets, merged by layer
proc nets_layer_shapes {block names} {
  set merged [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict for {layer boxes} [layer_shapes $net] {
      foreach box $boxes {
        dict lappend merged $layer [list $name {*}$box]
      }
    }
  }
  dict for {layer boxes} $merged {
    dict set merged $layer [lsort $boxes]
  }
  return $merged
}

set block [ord::get_db_block]
set before [placement_snapshot]
set cells_before [dict size $before]
set applied {}

# apply the list
# the incremental global route starts first so that it sees every change. the spare ties' nets
# are marked untouchable against repair, and a net that the list changes loses the mark.
global_route -start_incremental
set changed [dict create]
set touched {}
set created {}
foreach {number fields} $edits {
  lassign $fields keyword inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco list line $number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco list line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco list line $number: $inst_name/$pin_name is a supply pin"
  }
  set net [$iterm getNet]
  if {$keyword eq "disconnect"} {
    if {$net eq "NULL"} {
      error "eco list line $number: $inst_name/$pin_name is not connected"
    }
    dict set changed [$net getName] $net
    $net setDoNotTouch 0
    $iterm disconnect
  } else {
    if {$net ne "NULL"} {
      error "eco list line $number: $inst_name/$pin_name is already connected to [$net getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "eco list line $number: new net $net_name must be named eco_*"
      }
      set net [odb::dbNet_create $block $net_name]
      lappend created $net_name
    } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      error "eco list line $number: $net_name is a supply net"
    } elseif {[$iterm getIoType] eq "OUTPUT" && [net_driver $net] ne ""} {
      error "eco list line $number: $net_name is already driven by [net_driver $net]"
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed $net_name $net
  }
  lappend touched $iterm
  lappend applied [format "line %-4d %s" $number [join $fields " "]]
}
check_placement_held $before "by the eco list"

# pins left open
set open_inputs {}
foreach iterm [lsort -unique $touched] {
  if {[$iterm getNet] eq "NULL" && [$iterm getIoType] eq "INPUT"} {
    lappend open_inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# metal of the nets left as they were, to compare after routing
set held [dict create]
set held_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  dict set held [$net getName] [wire_shapes $net]
  dict set held_layers [$net getName] [layer_shapes $net]
}

set changed_before [nets_layer_shapes $block [dict keys $changed]]

# changed nets lose their wires and are routed again, every cell and other wire left in place
set routed {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed $name
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers($level) -] 0] \
  -top_routing_layer [lindex [split $signal_layers($level) -] 1] -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "metal eco: $violations routing violations left (see $reports/route_drc.rpt), nothing is saved"
}

# every changed net with two pins or more must carry metal again
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "metal eco: net $name has no wire after routing, nothing is saved"
  }
}

# the router loads the other wires as they are, but may still move one to make way, so each
# net whose metal differs from before is listed
set disturbed {}
dict for {name shapes} $held {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    lappend disturbed $name
  }
}

# masks that the change reaches: layers whose shapes differ on the changed or disturbed nets
set changed_after [nets_layer_shapes $block [dict keys $changed]]
set masks [changed_layers $changed_before $changed_after]
foreach name $disturbed {
  set masks [concat $masks [changed_layers [dict get $held_layers $name] \
    [layer_shapes [$block findNet $name]]]]
}
set masks [lsort -unique $masks]
set unchanged {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $masks} {
    lappend unchanged [$layer getName]
  }
}

set counts [check_placement_held $before "by routing"]
set cells_after [llength [$block getInsts]]

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v

set out [open $eco_dir/eco.rpt w]
puts $out "start          $::env(ECO_START)"
puts $out "list           $::env(ECO_LIST)"
puts $out "edits applied: [expr {[llength $edits] / 2}]"
foreach line $applied {
  puts $out "  $line"
}
puts $out "nets created: [llength $created]"
foreach name $created {
  puts $out "  $name"
}
puts $out "nets routed again: [llength $routed]"
foreach name [lsort $routed] {
  puts $out "  $name"
}
foreach name [lsort [dict keys $changed]] {
  if {$name ni $routed} {
    puts $out "  $name left with fewer than two pins, not routed"
  }
}
puts $out "input pins left open: [llength $open_inputs]"
foreach name $open_inputs {
  puts $out "  $name"
}
puts $out "routing violations: $violations"
puts $out "other nets with changed wires: [llength $disturbed]"
foreach name [lsort $disturbed] {
  puts $out "  $name"
}
puts $out "layers changed: [llength $masks] ([join $masks { }])"
puts $out "layers unchanged: [llength $unchanged] ([join $unchanged { }])"
puts $out "instances before $cells_before after $cells_after"
puts $out "cells added [dict get $counts added] removed [dict get $counts removed] moved [dict get $counts moved]\
  resized [dict get $counts resized]"
close $out

report_routed metal_eco

# paths through the changed nets, on the extracted wires
set paths $eco_dir/eco_paths.rpt
close [open $paths w]
foreach name [lsort $routed] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  report_checks -path_delay max -through $net -corner ss -format full_clock_expanded >> $paths
  report_checks -path_delay min -through $net -corner ff -format full_clock_expanded >> $paths
}
set out [open $eco_dir/eco.rpt a]
puts $out [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold wns %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $out
