# release 1.2.1, on release 1.2's routed partition

# a swap that replaces a waiting block sets overrun as well. pin A of the AND3 in front of the
# overrun flop took running alone (its inverter _04169_ of running's QN); it now takes running
# or start_pending, a spare NAND2 of the two flops' QN outputs. spare_16_nand2_1 is 3.0 um from
# the AND3.
disconnect spare_16_nand2_1 A
disconnect spare_16_nand2_1 B
connect spare_16_nand2_1 A _03116_
connect spare_16_nand2_1 B _03115_
connect spare_16_nand2_1 Y eco_overrun_waiting
disconnect _24040_ A
connect _24040_ A eco_overrun_waiting
