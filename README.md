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

![trk_top after placement](runs/trk_top_place.png)

The top after placement (run 05): partitions 2x2 around the central spine with
its four SRAMs, east copies mirrored.

## Status

Figures come from the runs in [runs/](runs/README.rst) and name the run and
its commit. The design is not signed off: no level has been routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length for 64 channels (`block_cycles`) | at most 16,896 cycles | 16,896 | bench workload, sign-off bench check at f1a6ace |
| Placed setup timing at SS, both levels | within 47 ps of the period | trk_part +35.6 ps, trk_top +68.2 ps | run 05, f1a6ace |
| SLVT share of cells | at most 35% | trk_part 8.2%, trk_top 5.5% (placed) | run 05, f1a6ace |
| Partition utilization | 52% | 52.0% at floorplan, 54.5% placed | run 05, f1a6ace |
| Outline | about 1.6:1 | 1.33:1 (273.6 x 206.0 um) | run 05, f1a6ace, open |
| Core clock insertion delay | at most 590 ps | not measured (no clock tree) | open |
| Core clock skew | at most 100 ps | not measured | open |
| Static IR drop, summed over levels | at most 3% (2% top, 1% partition) | not measured | open |
| Hold buffers | under 10% of cell area | not measured | open |
| Wires on reserved tracks, padding violations, trunk segments off layers | zero | not measured (not routed) | open |
| Cells a partition (plan) | about 24,000 | 12,829 after synthesis, 14,209 placed | run 02, run 05 |

Closed: the trial netlist (specification, model, RTL, testbench, constraints
and the flow through placement at both levels). Open: clock trees, routing,
GDS and the whole sign-off at both levels, and the outline item above. The
partition came out at half its planned size, so its outline at 52%
utilization makes the die 1.33:1 (run 02).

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

    make part-place top-place     # both levels through placement
    make ci                       # the test command that CI runs

`make ci` runs the sign-off lock, design and bench checks at both levels, the
partition's flow through global placement, the equivalence of its netlist with
the RTL, the early sign-off runs of both levels and the floorplan check. The
testbench alone runs with `sh tb/run.sh`.
