Run 06: partition clock tree, routing and first whole sign-off
==============================================================

The partition was taken from placement through the clock tree, routing, GDS
and its hand-off views (0c026dd, 8 threads for routing and sign-off, 4 for the
rest). Six layouts decided something on the way.

SRAM clock taps. With one buffer beside each SRAM's clock pin, fed from a net
one or two levels above the leaves, the SRAMs led their read registers by only
-4 to 29 ps, and the long wires from the taps slowed whole branches (registers
at 299 ps). With that buffer beside the tap the long wire moved onto the SRAM's
own net and the lead fell to -80 ps. Each SRAM now hangs on the tree through
two buffers, a driver beside a tree net and a buffer beside the pin, chosen for
a lead nearest 40 ps. The leads are 34.8 to 42.7 ps at SS (R5).

First route. Three M4 spacing markers sat where the stacked ring SRAMs abut,
since the upper SRAM's lowest pin is 48 nm above its edge, and hold missed by
5.6 ps at FF on the sample inputs, whose capture registers sit behind a clock
gate. Two halos now separate the stacked ring SRAMs (the die grew from 108.3
to 108.7 um), and setup and hold are repaired on the global routes as well.

Trunk layers. Three short trunk nets between neighbouring tree buffers were
routed on M2 to M4. Each trunk net is now limited to M5 and M6 in the router,
and the count is zero.

First whole sign-off. It failed slack and electrical: shift-mode hold missed by
48 ps at SS on four endpoints from scan_in to the first flop of each chain,
paths the flow had never timed, and scan_in had no port buffer because inputs
under case analysis are skipped by port buffering. The flow now buffers those
inputs and times them with a flow-only SDC in which scan_en is free and
scan_in has the shift mode's minimum delay.

Insertion delay. After those fixes the regular-Vt tree grew 30 ps deeper and
registers reached 306 ps at SS, past the 300 ps budget inside the partition.
Low-Vt clock buffers brought the registers to 178 to 208 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Router markers
     - Note
   * - first route
     - +16.7 ps
     - -18.7 ps
     - 3
     - before repair on the global routes
   * - after repair on the global routes
     - +58.4 ps
     - +9.9 ps
     - 0
     - shift-mode hold not yet timed
   * - final (0c026dd)
     - +70.9 ps (sign-off)
     - +10.8 ps (sign-off)
     - 0
     - views written from this database

Final figures at 0c026dd, from the sign-off run unless stated: die 108.7 x
96.1 um, 15,674 placed cells with 2,446 um2 of cell area, 7.9% SLVT (flow
count), 1,252 hold buffers with 101.0 um2, 4.1% of cell area (flow count),
clock latency 174 ps mean and 28.8 ps skew at SS, clock slew 33 ps, power
41.9 mW and IR drop 0.58% on VDD (both rest on the typical-only SRAM views,
so they are estimates), global route overflow 0 (5,170 tracks on the first
pass), no DRC marker beyond the classes a stock block shows (13,811 stock
markers in 12 rules), and zero wires on reserved tracks, trunk segments off
M5/M6 and padding faults (flow's rule count on the routed database).

Sign-off excerpt (``signoff run signoff/trk_part.toml``, verdict OPEN):

::

  PASS  lock         files: 0 of 2 locked files are missing or changed
  PASS  design       keys: 0 keys missing from the design's JSON
  PASS  bench        run/test=workload: BENCH PASS
  PASS  coverage     pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
  OPEN  mutants      run: with no mutant on, run test=workload of trk_tb does not pass on the RTL as Yosys reads it: %Error: trk_tb
  PASS  gatesim      synth/test=workload: passes from seed1, seed2, seed3, ones
  PASS  size         mapped: 0 cell types with no Liberty and no [[macro]] entry
  PASS  equiv        ports: the same port bits as the synthesised netlist
  PASS  rtl          ports: the same port bits as the RTL
  PASS  structure    latch: 0 unlisted latches
  PASS  crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
  N/A   frozen       
  PASS  placement    placed: 0 instances are not placed
  PASS  macros       inside: 0 macros are not placed inside the die
  PASS  grid         nets: 0 kinds of supply net are missing
  PASS  routing      inside: 0 signal nets have a wire or pin wholly outside the die
  N/A   antenna      
  PASS  power        annotated: 100 % (at least 95), of 64619 pins
  PASS  ir           drop/VDD: 0.57743 % (at most 1), 4.04 mV at u_ring.g_band[2].g_half[0].u_bank.u_mem (32.26, 21.744)
  PASS  drc          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  PASS  lvs          gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  PASS  corners      typical: a typical corner is needed for power and clock slew
  PASS  parasitics   SS: 0 of 17259 loaded nets have no or partial parasitics (unrouted or open?)
  PASS  slack        output_setup/func/SS: 0.39494 ns (at least 0), u_dump_port.dump_valid$_DFFE_PP_/QN to dump_valid
  PASS  clocks       tree/func: 3292 clock pins
  PASS  electrical   slew/func/SS: 0 pins over; worst u_acc.totals[9][2]$_DFF_P_/SI 0.2183 ns (at most 0.32)
  PASS  sdc          read/func: holds at 3 corners
  PASS  constrained  views: 0 cells or macros on signal nets have no Liberty view
  PASS  exceptions   reasons: 0 of 7 exceptions have no reason (a comment of three words or more right above or after it, or -comme
  N/A   rebuilt      
  N/A   levels       
  N/A   goals        
  N/A   faults       
  N/A   record       
  verdict OPEN

The one open check is mutants. With no mutant inserted, every bench run fails
on the RTL as the mutant check reads it, while the same runs pass on the RTL
(bench) and on both netlists (gatesim). It is listed in signoff/pending.
