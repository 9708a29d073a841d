set failures 0
set out [open $::env(TIMING_REPORT) w]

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

proc stop {message} {
  figure "error: $message"
  close $::out
  exit 1
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  return $path
}

set level [setting TIMING_LEVEL]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set insertion_limit [setting TIMING_INSERTION_PS]
set skew_limit [setting TIMING_SKEW_PS]
set block_module [expr {[info exists ::env(TIMING_BLOCK_MODULE)] ? $::env(TIMING_BLOCK_MODULE) : ""}]
figure "flat timing of $level, mode $mode, corner $corner"

# parasitics come from the level's sign-off run, which must have read the layout as it is now
proc parasitics_of {run def} {
  package require json
  set file [open [input $run/report.json]]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report inputs $def]} {
    stop "$run did not read $def"
  }
  if {[lindex [exec sha256sum [input $def]] 0] ne [dict get $report inputs $def]} {
    stop "$run read another $def than the one in place now"
  }
  return [input $run/parasitics/[string toupper $::corner].spef]
}
set spef [parasitics_of [setting TIMING_RUN] [setting TIMING_DEF]]
if {$block_module ne ""} {
  set block_spef [parasitics_of [setting TIMING_BLOCK_RUN] [setting TIMING_BLOCK_DEF]]
}

# design
foreach lib [setting TIMING_LIBS] {
  read_liberty [input $lib]
}
foreach netlist [setting TIMING_NETLISTS] {
  read_verilog [input $netlist]
}
link_design $level

# each placed copy of the hardened partition takes the partition's parasitics
set blocks {}
if {$block_module ne ""} {
  set blocks [lsort [lmap cell [get_cells -filter "ref_name==$block_module"] {get_full_name $cell}]]
  if {[llength $blocks] == 0} {
    stop "$level places no $block_module"
  }
  figure "copies of $block_module: $blocks"
}

# parasitics, then the constraints with the tree built
# the spef is read again after the constraints, because their port loads would otherwise
# leave the port nets timed without it
proc read_parasitics {} {
  read_spef $::spef
  foreach block $::blocks {
    read_spef -path $block $::block_spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [input [setting TIMING_SDC]]
read_parasitics

# the timer passes no rising edge through an ICG whose SE is held at 1, which would leave
# every gated register untimed in shift mode. the constant therefore moves from the scan_en
# port to the SE pins of the scan flops, and the clock gates pass the clock by their arcs.
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name=~SDFH*"] \
    -filter "name==SE"]
  set_case_analysis 1 $scan_enables
  figure "scan_en held at 1 on [llength $scan_enables] scan flop SE pins, clock gates left open"
}

# every loaded net carries parasitics
sta::with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "annotation report names $name, which is no pin"
  }
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    incr unannotated
  }
}
verdict "parasitics: $unannotated loaded nets without parasitics" [expr {$unannotated == 0}]

# every register clock pin of the level is timed
set clock_pins [all_registers -edge_triggered -clock_pins]
set untimed 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr untimed
  }
}
verdict "clocks: $untimed of [llength $clock_pins] register clock pins without a clock arrival" \
  [expr {$untimed == 0 && [llength $clock_pins] > 0}]

# slack
foreach {check type} {setup max hold min} {
  set wns [worst_slack -$type]
  set tns [total_negative_slack -$type]
  if {![string is double -strict $wns]} {
    stop "no $check slack"
  }
  verdict [format "%s %s %s: wns %.1f ps, tns %.1f ps" $check $mode $corner $wns $tns] [expr {$wns >= 0}]
}

# insertion delay and skew of the core clock, judged in the functional mode at the slow corner.
# each figure is the late arrival of the rising edge from the clk port, derates included, so
# that it is the clock as the slow corner times it.
if {$mode eq "func" && $corner eq "ss"} {
  set port_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set groups {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set group $level
    foreach block $blocks {
      if {[string match $block/* $name]} {
        set group $block
      }
    }
    set kind [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
    dict lappend groups $kind [list [expr {[get_property $pin arrival_max_rise] - $port_arrival}] $name $group]
  }
  if {![dict exists $groups flop]} {
    stop "no flop is clocked by clk"
  }

  foreach group [concat $level $blocks] {
    set members [lsearch -all -inline -index 2 [dict get $groups flop] $group]
    if {[llength $members] == 0} {
      stop "no flop of $group is clocked by clk"
    }
    lassign [spread $members] low high
    figure [format "  flops of %s: %d, %.1f to %.1f ps (%s)" $group [llength $members] \
      [lindex $low 0] [lindex $high 0] [lindex $high 1]]
  }
  if {[dict exists $groups sram]} {
    lassign [spread [dict get $groups sram]] low high
    figure [format "  sram clock pins: %d, %.1f to %.1f ps" [llength [dict get $groups sram]] \
      [lindex $low 0] [lindex $high 0]]
  }
  lassign [spread [dict get $groups flop]] low high
  set insertion [lindex $high 0]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  verdict [format "clk insertion: %.1f ps at most from the clk port of %s over %d flops (target %s)" \
    $insertion $level [llength [dict get $groups flop]] $insertion_limit] [expr {$insertion <= $insertion_limit}]
  verdict [format "clk skew: %.1f ps over flops, %s to %s (target %s)" $skew [lindex $low 1] \
    [lindex $high 1] $skew_limit] [expr {$skew <= $skew_limit}]
}

# in the test mode a chain that leaves a partition goes on into the level's own flops: the
# worst slack of the paths through the partitions' scan outputs, which the slack above covers
if {$mode eq "shift" && [llength $blocks] > 0} {
  set outputs [get_pins [lmap block $blocks {string cat $block /scan_out*}]]
  foreach {check type} {setup max hold min} {
    set paths [find_timing_paths -through $outputs -path_delay $type -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      figure "  chains out of the partitions, $check: no path through [llength $outputs] scan outputs"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]}]] 0]
    figure [format "  chains out of the partitions, %s: %d paths through %d scan outputs, worst %.1f ps at %s" \
      $check [llength $paths] [llength $outputs] [lindex $worst 0] [lindex $worst 1]]
  }
}

# paths through the nets that the eco lists connect: the level's own, and the partition's in
# each of its copies
set eco_nets {}
if {[info exists ::env(TIMING_THROUGH)]} {
  foreach name $::env(TIMING_THROUGH) {
    lappend eco_nets $name [get_nets -quiet $name]
  }
}
if {[info exists ::env(TIMING_BLOCK_THROUGH)]} {
  foreach name $::env(TIMING_BLOCK_THROUGH) {
    foreach block $blocks {
      lappend eco_nets $block/$name [get_nets -quiet $block/$name]
    }
  }
}
foreach {name nets} $eco_nets {
  if {[llength $nets] != 1} {
    stop "the eco net $name is not in the netlist"
  }
}
foreach {name nets} $eco_nets {
  foreach {check type} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $type -group_path_count 1]
    if {[llength $paths] == 0} {
      figure "  through $name, $check: no timed path"
      continue
    }
    set path [lindex $paths 0]
    figure [format "  through %s, %s: %.1f ps, %s to %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

close $out
exit [expr {$failures > 0}]
