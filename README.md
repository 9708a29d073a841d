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

The routed top of release 1.3 (run 30) without its M8/M9 mesh: partitions
2x2 around the 72 um spine with its four SRAMs, east copies mirrored, and the
dense M7 power straps over the partitions.

## Release 1.3.1

Release 1.3.1 is commit 5957bcf. It corrects the documents of release 1.3 on
the observation port; its design, layouts, hand-off views and figures are release 1.3's, since no
input of the build changed (run 32). A bank that becomes full while the other
is not being read raises `obs_valid` at the seventh `clk` edge after the edge
that takes the block's word 255, and after a stall of one or two edges the
next record still leaves four cycles after the waiting one was first offered
(Interface of the tracking correlator, Observation port). The bank states
change at the second edge after that take (Signal processing, Observation
banks). The release notes are in [doc/release.rst](doc/release.rst) and the
integrator's view in [doc/integration.rst](doc/integration.rst) (Release
1.3.1).

## Release 1.3

Release 1.3 is commit 9ef9f98, built from 3a7e632; commits after 3a7e632 change documents
and the dump bus proof only. It mends the register port under a core reset of the
minimum length (review row R1). Such a reset, 8 `clk` cycles or 7.5 ns, can
fall between two `clk_reg` edges, and the register side, which learned of it
only from a sample of the core's reset, then left `reg_ack` high under a held
request and let the core perform an acknowledged access a second time while
the register side loaded its read data. The core now keeps a reset mark
until the register side returns it, so the register side drops `reg_ack`
within its bound at any phase, and the core takes no request until the
return is withdrawn. The partition's layout constraints also give `scan_en`
the test mode's hold budget (review row R2). The RTL of the top, the
constraints' reasons, the testbench (a new bench of the bridge under core
resets, `make bridge-reset`, and the case `rst_core_short`), the interface
and the integration notes change. No port, register or reset value changes.

Both levels were laid out again from the RTL (`RELEASE_FROM=respin`, now the
default), so the partition also carries release 1.2.1's overrun fix as
synthesized logic rather than as a spare cell. Release 1.2.1's ECO path
(`make base`, `make frozen-top`, `RELEASE_FROM=eco`, `eco/`, `make
eco-rehearsal` and `make eco-rehearsal-top`) stays in the tree, outside the
build and CI, and runs at its commit dbdf69d, whose sign-off configurations
hold the `[frozen]` tables that judge it. `signoff/pending` is empty.

| Test | Release 1.2.1's bridge | Release 1.3 |
|---|---|---|
| `make bridge-reset`, `ack` (seeds 1 to 4) | 24 of 96 cases fail | 96 pass |
| `make bridge-reset`, `replay` (seeds 1 to 4) | 422 of 1,040 cases fail | 1,040 pass |
| top bench, `rst_core_short` (20 phases) | 6 fail | pass |

Its figures come from run 31: `make release` in a clean checkout of 3a7e632
built both levels from the RTL, byte for byte as the work tree's build of run
30, gave SIGNOFF PASS with the release bars at `trk_part` (27 passed) and
`trk_top` (29 passed), passed every target script (0 of 8 and 0 of 7
failed), and built the hand-off views and read each back (0 of 3 read-back
checks failed). In the work tree, where the locked limits are compared, the
same layouts gave SIGNOFF PASS with 28 and 30 passed. The partition's hold
margin is +0.9 ps (was +4.5), on its `smp_data` inputs, and the top's
pins moved along their edges (up to 8.6 um), so an integrator takes the new
LEF. What changed, the figures, known limits and what was not run are in
[doc/release.rst](doc/release.rst); what changed for the integrator is in
[doc/integration.rst](doc/integration.rst) (Release 1.3).

## Release 1.2.1

Release 1.2.1 is commit dbdf69d, built from 9b365cc; commits after 9b365cc
change documents only. It fixes one gap in the partition's status: a swap in
the cycle between two passes replaced the waiting block with no status bit
set, and now sets `overrun` (bit 1 of partition register 16) as a swap that
finds a pass running does (run 25, review row O1). The RTL, model, bench and
interface changed; the layouts are release 1.2's base layers with the fix
wired into one spare NAND2 of the partition by the metal-only ECO stage. No
cell was added, removed, moved or resized at either level, and the ports,
scan chains, floorplans, outlines and locked limits are release 1.2's.

At dbdf69d, `make` builds it from committed files: `make base` rebuilds release 1.2
(ee50959) from its own tree at 8 threads and checks 14 files against
`eco/base.sha256`, and the release folders `build/release/trk_part` and
`build/release/trk_top` are that base with the committed ECO list
`eco/trk_part.eco` applied, the GDS and the views for the top written again.
The netlists, databases and GDS are not committed, and release 1.2's own
files rebuild them byte for byte, so the base is rebuilt rather than stored.
The synthesized netlist of the changed RTL serves sign-off's `equiv` check
and is not laid out. For a change that is not metal-only, `RELEASE_FROM=respin`
takes both levels from this tree's full flow (see [eco/README.rst](eco/README.rst)).

| Item | Partition (each of four) | Top outside the partitions |
|---|---|---|
| ECO list | 7 edits: `spare_16_nand2_1` on the QN outputs of `running` and `start_pending`, its output to pin A of the AND3 in front of `overrun` | none |
| Nets routed again, other nets moved | 5, 0 | none |
| Masks touched | 9: M1 to M5, V1 to V4 | none (DEF, netlist and database byte for byte release 1.2's) |
| Sign-off `frozen` against release 1.2's routed DEF | 17 of 17 items "0 changes" (ports, clock tree, placement, base layers, pins, pin order, outline, layers V0 and V5 to V9, M6 to M9) | refused by sign-off ("frozen.start is the final layout itself"); `make frozen-top` compares the sums instead: pass |
| Changed paths, worst (flat, every mode) | setup +655.7 ps (SS), hold +50.7 ps (FF) | not changed |

Its figures come from run 29: `make release` in a clean checkout of 9b365cc
rebuilt release 1.2's base (the 14 files equal to its sums), applied the ECO,
and gave SIGNOFF PASS with the release bars at `trk_part` (28 passed) and
SIGNOFF FAIL at `trk_top` (29 passed), whose one failed item is the `frozen`
check that sign-off refuses for an unchanged layout. `signoff/pending` lists
it as a tool row, and `make frozen-top` stands in for it. Every target script
passed (0 of 8 and 0 of 7 failed), and the hand-off views were built and read
back (0 of 3 read-back checks failed). In the work tree, where the locked
limits are compared, the same layouts gave 29 passed at the partition (PASS)
and 30 passed with `frozen` failed at the top (run 27). The ECO stage was
also rehearsed at the top, outside the release (run 28, `make eco-rehearsal-top`):
a status-bit fix on two spares, 12 edits, 6 nets routed again and 13 other
nets moved by the router, with sign-off's `frozen`, `equiv`, `rtl`,
`routing`, `drc`, `lvs`, `slack` and `bench` checks all passed. What changed, the
figures, known limits and what was not run are in
[doc/release.rst](doc/release.rst); what changed for the integrator is in
[doc/integration.rst](doc/integration.rst) (Release 1.2.1).

## Release 1.2

Release 1.2 is commit ee50959, built from 9c7261f; commits after 9c7261f
change documents only. It puts spare cells into the base layers of both levels and adds a
metal-only ECO stage that uses them, so that a logic fix found after the base
layers are frozen needs new metal and via masks only. Each level carries
groups of 23 cells of one mix (flops, inverters, buffers, NAND2, NOR2, AND2,
OR2, AOI22, OAI22, AO21, AO22, XOR2 and their tie cells), fixed on a grid
before the first placement, inputs tied in the group and outputs open; the
spare flops are on the `clk` tree and off the scan chains. `make metal-eco`
applies a list of pin connections to a released routed database and refuses
any change to a cell; `make eco-rehearsal` repeats one fix on the partition
(run 25), judged by sign-off's `frozen`, `equiv`, `rtl`, `routing`, `drc`,
`lvs`, `slack` and `bench` checks, all passed. The function, RTL,
testbench, ports, scan chains, outlines, floorplans and locked limits are
unchanged. Both levels were laid out again: the partition from global
placement (its netlist and floorplan byte for byte release 1.1's), the top
from synthesis (run 24).

Its figures come from run 26: `make release` in a clean checkout of 9c7261f
rebuilt both levels from the RTL, byte for byte as the work tree's build of
run 24, gave SIGNOFF PASS with the release bars at `trk_part` (27 passed)
and `trk_top` (29 passed), passed every target script (0 of 8 and 0 of 7
failed), and built the hand-off views and read each back (0 of 3
read-back checks failed). In the work tree, where the locked limits are
compared, the same layouts gave SIGNOFF PASS with 28 and 30 passed. A later fix gets the released routed databases by
rebuilding them from the release commit at 8 threads, which gives them byte
for byte (run 26). What changed, the spare table, the figures, the
rehearsal, known limits and what was not run are in
[doc/release.rst](doc/release.rst); where the spares are and how a fix uses
them is in [doc/integration.rst](doc/integration.rst) (Spare cells).
`signoff/pending` is empty. Figures name their run in [runs/](runs/README.rst).

| Level | Groups | Spare cells | Area (share of cell area) | Largest distance to a spare of each kind |
|---|---|---|---|---|
| `trk_part` (each) | 22 | 506 | 53.6 um2 (2.1%) | 22.1 um |
| `trk_top` | 40 | 920 | 97.4 um2 (2.0%) | 18.4 um |
| block | 128 | 2,944 | 311.7 um2 (2.1%) | 22.1 um (the plan's limit is 30 um) |

The spares cost 0.62 mW of the block's power at TT (206.03 to 206.65 mW) and
0.29 uW of leakage; setup fell from +66.2 to +49.3 ps in the partition and
from +77.0 to +68.5 ps at the top, hold from +7.0 to +4.5 ps and from +9.3
to +8.9 ps, all met.

## Release 1.1

Release 1.1 is commit 4c56adc, built from d4fafe7, and stays buildable from it. It balances the scan chains at the top:
each of the 16 chains that leaves a partition goes on through a segment of
the top's own `clk` flops before its port, and the rest of those flops form
chains 16 and 17, so all 18 `clk` chains hold 1,032 or 1,033 flops where
chains 16 and 17 held 2,596. A pattern takes 1,033 shift cycles instead of
2,596. The 20 scan ports, their clocks, the function, the partition (its
netlist, databases and hand-off views, byte for byte) and the locked limits
are unchanged. The top was rebuilt from global placement (run 22), and the
rebuild brought two flow fixes with it: the layout constraints now give
`scan_en` a hold budget, and the ECO stage routes again a clock trunk that
the router took off its layers. Its figures come from run 23: `make release`
in a clean checkout of d4fafe7 rebuilt both levels from the RTL (the
partition byte for byte release 1.0.1's, the top byte for byte run 22's),
gave SIGNOFF PASS with the release bars at `trk_part` (27 passed) and
`trk_top` (29 passed), passed every target script (0 of 7 and 0 of 6
failed), and built the hand-off views and read each back (0 of 3 read-back
checks failed). In the work tree, where the locked limits are compared, the
same layouts gave SIGNOFF PASS with 28 and 30 passed. Commits after
d4fafe7 change documents only. What changed,
the chain table, the figures, known limits and what was not run are in
[doc/release.rst](doc/release.rst); the chip integrator's notes, with the
chain of every port, are in [doc/integration.rst](doc/integration.rst).
`signoff/pending` is empty. Figures name their run in [runs/](runs/README.rst).

| Chains | Release 1.0.1 | Release 1.1 |
|---|---|---|
| 0 to 15 (`clk`), partition p on 4p to 4p+3 | the partition chain: 837 or 838 | the partition chain and a top segment of 194 to 196: 1,032 or 1,033 |
| 16, 17 (`clk`) | 2,596 each | 1,032 each |
| 18 (`clk_adc`), 19 (`clk_reg`) | 186, 92 | 186, 92 |
| Shift cycles a pattern | 2,596 | 1,033 |

## Release 1.0.1

Release 1.0.1 is commit 5feb89f, and stays buildable from it. It closes the bench gaps that release 1.0
listed and changes no design file: no new bench, case or proof found a fault,
so the RTL, constraints and layouts are those of release 1.0 (run 17). Its
figures come from run 19: `make release` in a clean checkout of e02f4b7
rebuilt both levels from the RTL (netlists, DEF and GDS byte for byte those
of run 17), gave SIGNOFF PASS with the release bars (`signoff run --release`)
at `trk_part` (27 passed) and `trk_top` (29 passed) with the new benches,
passed every target script, and built the hand-off views and read each back
(0 of 3 read-back checks failed). In the work tree, where the locked limits
are compared, the same runs gave SIGNOFF PASS with 28 and 30 passed. Commits
after e02f4b7 change documents only. What changed, the figures, known limits
and what was not run are in [doc/release.rst](doc/release.rst); the chip
integrator's notes are in [doc/integration.rst](doc/integration.rst).
`signoff/pending` is empty. Figures name their run in [runs/](runs/README.rst).

Run 21 rebuilt release 1.0.1 from 5feb89f on a replacement machine with the
same verdicts and figures.

Release 1.0 is commit 320db06, signed off in run 17 from a clean checkout of
487b0fb; its notes follow those of 1.0.1 in doc/release.rst.

The targets below are release 1.3's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion delay, any flop (flat, SS) | at most 590 ps | 350.8 ps over all 18,846 `clk` flops, the 256 spare flops included | run 31, 3a7e632 |
| Core clock skew over all flops of the block | at most 100 ps | 47.1 ps, spare flops included | run 31, 3a7e632 |
| SLVT share of cells | at most 35% | 5.8% over the block (trk_part 3.4%, trk_top 10.1%) | run 31, 3a7e632 |
| Static IR drop, summed over the levels | at most 3% (2% top, 1% partition) | 2.37% VDD, 2.40% VSS (top 1.79% and 1.81%, partition 0.58% and 0.60%), estimate | run 31, 3a7e632 |
| Hold buffers | under 10% of cell area | trk_part 1.6%, trk_top 0.6%, block 1.3% | run 31, 3a7e632 |
| Wires on reserved tracks, padding violations, trunk segments off layers | zero at each routed level | 0, 0, 0 at both levels | run 31, 3a7e632 |
| Pass length for 64 channels (`block_cycles`) | at most 16,896 cycles | 16,896 | sign-off bench, run 31 |
| Setup and hold, every mode and corner | not negative | trk_part +49.6 / +0.9 ps, trk_top +72.9 / +6.0 ps, flat +49.6 / +6.0 ps | run 31, 3a7e632 |
| Scan chains of one clock | within 5% of their mean | 18 `clk` chains of 1,032 to 1,033 flops (0.08%), 0 mismatches shifting all 20 | run 31, 3a7e632 |
| Partition utilization | 52% | 52.0% at the floorplan | run 31, 3a7e632 |
| Outline | about 1.6:1 | 1.63:1 (312.876 x 192.240 um, 60,147 um2 against at most 62,000) | run 31, 3a7e632 |
| Cells a partition (plan) | about 24,000 (first estimate) | 13,072 after synthesis, 15,827 routed (506 of them spares, all free) | run 31, 3a7e632 |

Power and IR figures rest on the typical-only SRAM views and are estimates.
The tools that build the block are named, with their versions and the steps
each runs, in [tools/README.rst](tools/README.rst).

RTL freeze: the RTL was frozen at ba49e32 and changed after it at 3a9d14a, for
three faults that directed tests of a second review showed (run 12), and at
e1654ad, which writes all ten sums of each dump into its measurement entry
after an outside review of that change (review table C1 to C12 in
doc/design_review.rst). This release builds eight lanes only. Each partition
is 118.260 x 89.100 um (10,537 um2) at 52.0% utilization, with its two state
SRAMs staggered (run 14).

Closed: the trial netlist, the first full pass (scan, clock trees, routing,
GDS, hand-off views, the RTL freeze), the cases of the second review, the
top's IR drop, the M4 spacing markers beside the partition's SRAM pins, the
outline of about 1.6:1, every sum at a port, directed runs of the partition's
`dump_overflow` and `overrun` bits, the hand-off views with a Liberty model of
each mode and their read-back at every mode and corner (runs 16 and 17), the
test-mode timing of the flops behind the clock gates (run 17), release 1.0,
and in release 1.0.1 the bench gaps of 1.0 (run 18): the sums over exponents
0 to 10 at the top and 0 to 13 in a unit bench run by CI, the partition's
overrun across ring reads and two swaps within one pass against a model that
now times the partition, the top's stuck bit of the threefold carrier rate,
and a proof that the dump arbiter's retry arm is never taken; in release 1.1
the balance of the scan chains at the top (runs 22 and 23), with a hold
budget for `scan_en` in the layout constraints and an ECO route of clock
trunks that leave their layers; in release 1.2 spare cells in the base layers
of both levels, their check in `make targets`, and a metal-only ECO stage
with its guard and one rehearsed fix (runs 24 to 26); in release 1.2.1 the
overrun flag for a swap that replaces a waiting block, taken into release
1.2's base layers as a metal-only ECO built from committed files, and the ECO
stage rehearsed at the top (runs 27 to 29); in release 1.3 the register port
under a core reset of the minimum length, the hold budget of `scan_en` in the
partition's layout, the reasons of the reset pins' exceptions, and nine gaps
and two false statements of the documents (runs 30 and 31); in release
1.3.1 the observation port's first-record latency and its timing after a
stall as the documents state them (run 32).

Open: the top's spine is 72 um, wider than the plan's 50 um, so the die is
1.63:1. Exponents 11 to 13 of the sums need two or more strobes lost in
separate sample domain resets within one integration, which the top bench
does not run, so the unit bench alone checks them. Two passages of the
interface on overrun turns stay open to more than one reading (run 18).
The mutants that survive are listed with their arguments:
at the partition one of all and one control (run 15), at the top the dump
arbiter's retry arm, proved unreachable, and two control mutants of release
1.3's draw, on the bridge's field load (argued) and on the measurement
unit's band register (argued, with a proof of the arbiter's half), run 30. The Liberty model is up to 6.2 ps
pessimistic against flat timing at `reg_req` and `obs_ready` (runs 17 and
22), and the cause inside the model writer was not found. The shift cycles
of release 1.1 are chain lengths: no test patterns were generated, so the
block's test time was not measured. The spare flops are all on `clk` (none
on `clk_adc` or `clk_reg`) and there is no spare clock gate; the cause of
the skew's rise from 34.8 to 47.1 ps was not traced. The partition's hold
margin is +0.9 ps, on its `smp_data` inputs, whose capture clock passes a
clock gate. `reg_ack`'s bound after a core reset includes one edge for a
late-resolving synchronizer, which simulation cannot show. The bridge bench
meets only top-register accesses with resets, and the top bench checks
`obs_valid` only from the ninth `clk` edge of a core reset, later than the
interface's bound. No case reads `overrun` in the set cycle of a replacing
swap. No bench checks the observation port's first-record latency or its
timing after a stall; those figures come from a trace of the RTL (run 32). What the release did not run is listed in
[doc/release.rst](doc/release.rst).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), signal processing, interface, review table, integration notes, release notes |
| `model/` | bit-exact reference model of the partition and the measurement unit |
| `rtl/` | SystemVerilog RTL, one module per file, wrappers in `rtl/lib/`, macro models in `rtl/models/` |
| `tb/`, `tests/` | self-checking testbenches of both levels and their model-generated cases, the encoder's unit bench, the dump bus proof (`tests/formal/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | the tool include, synthesis script and tool notes ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `scripts/` | floorplan check, target scripts and hand-off read-back |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The build needs the installed synthesis, place-and-route, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), OpenROAD,
Verilator, SymbiYosys with Yosys and Yices, and the `signoff` command, which
is the project's sign-off.

    make ci                       # the test command that CI runs
    make signoff                  # every level to GDS, its sign-off and the target scripts
    make release                  # make signoff with the release bars, then make handoff and handoff-check
    make handoff                  # GDS, LEF, Liberty, SPEF, netlists, SDC and scan chains of the block
    make handoff-check            # every hand-off view read back by the tool that uses it
    make release-views            # the release folders, GDS and views of both levels
    make bridge-reset             # the register bridge under core resets, in the simulator (in CI)
    make metal-eco ECO_LEVEL=trk_part ECO_START=DB ECO_LIST=FILE   # a metal-only fix on a routed level

The release targets copy both levels from this tree's full flow
(`build/trk_part`, `build/trk_top`) into `build/release`, write the GDS and
the views, and sign off from there. Release 1.2.1's metal-only path (`make
base`, `RELEASE_FROM=eco`, `make frozen-top`, `make eco-rehearsal` and `make
eco-rehearsal-top`, with `eco/` and `tests/eco/`) stays in the tree outside
the build and CI, and runs at its release commit dbdf69d, whose sign-off
configurations hold the `[frozen]` tables that judge it
(see [eco/README.rst](eco/README.rst)).

`make ci` runs the sign-off lock, design and bench checks, coverage and the mutant check
at both levels, the encoder's unit bench (`make sums-unit`), the register bridge's
reset bench (`make bridge-reset`), the partition's flow through
global placement, the equivalence of its netlist with the RTL, the early sign-off runs of
both levels, the floorplan check of the placed partition, the outline check of the top's
floorplan (ratio 1.55 to 1.65, channels of at most 12 um) and the dump bus proof
(`make formal`). The testbench alone runs with `sh tb/run.sh`.
