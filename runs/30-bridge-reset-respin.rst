Run 30: register bridge under short core resets, both levels laid out again
============================================================================

Work tree with the design files of 97779a1, 8 threads. The register bridge
took the reset mark, the partition's layout constraints gave ``scan_en`` its
hold budget, and both levels went through the full flow, sign-off, the target
scripts and ``make runs-pictures``.

Cause and fix
-------------

The register side learned of a core reset only from a two-flop sample of the
core's registered reset in ``clk_reg``. A reset of the minimum 8 ``clk``
cycles lasts 7.5 ns and can fall between two ``clk_reg`` edges. ``reg_ack``
then stayed high under a held request, and after the reset the core took the
still-high request level as a new access. It performed the access again and
reloaded its read data while the register side, acting on the done that it
had taken before the reset, loaded ``reg_rdata`` from them.

The core now sets a reset mark that stays set until the register side
returns it, each way through a two-flop synchronizer. The register side
drops ``reg_ack`` and starts nothing while it sees the mark, and the core
takes no request until the mark is clear and the return withdrawn. Done and
the mark change at the same core edge, so a done that the register side took
before the reset reaches it no later than the mark, and nothing reloads the
read data before they are loaded.

The register domain's reset and the sample domain's reset were checked for
the same pattern. Both last at least 80 ns and are seen in ``clk`` as levels.
The core sees the request level low for the whole register reset, and the
register side starts no request while the returned done is high. The
broadcast ignores the toggle while the sample domain's reset is seen and for
three cycles after, and the held word is loaded only out of reset. Neither
needed a change.

Tests
-----

Each new test ran on the bridge of 9dbf98c and on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Bridge of 9dbf98c
     - Changed RTL
   * - ``make bridge-reset``, ``ack``, seeds 1 to 4
     - BRIDGE FAIL, 24 of 96 cases (falls 7.19 to 9.59 ns after a
       ``clk_reg`` edge)
     - BRIDGE PASS, 96 cases, 0 misses
   * - ``make bridge-reset``, ``replay``, seeds 1 to 4
     - BRIDGE FAIL, 422 of 1,040 cases, 896 misses
     - BRIDGE PASS, 1,040 cases, 0 misses
   * - top bench, ``rst_core_short``
     - BENCH FAIL, 6 of 20 phases
     - BENCH PASS

::

  MISS at 7862.189 ns, case 17: reg_ack 1 at the fifth clk_reg edge after rst_n fell at 7819.495 ns
  MISS at 2512.189 ns, case 7: access_rdata changed to 00000400 at 2492.478 ns, after done was
    taken at 2482.189 ns and before reg_rdata was loaded at 2502.189 ns
  MISS at 2512.189 ns, case 7: the core accepted an access at 2490.592 ns, after done was taken
    at 2482.189 ns and before the next start
  MISS at 2827.189 ns, case 8: read of 8004 returned 00008123, expected 00000400
  MISS at 6575000 ps, script line 93: reg_ack high at clk_reg edge 5 after rst_n fell at 6532643 ps

The replay run's misses on the old bridge were 387 extra acceptances, 193
writes performed again, 123 held reads with the wrong data and 123 changes of
the read data before their load. On the changed RTL done was taken before the
reset in 210 to 215 cases a seed and after it in 45 to 50. The whole top
bench passes its 12 runs, with ``block_cycles`` 16,896.

On the changed RTL ``reg_ack`` is first sampled low at the fifth edge, the
bound, for falls 6.4 to 10 ns after a ``clk_reg`` edge, because the mark is
set four ``clk`` edges after the fall. The interface's bound allows one edge
for late resolution by counting the edge at which ``reg_ack`` falls, so a
sample at that edge reads it low only when no synchronizer resolves late.
The simulation has no metastability, so that edge is not exercised.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1
     - Run 30
   * - partition routed cells, hold buffers
     - 16,089, 2.2% of cell area
     - 15,827, 1.6%
   * - partition SLVT share
     - 5.8%
     - 3.4%
   * - top routed cells, SLVT share
     - 36,484, 8.6%
     - 35,832, 10.1%
   * - SLVT share, block
     - 6.8%
     - 5.8%
   * - sign-off setup, partition and top
     - +49.3 ps, +68.5 ps
     - +49.6 ps, +72.9 ps
   * - sign-off hold, partition and top
     - +4.5 ps, +8.9 ps
     - +0.9 ps, +6.0 ps
   * - flat setup and hold
     - +49.3 ps, +2.4 ps
     - +49.6 ps, +6.0 ps
   * - ``clk`` insertion, skew
     - 350.0 ps, 47.7 ps over 18,844 flops
     - 350.8 ps, 47.1 ps over 18,846 flops
   * - wire length, partition and top
     - 141,909 um, 419,724 um
     - 142,341 um, 406,460 um
   * - power, partition and top
     - 43.19 mW, 206.65 mW
     - 43.19 mW, 206.6 mW

The partition's worst hold is an input path at FF, ``smp_data[88]`` to
``sample_data[88]``, whose capture clock passes the sample-data clock gate and
arrives 29 ps after the mean arrival that the input delay takes. The flow's
own report gave that endpoint 8.3 ps. At the top, where the spine's
registers drive the pin, flat timing gives it far more. The top's worst hold
is ``u_meas.s8_report_base[23]`` to the scan input of ``u_meas.s8_code[22]``.

Sign-off
--------

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
          fail excepted_endpoints: 21746, recorded as 21732 (within 0.02)
          fail wire_length_um: 4.0646e+05, recorded as 4.1972e+05 (within 8.39e+03)

The top's first run failed only ``record``, whose figures came from release
1.2.1's layout. Both levels then ran again with ``--record``:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS trk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A last run of each level in the work tree, on the recorded figures, gave:

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``crossings`` passed 16 of 16 items at the top with the mark and its return
listed as synchronizers, and ``mutants`` passed at both levels. The
partition's test-mode hold, now with ``scan_en`` budgeted, is +0.9 ps at FF
on the same input path as the functional mode.

Mutants
-------

Sign-off's draw changed with the RTL. The partition caught 29 of 30 and 19
of 20, as before. The top caught 29 of 30 and 18 of 20:

::

  note: survivor 25 (all): rtl/top/dump_arb.sv:117: bit 0 of a constant inverted in
    'dump_ready[grant] <= 1'b1', in the logic of u_dump_arb.dump_ready
  note: survivor 95 (control): rtl/top/meas.sv:201: u_meas.take_dump inverted as the condition
    of 'if (take_dump) begin', in the logic of u_meas.s1_band
  note: survivor 106 (control): rtl/top/reg_bridge.sv:225: 'core_state == C_IDLE && request_sync
    && core_free' inverted as the condition of 'if (...) begin', in the logic of
    u_reg_bridge.access_wdata

Survivor 25 is the dump arbiter's retry arm, which ``make formal`` proves
unreachable. Survivor 106 loads ``access_wdata`` from the request fields in
every cycle but the accept cycle. The fields change only when the register
side starts a request, which needs the core's done low and so, during an
access, a register reset of at least 80 ns first, while every use of
``access_wdata`` falls within about 15 cycles of the accept (a measurement
access waits only for an entry in its pipeline). No run can tell the two
apart, and no proof was written. Survivor 95 loads ``s1_band`` in every
cycle but the take. The arbiter's beat register loads only in ASK, and a
new assertion of the dump bus proof (e8732d9) shows that the arbiter reaches
OUT only through CHECK, so the band in the cycle before every take is the
taken dump's. ``s2_band`` reads ``s1_band`` at the edge after the take and
stages 4 to 9 carry dumps alone, which rests on reading ``meas.sv``. The
assertion failed on a copy of the arbiter that goes from ASK straight to
OUT.

Targets
-------

``make targets`` failed 0 of 8 checks at the partition. Its top half ran
beside the top's first sign-off, before that run had written its report, and
failed ``timing`` and ``ir`` for the missing report alone. ``make
targets-top`` then failed 0 of 7 checks: flat setup +49.6 ps (func SS), flat
hold +6.0 ps (FF), IR summed 2.368% VDD and 2.403% VSS, hold buffers 1.3% of
the block's cell area, SLVT 5.8% of its cells, 0 reserved-track wires,
padding faults and off-layer trunks, 20 chains of 93 to 1,033 flops shifted
with 0 mismatches, and 506 free spares in the partition with reach of at most
22.22 um.

Not run
-------

The bridge bench runs on the RTL only, with top-register accesses. Partition
and measurement accesses in flight at a core reset, and short ``rst_reg_n``
pulses, are not in it. ``rst_core_short`` holds a read of ID, which never
changes, so replays show only in the bridge bench.
