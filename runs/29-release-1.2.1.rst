Run 29: release 1.2.1 from a clean checkout
===========================================

``make release THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 9b365cc,
with a build folder of its own, 77 min 17 s (18:14 to 19:31), exit 2. It rebuilt release
1.2's base from its commit, applied the committed ECO list to the partition,
wrote the GDS and the views for the top, signed off both levels with the
release bars, ran the target scripts, and built and read back the hand-off
views.

The first attempt, from c669244, stopped at the ECO stage after 14 minutes,
once the base had been rebuilt and matched its sums: a clean checkout had
no kit copy yet, and the release path did not build one before the stage.
9b365cc adds that prerequisite and changes nothing else.

Base and ECO
------------

::

  base: 14 files equal to release 1.2's

The base took the same 14 files as run 27. The ECO stage applied the 7
edits of ``eco/trk_part.eco`` with 5 nets routed again, 0 other nets
changed, 0 routing violations and no cell added, removed, moved or resized.
The release folders' databases, DEF, netlists and GDS of both levels, the
partition's synthesized netlist and views, and all 30 hand-off files are
byte for byte those of run 27 in the work tree.

Sign-off
--------

::

  SIGNOFF PASS trk_part: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: frozen; not applicable: lock, antenna, rebuilt, faults
  frozen-top: build/release/trk_top final.def, final.v and final.odb equal release 1.2's: pass

Both runs used the release bars. The lock was not applicable in the clone,
which has no locked limits beside it; in the work tree (run 27) the same
layouts gave 29 passed at the partition and 30 passed at the top, lock
included. The top's one failed item is ``frozen``:

::

  ERROR frozen       0 of 1 items passed, 12 s
          error run: frozen.start is the final layout itself [open: tool: frozen refuses a start
          layout equal to the final one ...]

Sign-off printed the item as open under its tool row in
``signoff/pending``, and the release bars still count it as failed. The
partition's ``frozen`` passed 17 of 17 items with 0 changes each and
nets_rerouted 5. ``record`` passed at both levels (15 and 16 items), so
every main figure lies within 2% of ``runs/signoff.csv``, which run 27
recorded. ``equiv``, ``rtl``, ``slack``, ``bench``, ``drc``, ``lvs``,
``coverage`` and ``mutants`` passed at both levels.

Targets and hand-off
--------------------

``make targets`` failed 0 of 8 checks at the partition and 0 of 7 at the
top, with the figures of run 27: flat setup +49.3 ps, flat hold +2.4 ps
(test mode, FF, ``scan_in[17]``), clock insertion 350.0 ps and skew 47.7 ps
over 18,844 ``clk`` flops, SLVT 6.8%, hold buffers 1.7%, IR summed 2.368%
VDD and 2.403% VSS, 0 reserved-track wires, padding faults and off-layer
trunks at both levels, 20 scan chains shifted with 0 mismatches, and the
spare report with ``spare_16_nand2_1`` in use. The paths through
``eco_overrun_waiting`` in each of the four copies at the top have setup
+655.7 ps (func SS) and hold +50.7 ps (FF). ``make handoff handoff-check``
built the 30 hand-off files and read each back: 0 of 3 read-back checks
failed, and the model differs from flat timing by at most 6.2 ps,
pessimistic at ``reg_req``.

``make release`` exits 2 because ``make signoff`` fails on the top's
``frozen`` item. The hand-off views were still built and read back, since
the release target runs both steps.

CI
--

``.ci/run`` in a fresh clone of 9b365cc with an empty home: 9 passed, 0 failed, in 12 minutes (720 s), beside this run.
