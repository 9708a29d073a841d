Run 09: partition sign-off
==========================

The whole sign-off of trk_part on the layout of run 08 (a6afcc5, 6 cores,
about 15 minutes) ends SIGNOFF PASS, with its figures recorded in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +68.2 ps
   * - hold slack, func, FF
     - +11.3 ps
   * - clock latency (mean) and skew at SS, from the partition's clock pin
     - 172.8 ps, 30.5 ps
   * - clock slew
     - 33.0 ps
   * - power, workload run (estimate: typical-only SRAM views)
     - 43.0 mW
   * - static IR drop (estimate)
     - 0.60% (limit 1%)
   * - placed cells, cell area
     - 15,657, 2,442.6 um2
   * - coverage, lines and branches
     - 98.8%, 98.3%
   * - mutants, all and control
     - 28 of 30, 17 of 20
   * - DRC
     - no judged marker (13,597 markers of the classes a stock block shows)

Excerpt of the run's output:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 27 s
  PASS  grid         7 of 7 items passed, 34 s
  PASS  size         2 of 2 items passed, 67 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  structure    6 of 6 items passed, 71 s
  PASS  crossings    2 of 2 items passed, 191 s
  PASS  lvs          7 of 7 items passed, 199 s
  PASS  routing      6 of 6 items passed, 209 s
  PASS  parasitics   3 of 3 items passed, 256 s
  PASS  electrical   13 of 13 items passed, 256 s
  PASS  slack        36 of 36 items passed, 257 s
  PASS  corners      11 of 11 items passed, 257 s
  PASS  macros       11 of 11 items passed, 457 s
  PASS  bench        13 of 13 items passed, 458 s
  PASS  exceptions   3 of 3 items passed, 468 s
  PASS  constrained  19 of 19 items passed, 469 s
  PASS  clocks       10 of 10 items passed, 469 s
  PASS  sdc          20 of 20 items passed, 470 s
  PASS  power        3 of 3 items passed, 507 s
  PASS  equiv        6 of 6 items passed, 512 s
  PASS  ir           2 of 2 items passed, 637 s
  PASS  rtl          7 of 7 items passed, 665 s
  PASS  coverage     3 of 3 items passed, 720 s
  PASS  gatesim      20 of 20 items passed, 771 s
  PASS  drc          3 of 3 items passed, 828 s
  PASS  mutants      2 of 2 items passed, 905 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=12812 die_area_um2=10448 core_area_um2=10228 cell_area_um2=2442.6 wire_length_um=1.3486e+05 power_mw=42.989 period_ns=0.943 setup_slack_ns=0.068171 hold_slack_ns=0.011267 timed_endpoints=15288 exceptions=7 excepted_endpoints=8 max_delays_ns=10
  SIGNOFF PASS trk_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
