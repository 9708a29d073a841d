Run 18: the bench gaps of release 1.0
=====================================

Release 1.0 listed four gaps in its benches: the sums' block floating point
was reached at the top only for exponents 0 to 3, the partition's overrun
across ring reads and two swaps within one pass were never run, the reference
model had no ``overrun`` or ``dump_overflow``, and two mutants survived at the
top with an argument in place of a test. This run closed them with new
benches and cases on the RTL of release 1.0, which did not change. No run
found a design fault, so release 1.0.1 has no layout change.

Sums over their whole range
---------------------------

The range of the sums is now derived in the interface (Interface of the
tracking correlator, Range of the sums). One sample adds at most 9 to a sum,
and a 1 ms epoch holds at most 10,231 words, so a dump over one epoch has
sums within ±736,632 and ``E`` at most 9. A strobe swallowed by a sample
domain reset makes the next dump span two epochs less the words not taken,
within ±1,473,264, so ``E`` at most 10. ``E`` = 11 needs a sum beyond
2,096,639, which only two or more separate sample domain resets, each
swallowing a strobe between the same two kept epoch words, can give. The
specification does not exclude that, so exponents 11 to 13 are reachable in
principle, but at least 29,120 words of the largest products in one
integration are needed for 11 and six epochs for 12. The top bench does not
run them, and they are checked by the block floating-point bench alone. This
is a listed weakness.

``meas_tb`` (Top-level testbench, Block floating-point bench) drives the
measurement unit alone with 1,093 dumps written by
``tests/gen/block_float.py`` from the model: every exponent 0 to 13 decided by
each of the ten sums in turn, the largest and smallest sum that fit at each
exponent and one step past each, half-way values and one below them at
exponents 1 to 13, ``-2^23``, ``2^23 - 1``, zeros and 300 random dumps.
``make sums-unit`` runs it on the RTL and on a copy whose rounding term adds
the inverted bit, and passes only if the first passes and the second fails:

::

  meas sums: BENCH PASS (1093 vectors)
  meas sums, inverted rounding bit: caught, BENCH FAIL (1093 misses in 1093 vectors)
  SUMS UNIT PASS

Two more scratch copies of ``meas.sv`` were caught as well: a carry check over
11 bits in place of 12 (219 misses) and the sign extension dropped (38 misses).
The bench replaces the scratch test outside the repository that run 15 cites.

The top case ``sums_range`` (``clk_adc`` 1.5 ns, in the last run of
``tb/runs.txt``) drives 18 channels on L1 and L5 with samples of ±3 and ±1
that the generator sets against each sample's prompt chip, with a carrier
rate of 0. Their prompt sums at two kept epoch words lie on the edges of every
exponent 0 to 10: the first sum that rounds up into the next exponent
(8,190 to 1,048,320) and the most negative sum that fits (-8,194 to
-1,048,832). The second epoch word comes 20,439 words after the first, with
the strobe between them lost in a 160-cycle ``rst_adc_n`` pulse, and gives
``E`` = 10. All ten sums of every enabled entry are read after both epochs and
compared with the model. These sums are even, since eight odd products add in
every cycle, so the edges that only odd sums reach (4,095 and -4,097 at
``E`` = 1, and the largest sum that fits at each exponent) are checked by the
block floating-point bench alone.

Partition overrun and dump cases
--------------------------------

The model gained the partition's cycles (Reference model, Partition cycles):
pass and turn starts from the word take cycles and the enables, overrun and
the skip of all but the latest completed block, the two-entry dump buffer
with the ``dump_ready`` pattern, dropped dumps, ``dump_overflow``, and
registers 16 and 17. The generator takes those outcomes from it. All 22
earlier cases regenerated bit for bit, so the interface rules that the
generator used before agreed with the model for every one of them.

Three partition cases were added to the last run of ``tb/part_runs.txt``
(Top-level testbench, Partition cases). ``overrun_edges`` puts a pass end in
P + 1 (no overrun) and in P + 2 (overrun), and channel 7's epoch word read
in P + 1 (dump compared in full) and in P + 2 (dump optional, the next
compared by channel, the one after in full but for the epoch count), with its
words 0 to 7 read back. ``two_swaps`` completes two blocks during one pass and
swaps once in the cycle between two passes, so that blocks 1 and 5 are
skipped with their epoch words and register 17 counts only the passes that
ran. ``late_swap`` puts the same swap one cycle later, where it counts as an
overrun of the waiting pass and nothing is skipped. Where the interface leaves
a dump unspecified, the case marks it with a compare level, and the
partition bench compares the rest.

Each check was seen to fail on a bad input. Scratch copies of the RTL with a
fault planted, run through the four overrun cases:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases that failed
   * - overrun set when the pass ended one cycle before the swap
     - ``overrun_edges``, ``two_swaps`` (register 16)
   * - epoch index sampled one cycle after the read
     - ``overrun_edges`` (channel 7's exact dump missing)
   * - a swap in the cycle between the passes not counted
     - ``two_swaps``
   * - running bit set in the cycle between the passes
     - ``overrun_edges`` (read 0x1, expected 0)
   * - the waiting pass takes the first waiting block, not the latest
     - ``two_swaps``
   * - register 17 counting overruns
     - all four

Case variants written with ``--out`` and run with ``+cases=``: a sum bit or
``first_dump`` flipped in a dump compared without its epoch count, the
optional dump made exact, its time limit set too early, and a wrong channel
on a dump compared by channel each gave a ``MISS``. The epoch count changed
in a dump compared without it passed, as intended.

The model and the RTL agree on every case. Four passages of the interface
were found open to more than one reading. The first is now stated (3fc6dec):
dumps across a skipped block are exact and leave out its words, as
``two_swaps`` checks. The others stay open: the cycle in which register 17
steps is not given (the RTL shows the new count to a read transferred in the
cycle after the pass's last cycle, and the model refuses reads within three
cycles of a pass end), whether a register 8 write makes the dump after an
unspecified turn exact, and whether the rule that dumps of a pass are at
least 264 cycles apart holds for unspecified turns (4 of 17 optional dumps
came in ``two_swaps`` and 5 of 24 in ``late_swap``, at positions that were not
checked). The model also does not time the wait of up to two cycles that a
configuration access to SRAM A can add to an idle pass start, so the cases
keep such accesses away from pass starts.

Surviving mutants of the top
----------------------------

Run 15 left two survivors at the top with arguments. ``sums_range`` now holds
in each partition a C/A channel on L2, where the stream is noise, whose
carrier rate has bit 9 of its threefold value set and puts a lane 3 sample of
its first turn 0 to 511 units above an octant boundary. Its first dump has
``E`` = 0, so a lane offset without that bit changes sums that are read. On a
scratch copy of the RTL with ``rate_times3[9]`` held at 0 the top bench
failed with 16 misses, one entry in each partition
(``read of 41e3 gave b7880200, expected c7880200``), and the same copy passed
all twelve runs of the earlier bench. In the mutant check of CI at e02f4b7 the
mutant (draw 14) is killed.

The retry arm of ``dump_arb`` that asks again for a missing beat 1 (draw 25)
now has a proof in place of the count over the runs. ``make formal`` connects
four ``dump_port`` copies to the real arbiter as the two levels wire them and
proves by k-induction that the arm is never taken after reset, with a cover
task that shows whole dumps passing (Top-level testbench, Formal check):

::

  prove  k-induction, depth 20   PASS, induction closed at length 6, 1 s
  cover  depth 24                PASS, 3 s

On a scratch ``dump_port`` that holds beat 1 back two cycles after beat 0 is
taken, the base case failed at step 14 with the arbiter in ``CHECK`` and beat 1
absent. Held back one cycle, the proof still passes, since the arbiter looks
for beat 1 only in the second cycle after beat 0. The harness leaves the
channel sequencer and the measurement unit free and removes the dump data
flops, so it says nothing about dump contents. The mutant still survives the
benches, as an arm that no input can reach must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - After (e02f4b7, CI clone)
   * - top mutants killed, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top survivors
     - 14, 25 and 95 (control)
     - 25 (proved unreachable) and 95 (control)
   * - partition mutants killed, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top line / branch coverage
     - 99.0% / 98.1%
     - 99.0% / 98.2%
   * - partition line / branch coverage
     - 100% / 99.6%
     - 100% / 99.6%
   * - top bench on the RTL, 12 runs
     - 20.1 s (``tb/run.sh``, idle machine)
     - 28.1 s in sign-off's bench check, 31.8 s with ``tb/run.sh``, both
       beside a layout run
   * - partition bench on the RTL, 12 runs
     - 3.2 s
     - 4.4 s in sign-off's bench check

The partition's bench, coverage, mutant and gate-level checks passed on the
databases of run 17 with the new cases (``signoff run signoff/trk_part.toml
--only bench,gatesim,coverage,mutants``, 24 of 24 gate-level runs). The top's
gate-level runs of the new case are part of the release run.

Not run
-------

Exponents 11 to 13 at the top, for the reason above. The bench times after the
change were measured only on a loaded machine here; run 20 measured them on
an idle machine.
