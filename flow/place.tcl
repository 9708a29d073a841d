source $::env(FLOW_DIR)/common.tcl

open_stage global_place

estimate_parasitics -placement
buffer_ports

# buffer_ports passes by inputs under case analysis, of which the scan inputs switch in shift
foreach port [get_ports -quiet $case_inputs] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name input_case -net_name input_case
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# repair may remove a buffer that global placement put on an input, and buffer_ports passes by an
# input that has one, so an input left driving logic gets a buffer of its own again
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getMaster]
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]])} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name input_port -net_name input_port
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_legality.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 50 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_stage place
write_summary place
save_stage place

# congestion after placement, for the record only
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
