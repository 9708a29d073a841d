# a swap that replaces a waiting block also sets overrun: pin A of the AND3 in front of the
# overrun flop takes running or start_pending, a NAND2 of their inverted outputs, instead of
# running alone
disconnect spare_16_nand2_1 A
disconnect spare_16_nand2_1 B
connect spare_16_nand2_1 A _03116_
connect spare_16_nand2_1 B _03115_
connect spare_16_nand2_1 Y eco_overrun_waiting
disconnect _24040_ A
connect _24040_ A eco_overrun_waiting
