proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting THREADS 4]

# libraries: slow corner cells first, then the macros' views
read_liberty {*}[setting SYNTH_LIBS]
if {[setting SYNTH_MACRO_LIBS] ne ""} {
  read_liberty {*}[setting SYNTH_MACRO_LIBS]
}

# DFFHQx4 and the other unlisted flops have no scan twin, so the later swap to SDFH could not
# reach them. scan cells and clock gates are placed by the flow, never chosen here.
set_dont_use -quiet {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* ASYNC_DFF*
  DHLx* DLLx*
  SDF* ICG*
}
foreach flavour [setting SYNTH_BARRED_VT] {
  set_dont_use -quiet *_ASAP7_75t_$flavour
}

set tie_flavour [setting SYNTH_TIE_VT R]
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$tie_flavour H] -low [list TIELOx1_ASAP7_75t_$tie_flavour L]
set_port_buffer -none

# registers stay one for one with the source, so sign-off's register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  file delete -force $stages
  synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages
} else {
  synthesize -effort [setting SYNTH_EFFORT medium]
}

report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_self_check > $reports/synth_self_check.rpt

write_netlist $netlist
