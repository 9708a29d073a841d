Run 31: release 1.3 from a clean checkout
=========================================

``make release THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 3a7e632, with
a build folder of its own, 57 min 35 s (03:20 to 04:18), exit 0. It built
both levels from the RTL, signed them off with the release bars, ran the
target scripts, and built and read back the hand-off views.

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 8 checks failed
  targets of top: 0 of 7 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

The lock was not applicable in the clone, which has no locked limits beside
it. ``record`` passed at both levels, so every main figure lies within its
tolerance of ``runs/signoff.csv``, which run 30 wrote. The 50 DEF, netlist,
GDS, LEF, Liberty, parasitics and SDC files of ``build/release`` are byte
for byte those of run 30 in the work tree, so run 30's figures are this
run's: sign-off setup +49.6 ps and hold +0.9 ps in the partition, +72.9 ps
and +6.0 ps at the top, flat setup +49.6 ps and hold +6.0 ps, clock
insertion 350.8 ps and skew 47.1 ps over 18,846 ``clk`` flops, SLVT 5.8%,
hold buffers 1.3%, IR summed 2.368% VDD and 2.403% VSS, 20 scan chains
shifted with 0 mismatches.

The Liberty model differs from flat timing by at most 6.2 ps, pessimistic,
at ``reg_req`` hold (SS), and by at most 1.0 ps optimistic (``epoch_strobe``
hold, TT), inside the read-back's bounds of 10 ps and 2 ps.

Release 1.2.1's views were rebuilt from dbdf69d in a second clone (``make
release-views handoff``, which stopped at the rules report after copying
the views) to compare the pins. Both outlines are equal, and every pin
stays on its edge. 219 of the top's 274 signal pins moved, by at most 8.6
um (``obs_data[116]``), 105 of them between M5 and M7, and 374 of the
partition's 439 moved along its spine edge by at most 15.0 um on the same
layers.

CI
--

``.ci/run`` in a fresh clone of 3a7e632 with an empty home: 10 passed, 0
failed, in 12 minutes, beside this run.
