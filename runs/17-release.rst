Run 17: release 1.0 from a clean checkout
=========================================

Before the release, reading back the flat timing of the test mode found that
with the test-mode constraints, sign-off's timing left the flops behind the
clock gates unchecked in that mode.
The constraints were fixed (a1f3cb9), the hand-off gained a test-mode Liberty
model and read-back at every mode and corner (88a1644), both levels were
signed off again on run 15's layouts to record the new timing figures, and
then ``make release`` rebuilt and signed off everything from a clean checkout.

Test-mode constraints
---------------------

The first flat timing of the test mode with the hand-off SDC stopped in the
clock-arrival report: 8,948 of the 18,624 ``clk`` register clock pins had no
rising arrival, all of them in the partitions (2,237 in each), behind the 18
clock gates of each partition. A partition session showed the cause:

::

  u_phase_gate.u_icg/CLK   rise 118.1 ps   fall 5118.4 ps
  u_phase_gate.u_icg/SE    constant 1 (scan_en)
  u_phase_gate.u_icg/GCLK  rise -INF       fall 5142.0 ps
  report_disabled_edges:  u_phase_gate.u_icg CLK GCLK constant SE=1

The kit's clock gate has three arcs from ``CLK`` to ``GCLK``: one without a
condition (rise and fall), and two fall-only arcs with conditions
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. With ``SE`` held at 1 by the
test-mode constraints, the first condition holds, the timer disables the arc
without a condition, and only the falling edge passes. The flops behind the
gates then had no setup or hold check in sign-off's test-mode timing at either
level, nor in the hand-off's test-mode model and constraints; sign-off's
constrained check passed, since each of those clock pins does see the clock
(falling). The project's flat timing target script had met the same effect
before and moved the constant from ``scan_en`` to the scan flops' ``SE`` pins
in its own session, so its test-mode figures of run 15 (setup +6,302.1 ps and
hold +27.5 ps at the top at SS) did include those flops, with the scan inputs
selected; the constraints themselves were not changed then. The layout flow
was not affected either: it reads the functional constraints with ``scan_en``
free, so hold repair saw those paths with both edges.

The test-mode constraints now time ``scan_en`` as an input with the 3 ns
budget of the scan pins, against each clock at the top, instead of holding it
at 1; ``scan_mode`` stays at 1. Shift and capture paths are then both timed at
the 10 ns test clock. Sign-off timing (``--only timing``) on run 15's layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trk_part`` before
     - after
     - ``trk_top`` before
     - after
   * - timed endpoints
     - 15,548
     - 18,915
     - 24,484
     - 29,954
   * - test-mode setup slack at SS
     - +6.171 ns (``scan_in[0]``)
     - +5.336 ns (``scan_en`` to a gate's ``SE``)
     - +6.340 ns
     - +5.624 ns (``scan_en`` to ``SE`` of a flop)
   * - test-mode hold slack at FF
     - +7.0 ps
     - +7.0 ps
     - +9.1 ps
     - +9.1 ps
   * - functional setup / hold
     - +66.2 / +7.0 ps
     - unchanged
     - +85.5 / +9.1 ps
     - unchanged

The number of exceptions fell by one at each level (the ``scan_en`` case
analysis), and the top's excepted endpoints rose from 780 to 21,732, since the
capture paths between clocks in the test mode now exist and fall under the
crossing bounds. The partition was signed off whole with ``--record``
(SIGNOFF PASS, 27 passed). The top's whole run with ``--record`` failed one
check, crossings: with capture paths in the test mode, the five reset
crossings of the functional mode exist there too and were listed for the
functional mode only. They are now listed for both modes (487b0fb), and
``--only crossings`` passed. ``runs/signoff.csv`` took the new figures of both
runs. The release run below signed off both levels whole.

The flat read-back now checks that every register's clock pin gets a rising
arrival. With the old test-mode constraints it fails (8,948 of the 13,396
partition flops in the flat netlist); with the new ones it passes at every
mode and corner.

Test-mode Liberty model
-----------------------

The functional model holds ``scan_in`` at 0, so ``scan_in`` had no arcs, and a
test-mode model written with the partitions' functional views still has none
on the 16 chains through the partitions: the read-back failed with
``scan_in[0]: no setup path``. The partition now also writes a test-mode
view, used only for the top's test-mode model (the top's layout and sign-off
read the functional one, which is unchanged byte for byte), and the top writes
``trk_top_shift_<corner>.lib``.

Read-back against flat timing
-----------------------------

``make handoff-check`` now times the netlists with the delivered parasitics in
both modes at SS, TT and FF, and compares the model of each mode at 168 port
checks: 11 ports of the interfaces, and in the test mode also ``scan_in[0]``,
``scan_out[0]``, ``scan_in[18]``, ``scan_out[18]``, ``scan_in[19]`` and
``scan_out[19]``. Figures from the release run (below) are the same as those of
the work tree on run 15's databases.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Flat setup WNS
     - Flat hold WNS
     - Model less flat, most optimistic / most pessimistic
   * - func SS
     - +57.2 ps
     - +27.8 ps
     - +0.2 / -6.2 ps (``reg_req`` hold)
   * - func TT
     - +213.0 ps
     - +16.0 ps
     - +0.2 / -4.7 ps
   * - func FF
     - +269.6 ps
     - +9.3 ps
     - +0.3 / -3.6 ps
   * - shift SS
     - +5,116.6 ps
     - +27.8 ps
     - +0.2 / -6.2 ps
   * - shift TT
     - +5,700.9 ps
     - +16.0 ps
     - +0.2 / -4.7 ps
   * - shift FF
     - +6,023.9 ps
     - +9.3 ps
     - +0.3 / -3.6 ps

The chains through the partitions meet their test-mode checks with wide
margins in flat timing: ``scan_in[0]`` to the first flop of its chain +6,290.5
ps setup and +457.5 ps hold at SS, the last flop of that chain to
``scan_out[0]`` +504.7 ps hold.

Model pessimism
---------------

The two largest differences, both pessimistic, were traced at SS in a scratch
timing session (not part of the repository) that reported the worst path of
each in the model and in the flat netlists:

* ``obs_ready`` setup: flat slack +101.8 ps to ``u_obs_buf.obs_data[54]``,
  with 308.1 ps of data path from the port, 268.5 ps of capture clock from the
  ``clk`` pin and 30.3 ps of library setup, which as one arc is 69.9 ps. The
  model's setup arc at the check's slews is 75.5 ps: 5.6 ps more.
* ``reg_req`` hold: flat slack +67.1 ps to ``u_reg_bridge.reg_state[2]``, with
  91.8 ps of data path, 61.3 ps of capture clock and 5.4 ps of library hold,
  -25.1 ps as one arc. The model's hold table gives -18.7 ps at the check's
  slews (clock 21.8 ps, data 11.9 ps): 6.4 ps more.

Both model values come from the tables' interpolation at those slews, and the
tables rise by about 6 ps over the first 20 ps of clock slew, more than the
flat paths change with it. Why the model writer's tables sit above the flat
path was not found. The model is pessimistic there, and the check holds it
within 10 ps pessimistic and 2 ps optimistic.

Release run
-----------

``make release THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of 487b0fb
with an empty build folder, from 18:27 to 20:32 (2 h 5 min), and exited 0.
It rebuilt both levels from the RTL; the synthesized netlists, the DEF and GDS
of both levels and the partition's functional Liberty views and LEF are byte
for byte those of run 15. Then:

::

  PASS  record       15 of 15 items passed, 0 s
  figures: synth_cells=13097 die_area_um2=10537 ... setup_slack_ns=0.066214 hold_slack_ns=0.00699 timed_endpoints=18915
  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_block_cycles=16896 synth_cells=21747 die_area_um2=60147 ... power_mw=206.08 setup_slack_ns=0.085525 hold_slack_ns=0.009146
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 7 checks failed
  targets of top: 0 of 6 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

Both sign-off runs had ``--release``. The lock check had nothing to compare in
the clone, which has no copy of the locked limits beside it; in the work tree
``signoff lock`` gives LOCK PASS (0 of 2 locked files missing or changed), and
the ``--record`` runs there passed their lock check. ``signoff/pending`` is
empty, and no check was waived.

Figures of the release run against the README's before the release (run 15):

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 15)
     - Run 17
   * - setup / hold, ``trk_part``
     - +66.2 / +7.0 ps
     - +66.2 / +7.0 ps
   * - setup / hold, ``trk_top``
     - +85.5 / +9.1 ps
     - +85.5 / +9.1 ps
   * - flat setup / hold (target script, func)
     - +66.2 / +8.8 ps
     - +66.2 / +8.8 ps
   * - flat test mode, top, setup / hold at SS (target script)
     - +6,302.1 / +27.5 ps
     - +5,142.3 / +27.5 ps (``scan_en`` now timed)
   * - core clock insertion / skew
     - 339.9 / 43.3 ps
     - 339.9 / 43.3 ps
   * - IR drop, top and partition, VDD / VSS
     - 1.79 / 1.80%, 0.58 / 0.60%
     - 1.787 / 1.802%, 0.578 / 0.597%
   * - IR drop summed, VDD / VSS
     - 2.36 / 2.40%
     - 2.364 / 2.399%
   * - SLVT share, block
     - 7.4%
     - 7.4% (7,171 of 97,483 cells)
   * - hold buffers, block
     - 1.5%
     - 1.5% (2,746 buffers, 213.9 of 14,519.5 um²)
   * - power, partition / block
     - 43.1 / 206.1 mW
     - 43.1 / 206.1 mW
   * - coverage lines / branches, partition and top
     - 100 / 99.6%, 99.0 / 98.1%
     - 100 / 99.6%, 99.0 / 98.1%
   * - mutants, partition and top
     - 29/30 and 19/20, 28/30 and 19/20
     - the same
   * - scan shift
     - 0 mismatches over 20 chains
     - 0 mismatches (86,254 bits at the far ends)
   * - reserved-track wires, padding faults, off-layer trunks
     - 0, 0, 0 at both levels
     - 0, 0, 0 at both levels
   * - cells after synthesis / routed
     - 13,097 / 15,510 and 21,747 / 35,443
     - the same

The hand-off folder holds 380 MB in 30 files: ``trk_top.gds`` 109.9 MB,
``trk_part.gds`` 27.0 MB, the two LEFs, six Liberty models (693, 677 and
674 kB functional, 750, 732 and 729 kB test mode at SS, TT and FF), the two
netlists, six SPEF files, six SDC files, the scan chains of both levels (CSV
and summary) and the two rule reports. Their read-back gave the figures of
the table above under "Read-back against flat timing", line for line the
same as in the work tree.

CI
--

``.ci/run`` in fresh clones with an empty home: 88a1644 gave 7 passed, 0 failed
in 19 minutes, and 487b0fb 7 passed, 0 failed in 17.5 minutes, with coverage
and the mutant checks of both levels on.

Not run
-------

Chip-level timing, test pattern generation, dynamic IR drop and
electromigration, DRC and LVS with SRAM layout, and gate-level simulation
with delays. The scan chain files were read by the project's scripts only.
