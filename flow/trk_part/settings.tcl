# floorplan
set utilization 0.52
set site asap7sc7p5t
set core_margin 0.54
set macro_halo {1.08 0.54}
set ring_channel 5.4
# core height for the top's outline of about 1.6:1, derived in the plan
set core_rows 326
# the accumulator SRAM stands south, next to the ring, facing the accumulators and the dump pins;
# the NCO and code state SRAM stands north, facing the lanes beside the ring
set state_south_pattern *u_state_b*
set pin_layer M4

# pins on the east edge from south to north, as shares of its length, spaced in M4 tracks
set pin_regions {
  {dump_*}         {0.02 0.47}
  {rst_n}          {0.51 0.52}
  {scan_* cfg_*}   {0.53 0.72}
  {smp_*}          {0.73 0.97}
}
set clock_pin_share 0.5
set pin_spacing 2

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap_pitch 2.56
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.62
set case_inputs {scan_in*}
set port_buffer BUFx2_ASAP7_75t_R
set slew_margin 10
set cap_margin 10
set setup_margin 15
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* ASYNC_DFF*
  DHLx* DLLx* SDFL* SDFHx4_* ICGx*DC_*
}

# scan: every flop is on clk, four chains on scan ports 0 to 3, cut from a serpentine over
# 10.8 um rows; no chain passes through a block, and there is no plan to compare with
set scan_plan {clk 4 0}
set scan_axis rows
set scan_band 10.8
set scan_through {}
set scan_reference {}

# spares: 22 groups of 2.43 um2 on a square grid, 53.6 um2 or 2.2% of the 2,442 um2 of cells;
# the spare flops hang on clk and stay off the chains
set spare_groups 22
set spare_clock clk

# clock tree
# low-threshold buffers keep the insertion well inside its 300 ps, about 45 ps below regular ones
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
set clock_max_skew 40
set sram_clock_lead {30 50}
set sram_clock_driver BUFx12f_ASAP7_75t_L
set sram_clock_cells {}
foreach size {2 3 4f 6f 8 12f} {
  lappend sram_clock_cells BUFx${size}_ASAP7_75t_L
}
set hold_margin 10

# routing
# fill of every threshold flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
