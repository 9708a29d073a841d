# Greengage-TRK tracking correlator

The carrier-phase tracking correlator of a triple-band (L1, L2, L5) RTK
positioning chip, in ASAP7 at 1.06 GHz (0.943 ns). Four copies of the
hardened partition `trk_part` each correlate 64 time-multiplexed channels,
eight samples a cycle, against a double-buffered sample ring, and dump ten
24-bit sums at every 1 ms epoch. The top level `trk_top` crosses the ADC
samples into the core clock and broadcasts them, runs the measurement unit
(threshold lock detection, half-cycle resolution, Hatch smoothing, loss of lock
and cycle continuity) and sends 128-bit observation records out over
valid/ready. Configuration comes through a request/acknowledge register port.
There are 36 SRAMs: eight in each partition and four at the top.

![trk_top after routing](runs/trk_top_final.png)

The routed top (run 10): partitions 2x2 around the 64 um spine with its four
SRAMs, east copies mirrored.

## Status

The design is not signed off. `trk_part` gives SIGNOFF PASS (run 09, a6afcc5).
`trk_top` gives SIGNOFF FAIL on static IR drop and on eight M4 spacing markers
inside the partition's layout (run 10, 00f6200), and every other check passes.
Figures name the run and commit in [runs/](runs/README.rst); open items stand
in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion delay, any flop (flat, SS) | at most 590 ps | 327.3 ps | run 10, 00f6200 |
| Core clock skew over all flops of the block | at most 100 ps | 54.2 ps | run 10, 00f6200 |
| SLVT share of cells | at most 35% | 7.6% over the block (trk_part 7.0%, trk_top 8.9%) | runs 08 and 10 |
| Static IR drop, summed over the levels | at most 3% (2% top, 1% partition) | 5.9% VDD, 6.3% VSS (top 5.3% and 5.7%, partition 0.58% and 0.60%), estimate | runs 09 and 11, missed |
| Hold buffers | under 10% of cell area | trk_part 4.1%, trk_top 0.4%, block 3.1% | runs 08 and 10 |
| Wires on reserved tracks, padding violations, trunk segments off layers | zero at each routed level | 0, 0, 0 at both levels | runs 08 and 10 |
| Pass length for 64 channels (`block_cycles`) | at most 16,896 cycles | 16,896 | sign-off bench, run 09 |
| Setup and hold, every mode and corner | not negative | trk_part +68.2 / +11.3 ps, trk_top +90.2 / +9.5 ps | runs 09 and 10 |
| Partition utilization | 52% | 52.0% at the floorplan | run 08 |
| Outline | about 1.6:1 | 1.39:1 (285.8 x 206.0 um) | run 10, open |
| Cells a partition (plan) | about 24,000 | 12,812 after synthesis, 15,657 placed | runs 02 and 09 |

Power and IR figures rest on the typical-only SRAM views and are estimates.

RTL freeze: the RTL is frozen at ba49e32. The die is 285.768 x 206.010 um
(58,871 um2) and each partition 108.702 x 96.120 um (10,448 um2) at 52.0%
utilization. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

Closed: the trial netlist and the first full pass (scan, clock trees, routing,
GDS, hand-off views, the whole sign-off of both levels and the RTL freeze).

Open: the top's IR drop (run 11 gives the next steps), the eight M4 spacing
markers inside the partition beside its band 1 ring SRAM's pins, which the
partition's own DRC run did not sample, the top's record in runs/signoff.csv,
and the outline. The partition came out at half its planned size, so at 52%
utilization its height is set by the two stacked state SRAMs and the die is
1.39:1 rather than about 1.6:1 (runs 02 and 10). The four-lane mode is not
implemented, and an assertion stops a build at any lane count but 8.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), signal processing, interface, review table, integration notes |
| `model/` | bit-exact reference model of the partition and the measurement unit |
| `rtl/` | SystemVerilog RTL, one module per file, wrappers in `rtl/lib/`, macro models in `rtl/models/` |
| `tb/`, `tests/` | self-checking testbench and its model-generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | the tool include, synthesis script and tool notes ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `scripts/` | floorplan and scan target check |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The build needs the installed synthesis, place-and-route, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD,
Verilator, and the `signoff` command, which is the project's sign-off.

    make ci                       # the test command that CI runs
    make signoff                  # every level to GDS, its sign-off and the target scripts
    make handoff                  # GDS, LEF, Liberty, SPEF, netlist and SDC of the block

`make ci` runs the sign-off lock, design and bench checks, coverage and the mutant check
at both levels, the partition's flow through global placement, the equivalence of its netlist with
the RTL, the early sign-off runs of both levels and the floorplan check. The
testbench alone runs with `sh tb/run.sh`.
