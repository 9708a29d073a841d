# copy of a netlist without the named output ports, whose nets stay as wires
lassign $argv source target
set ports [lrange $argv 2 end]
set in [open $source]
set text [read $in]
close $in

set open [string first "(" $text]
set close [string first ");" $text $open]
set names {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $open [expr {$close + 1}] "([join $names {, }]);"]

foreach port $ports {
  regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?(\\s+$port\\s*;)" $text {\1wire\2\3} text
}

set out [open $target w]
puts -nonewline $out $text
close $out
