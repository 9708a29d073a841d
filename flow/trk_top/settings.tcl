# floorplan
set utilization 0.52
set site asap7sc7p5t
set core_margin 2.16
set macro_halo {1.08 0.54}
# at 50 um the strips between the partition pin edges and the SRAM columns were 9.6 um wide
# and detailed routing stalled there. at 64 um the strips (15.3 um) stalled again once all four
# dump buses reached dump_arb, so the spine keeps 19 um on each side.
set spine_least 72.0
set channel_least 8.0
set channel_most 12.0
set partition_step 0.96

# pin edges; those on the west and east edges stand in the channel between the partitions
set pin_edges {
  west  {clk_adc rst_adc_n adc_*}
  north {clk_reg rst_reg_n reg_*}
  east  {obs_*}
  south {clk rst_n epoch_strobe scan_*}
}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap_pitch 2.56
set m7_dense_pitch 0.512
set m7_dense_margin 1.08
set m7_spine_margin 21.6
set mesh_strap {width 2.0 spacing 1.2 pitch 6.4 offset 0.6}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.60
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

# the top's chains. ports 0 to 15 carry the partitions' chains (partition p on 4p to 4p+3), and
# each goes on from its partition's scan_out pin through a segment of the top's own clk flops to
# its port; the rest of clk forms the chains on ports 16 and 17, so that all 18 clk chains hold
# the same number of flops within one. clk_adc and clk_reg have one chain each, on 18 and 19.
set scan_plan {clk 2 16 clk_adc 1 18 clk_reg 1 19}
set scan_through {clk 0 15}
# the top's flops stand in the spine's two strips beside the partitions and in the channel
# between them, and the chains end at ports on the south edge, so the serpentine runs over
# columns of 2.7 um (ten rows)
set scan_axis columns
set scan_band 2.7
# release 1.0.1's plan, whose stitch wire the chain report compares with: the clk flops cut in
# two from a serpentine over 10.8 um rows, the partition chains straight to their ports
set scan_reference {name {release 1.0.1} axis rows band 10.8}

# spares: 40 groups of 2.43 um2 on a square grid, 97.4 um2 or 2.1% of the 4,717 um2 of cells;
# the spare flops hang on clk and stay off the chains
set spare_groups 40
set spare_clock clk

# clock tree
# the partition clock pins are sinks whose insertion the tree takes from the partition's
# timing view, so the top's own registers land on the partition registers' arrival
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
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
