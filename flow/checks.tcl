source $::env(FLOW_DIR)/common.tcl

open_stage global_place

# constraints
check_setup -verbose

# macros: placed and fixed, inside the core, on the manufacturing grid, apart, not turned
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set illegal_macros 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $faults]} {
    puts "check: macro [$inst getName]: [join $faults {, }]"
    incr illegal_macros
  }
}

# supply pins of every instance on their nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr open_supplies
    }
  }
}

# legality
set illegal_cells [expr {[catch {check_placement -verbose -report_file_name $reports/checks_placement.rpt}] ? 1 : 0}]

set out [open $reports/checks.rpt w]
puts $out "illegal_macros $illegal_macros"
puts $out "open_supply_pins $open_supplies"
puts $out "placement_failures $illegal_cells"
close $out
