Run 02: first synthesis of the partition and the lane count
===========================================================

The whole partition was synthesized at SS at 943 ps with 30 ps uncertainty and
the eight SRAMs as black boxes, first with a stand-alone script and then with
the flow's synthesis, which keeps every register one for one.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Slack estimate
   * - stand-alone, LANES = 8 (0a03df2)
     - 12,149
     - 3,262
     - 18
     - 6,841 (5,099 macros)
     - +2 ps at 124 ps uncertainty
   * - flow, registers kept (f1a6ace)
     - 12,829
     - 3,283
     - 18
     - 7,065 (with macros)
     - met by the layout estimate

By unit the flops are: dump_port 1,015, chan_seq 736 (512 of them SRAM read
registers), acc 331, code_nco 300, lanes 250, ring 227, carr_nco 179 and
cfg_slave 117.

The plan expected about 24,000 cells a partition. LANES stays at 8, the
setting nearest that size, since four lanes would remove lanes and trees and
move the count further away. The partition is therefore about half its planned
size, and the planned size is corrected to about 12,800 cells after synthesis
and 14,200 placed. The design is neither padded nor cut. Note that the
four-lane mode (two cycles a word) is not implemented in the RTL.

The smaller partition has a consequence for the outline. At 52% utilization
the partition is 108.3 x 96.1 um, its height set by the two stacked state
SRAMs (2 x 46.8 um with halos), and the die with a 52 um spine becomes
273.6 x 206.0 um, 1.33:1 instead of about 1.6:1 (run 05).
