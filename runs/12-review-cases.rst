Run 12: cases from the second review
====================================

Six cases from a second review of the plan were each turned into a directed
test or a check and run on the design as it stood (RTL of 94c0e37), then on the
changed design (3a9d14a). The five bench cases are one run of the top and the
partition benches, ``+test=drop_slip,reuse,epoch_spacing,empty_epochs,strobe_adc_reset``,
and each case's generator states its rule as an assertion on the model's
records as well as comparing the RTL with the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Before the change
     - After
   * - S1, loss of lock in a dropped record
     - ``drop_slip``
     - fails: the channel's next delivered record has ``lli`` = 0
     - passes
   * - S2, partition current in the top's IR
     - the top's ``power`` and ``ir`` checks
     - already handled: "each trk_part counts with the 42.99 mW of its own
       run", drawn at the partition's pins
     - unchanged, 43.15 mW a partition
   * - S3, epochs one word closer or farther apart
     - ``epoch_spacing``
     - passes
     - passes
   * - S4, a channel enabled several blocks before its first dump
     - ``reuse``
     - fails: the first dump holds one block's words (prompt 0x000d against 0x007f)
     - passes
   * - S5, epochs with no records
     - ``empty_epochs``
     - passes
     - passes
   * - S6, a strobe during the sample reset
     - ``strobe_adc_reset``
     - fails: the strobe marks the first word after the reset, the next
       epoch is lost as a collision (``COLLISIONS`` 1, 25 records wrong)
     - passes

The failing lines on the old design, from the top bench with the error limit
raised::

  drop_slip: 1 records left the observation port that the model does not expect
  reuse: read of 0188 gave 00000003, expected 00000007
  strobe_adc_reset: read of 8014 gave 00000001, expected 00000000

The fixes are in the specification (interface and signal processing
documents), the model and the RTL: the measurement unit keeps
``lli_pending`` until a locked record carrying it is written into a bank, each
channel keeps a clear flag for the first load beside its fresh flag for the
first dump, and a strobe while the sample reset is seen arms nothing. Each
partition gained 64 flops, and synthesis gave 13,097 cells against 12,812.

The sign-off tool allows twelve bench runs, so the five cases run as one, and
the bench plays a list of cases in turn with every reset applied between them.
A broken expected record in the second case fails the run while the other
four pass. Whole-run bench time is 25 s at the top and 5 s in the partition.

The RTL changed after the freeze for these cases, so both levels were built
again from synthesis (run 13).
