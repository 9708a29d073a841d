# sample_gap is also held set while the core sees the sample domain in reset: pins A1 and B1 of
# the AO331 in front of the status[1] register take the inverted gap event and adc_running, an
# AND2 of the two, instead of the inverted gap event alone

# the inverter sits beside the reset synchronizer, so that the long run to the register bank hangs
# on its output and not on the synchronizer's buffered net
disconnect spare_35_inv2 A
connect spare_35_inv2 A net1826
connect spare_35_inv2 Y eco_adc_running

disconnect spare_16_and2 A
disconnect spare_16_and2 B
connect spare_16_and2 A net14725
connect spare_16_and2 B eco_adc_running
connect spare_16_and2 Y eco_gap_set_n

disconnect _26024_ A1
disconnect _26024_ B1
connect _26024_ A1 eco_gap_set_n
connect _26024_ B1 eco_gap_set_n
