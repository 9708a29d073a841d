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

The routed top (run 13) without its M8/M9 mesh: partitions 2x2 around the
64 um spine with its four SRAMs, east copies mirrored, and the dense M7 power
straps over the partitions.

## Status

Both levels give SIGNOFF PASS on the layout of 543f275 (run 13, partition and
top), and the project's target scripts pass on those runs. `make signoff` from a
clean checkout of 8f7dd99 rebuilt both levels with DEF and GDS identical to
run 13's, gave SIGNOFF PASS at both levels and passed every target script.
Figures name the run and commit in [runs/](runs/README.rst), and
`signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion delay, any flop (flat, SS) | at most 590 ps | 346.8 ps | run 13, 543f275 |
| Core clock skew over all flops of the block | at most 100 ps | 58.0 ps | run 13, 543f275 |
| SLVT share of cells | at most 35% | 7.3% over the block (trk_part 7.0%, trk_top 7.8%) | run 13, 543f275 |
| Static IR drop, summed over the levels | at most 3% (2% top, 1% partition) | 2.00% VDD, 2.09% VSS (top 1.42% and 1.49%, partition 0.58% and 0.60%), estimate | run 13, 543f275 |
| Hold buffers | under 10% of cell area | trk_part 3.2%, trk_top 0.9%, block 2.5% | run 13, 543f275 |
| Wires on reserved tracks, padding violations, trunk segments off layers | zero at each routed level | 0, 0, 0 at both levels | run 13, 543f275 |
| Pass length for 64 channels (`block_cycles`) | at most 16,896 cycles | 16,896 | sign-off bench, run 13 |
| Setup and hold, every mode and corner | not negative | trk_part +55.7 / +9.7 ps, trk_top +59.8 / +8.9 ps | run 13, 543f275 |
| Partition utilization | 52% | 52.0% at the floorplan | run 13, 543f275 |
| Outline | about 1.6:1 | 1.40:1 (287.6 x 206.0 um) | run 13, open |
| Cells a partition (plan) | about 24,000 | 13,097 after synthesis, 15,675 placed | run 13, 543f275 |

Power and IR figures rest on the typical-only SRAM views and are estimates.

RTL freeze: the RTL was frozen at ba49e32 and changed once after it, at
3a9d14a, for three faults that directed tests of a second review showed (run
12, and the review table in doc/design_review.rst). The die is 287.604 x
206.010 um (59,249 um2) and each partition 109.620 x 96.120 um (10,537 um2) at
52.0% utilization.

Closed: the trial netlist, the first full pass (scan, clock trees, routing,
GDS, hand-off views, the RTL freeze), the cases of the second review, the
top's IR drop and the M4 spacing markers beside the partition's SRAM pins.

Open: the outline. The partition came out at half its planned size, so at 52%
utilization its height is set by the two stacked state SRAMs and the die is
1.40:1 rather than about 1.6:1 (runs 02 and 13). The four-lane mode is not
implemented, and an assertion stops a build at any lane count but 8. Nine of
the ten sums of a dump do not reach a top port, and the partition's
`dump_overflow` and `overrun` bits are not exercised by the benches.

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
