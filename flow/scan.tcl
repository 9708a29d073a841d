# every flop becomes its scan twin before placement. SDFH keeps D, CLK and QN, SE goes to
# scan_en, and SI loops to the flop's own QN until the chains are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# flops of one clock in a serpentine over bands: rows of the given height, or columns of that
# width where the axis is columns
proc serpentine {flops band_height {axis rows}} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$axis eq "columns"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains are cut from each clock's serpentine in equal parts, so a chain never mixes clocks.
# a chain must not end on a synchronizer's first stage, which would then feed a scan output.
# the plan lists the clock port, its number of chains and the first scan port they take.
# through names a clock and the first and last scan port whose chains leave a block: each such
# chain continues through a segment of the level's own flops of that clock before its port, and
# the segments and the clock's own chains share those flops so that all its chains hold the same
# number of flops, block and level together. reference is a plan to compare the stitch wire
# with: the axis and band of its serpentine, its chains cut in equal parts and block chains
# straight to their ports.
# each row of the summary: clock, port, block instance (- for none), the block chain's flops,
# the level's own flops, the total and the stitch wire in um
proc scan_stitch {chain_plan band_height {axis rows} {through {}} {reference {}}} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend flops_of [clock_root [$inst findITerm CLK]] $inst
  }
  set summary {}
  set wire_total 0.0
  set reference_total 0.0
  foreach {clock chains first_port} $chain_plan {
    if {![dict exists $flops_of $clock]} {
      error "scan: no flop is clocked from $clock"
    }
    set flops [dict get $flops_of $clock]
    dict unset flops_of $clock
    if {$reference ne ""} {
      set reference_total [expr {$reference_total + [reference_wire $flops $chains $first_port \
        [dict get $reference axis] [expr {round([dict get $reference band] * $scale)}] \
        [expr {[lindex $through 0] eq $clock ? [lrange $through 1 2] : {}}]]}]
    }
    set ordered [serpentine $flops [expr {round($band_height * $scale)}] $axis]
    if {[lindex $through 0] eq $clock} {
      set rows [stitch_through $clock $ordered $chains $first_port {*}[lrange $through 1 2]]
    } else {
      set rows [stitch_equal $clock $ordered $chains $first_port]
    }
    foreach row $rows {
      lset row 6 [format %.1f [expr {[lindex $row 6] / double($scale)}]]
      set wire_total [expr {$wire_total + [lindex $row 6]}]
      lappend summary $row
    }
  }
  if {[dict size $flops_of] > 0} {
    error "scan: flops of unplanned clocks: [dict keys $flops_of]"
  }
  set notes [list [format "stitch wire %.1f um" $wire_total]]
  if {$reference ne ""} {
    set reference_total [expr {$reference_total / double($scale)}]
    lappend notes [format "stitch wire of %s %.1f um, added %.1f um" [dict get $reference name] \
      $reference_total [expr {$wire_total - $reference_total}]]
  }
  return [list $summary $notes]
}

proc stitch_equal {clock ordered chains first_port} {
  set block [ord::get_db_block]
  set total [llength $ordered]
  set rows {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to [expr {($chain + 1) * $total / $chains - 1}]
    set members [end_off_stage1 [lrange $ordered $from $to]]
    set port [expr {$first_port + $chain}]
    set wire [chain_wire [bterm_point "scan_in\[$port\]"] $members [bterm_point "scan_out\[$port\]"]]
    stitch_chain $members "scan_in\[$port\]" "scan_out\[$port\]"
    lappend rows [list $clock $port - 0 [llength $members] [llength $members] $wire]
  }
  return $rows
}

# a chain must not end on a synchronizer's first stage: the last two swap
proc end_off_stage1 {members} {
  if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# the block chains on ports first to last, and the level's own chains of the clock, take pieces
# of the serpentine in turn. the order of the pieces starts from where each chain's start (the
# block's scan_out pin, or the scan_in port) lies along the serpentine and is then improved by
# swapping and moving pieces while the stitch wire, Manhattan between cell and pin centres,
# shrinks. a piece is threaded in whichever direction is shorter.
proc stitch_through {clock ordered chains first_port through_first through_last} {
  set block [ord::get_db_block]
  set chain_list {}
  set block_flops 0
  for {set port $through_first} {$port <= $through_last} {incr port} {
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      error "scan: scan_out\[$port\] is not driven by a block"
    }
    set pin [[$driver getMTerm] getName]
    if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      error "scan: scan_out\[$port\] is driven by $pin, not a block's scan output"
    }
    set length [block_chain_length [[$driver getInst] getMaster] $inner]
    incr block_flops $length
    lappend chain_list [dict create port $port net $net start [iterm_point $driver] \
      end [bterm_point "scan_out\[$port\]"] block [[$driver getInst] getName] block_flops $length]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    lappend chain_list [dict create port $port net [[$block findBTerm "scan_in\[$port\]"] getNet] \
      start [bterm_point "scan_in\[$port\]"] end [bterm_point "scan_out\[$port\]"] block - block_flops 0]
  }

  # totals as even as whole flops allow, the longer ones first in port order
  set count [llength $chain_list]
  set total [expr {$block_flops + [llength $ordered]}]
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    set chain_total [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set size [expr {$chain_total - [dict get [lindex $chain_list $index] block_flops]}]
    if {$size < 1} {
      error "scan: the chain on port [dict get [lindex $chain_list $index] port] holds more than the mean"
    }
    lappend sizes $size
  }

  set points [lmap flop $ordered {inst_point $flop}]
  set prefix [list 0]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lappend prefix [expr {[lindex $prefix end] + [distance [lindex $points $index-1] [lindex $points $index]]}]
  }
  set keyed {}
  for {set index 0} {$index < $count} {incr index} {
    set start [dict get [lindex $chain_list $index] start]
    set nearest 0
    set best Inf
    for {set at 0} {$at < [llength $points]} {incr at} {
      set gap [distance $start [lindex $points $at]]
      if {$gap < $best} {
        set best $gap
        set nearest $at
      }
    }
    lappend keyed [list $nearest $index]
  }
  set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set cost [pieces_cost $order $chain_list $sizes $points $prefix]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set trial $order
        lset trial $i [lindex $order $j]
        lset trial $j [lindex $order $i]
        set trial_cost [pieces_cost $trial $chain_list $sizes $points $prefix]
        if {$trial_cost < $cost} {
          set order $trial
          set cost $trial_cost
          set improved 1
        }
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j 0} {$j < $count} {incr j} {
        if {$i == $j} {
          continue
        }
        set trial [linsert [lreplace $order $i $i] $j [lindex $order $i]]
        set trial_cost [pieces_cost $trial $chain_list $sizes $points $prefix]
        if {$trial_cost < $cost} {
          set order $trial
          set cost $trial_cost
          set improved 1
        }
      }
    }
  }

  set rows {}
  set at 0
  foreach index $order {
    set chain [lindex $chain_list $index]
    set size [lindex $sizes $index]
    set members [lrange $ordered $at [expr {$at + $size - 1}]]
    incr at $size
    set forward [chain_wire [dict get $chain start] $members [dict get $chain end]]
    set backward [chain_wire [dict get $chain start] [lreverse $members] [dict get $chain end]]
    if {$backward < $forward} {
      set members [lreverse $members]
    }
    set members [end_off_stage1 $members]
    set port [dict get $chain port]
    set block_length [dict get $chain block_flops]
    stitch_members $members [dict get $chain net] "scan_out\[$port\]"
    # the net from the block's pin to the segment keeps the port's name unless renamed, and a
    # netlist would then read it as the port's net with two drivers
    if {$block_length > 0} {
      set name "scan_through_$port"
      if {[$block findNet $name] ne "NULL"} {
        error "scan: a net $name exists already"
      }
      [dict get $chain net] rename $name
    }
    lappend rows [list $clock $port [dict get $chain block] $block_length [llength $members] \
      [expr {$block_length + [llength $members]}] [chain_wire [dict get $chain start] $members [dict get $chain end]]]
  }
  return [lsort -integer -index 1 $rows]
}

# stitch wire of the pieces in this order, each threaded the shorter way
proc pieces_cost {order chain_list sizes points prefix} {
  set cost 0
  set at 0
  foreach index $order {
    set chain [lindex $chain_list $index]
    set last [expr {$at + [lindex $sizes $index] - 1}]
    set first_point [lindex $points $at]
    set last_point [lindex $points $last]
    set start [dict get $chain start]
    set end [dict get $chain end]
    set forward [expr {[distance $start $first_point] + [distance $last_point $end]}]
    set backward [expr {[distance $start $last_point] + [distance $first_point $end]}]
    set cost [expr {$cost + [lindex $prefix $last] - [lindex $prefix $at] + min($forward, $backward)}]
    set at [expr {$last + 1}]
  }
  return $cost
}

# the stitch wire of the reference plan for one clock's flops, in database units
proc reference_wire {flops chains first_port axis band through} {
  set block [ord::get_db_block]
  set ordered [serpentine $flops $band $axis]
  set total [llength $ordered]
  set wire 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [end_off_stage1 [lrange $ordered [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]]
    set port [expr {$first_port + $chain}]
    incr wire [chain_wire [bterm_point "scan_in\[$port\]"] $members [bterm_point "scan_out\[$port\]"]]
  }
  if {$through ne ""} {
    for {set port [lindex $through 0]} {$port <= [lindex $through 1]} {incr port} {
      set net [[$block findBTerm "scan_out\[$port\]"] getNet]
      incr wire [distance [iterm_point [$net getFirstOutput]] [bterm_point "scan_out\[$port\]"]]
    }
  }
  return $wire
}

# the flops of a block's chain, from the chain report of the block's own layout
proc block_chain_length {master port} {
  set name [$master getName]
  foreach {block path} [env_list BLOCK_SCAN_CHAINS] {
    if {$block ne $name} {
      continue
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line [lrange $lines 1 end] {
      if {[string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 7} {
        error "scan: $path: $line is not a chain"
      }
      if {[lindex $line 1] == $port} {
        return [lindex $line 5]
      }
    }
    error "scan: $path has no chain on port $port"
  }
  error "scan: no chain report of $name"
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc box_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  return [box_point [$inst getBBox]]
}

proc iterm_point {iterm} {
  return [box_point [$iterm getBBox]]
}

proc bterm_point {name} {
  return [box_point [[[ord::get_db_block] findBTerm $name] getBBox]]
}

# Manhattan wire from the start through the members' centres to the end, in database units
proc chain_wire {start members end} {
  set wire 0
  set previous $start
  foreach flop $members {
    set point [inst_point $flop]
    incr wire [distance $previous $point]
    set previous $point
  }
  return [expr {$wire + [distance $previous $end]}]
}
proc stitch_chain {members input output} {
  set block [ord::get_db_block]
  stitch_members $members [[$block findBTerm $input] getNet] $output
}

proc stitch_members {members previous output} {
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_port $output $previous
}

# a scan output port is tied low by the RTL: its tie cell goes, and the chain's net takes the port
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
        && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# one row a chain, then notes on the stitch wire
proc write_chains {plan path} {
  lassign $plan summary notes
  set out [open $path w]
  puts $out "clock port block block_flops own_flops flops wire_um"
  foreach row $summary {
    puts $out [join $row " "]
  }
  foreach note $notes {
    puts $out "# $note"
  }
  close $out
}
