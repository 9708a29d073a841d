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

# flops of one clock in a serpentine over bands of rows
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
# the plan lists the clock port, its number of chains and the first scan port they take
proc scan_stitch {chain_plan band_height} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend flops_of [clock_root [$inst findITerm CLK]] $inst
  }
  set summary {}
  foreach {clock chains first_port} $chain_plan {
    if {![dict exists $flops_of $clock]} {
      error "scan: no flop is clocked from $clock"
    }
    set ordered [serpentine [dict get $flops_of $clock] [expr {round($band_height * $scale)}]]
    dict unset flops_of $clock
    set total [llength $ordered]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set from [expr {$chain * $total / $chains}]
      set to [expr {($chain + 1) * $total / $chains - 1}]
      set members [lrange $ordered $from $to]
      if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
      }
      set port [expr {$first_port + $chain}]
      stitch_chain $members "scan_in\[$port\]" "scan_out\[$port\]"
      lappend summary [list $clock $port [llength $members]]
    }
  }
  if {[dict size $flops_of] > 0} {
    error "scan: flops of unplanned clocks: [dict keys $flops_of]"
  }
  return $summary
}

proc stitch_chain {members input output} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $input] getNet]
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

proc write_chains {summary path} {
  set out [open $path w]
  puts $out "clock port flops"
  foreach row $summary {
    puts $out [join $row " "]
  }
  close $out
}
