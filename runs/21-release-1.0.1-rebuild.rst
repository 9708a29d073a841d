Run 21: release 1.0.1 rebuilt on a replacement machine
======================================================

The machine that built runs 17 to 19 was replaced, and its build folders went
with it. This run rebuilt release 1.0.1 from its commit on the new machine,
to show that the release still builds from committed files alone.

``make release THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of 5feb89f
(the release commit) with an empty build folder, from 01:58 to 04:10
(2 h 12 min), beside CI of 4135750, and exited 0:

::

  SIGNOFF PASS trk_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  targets of part: 0 of 7 checks failed
  targets of top: 0 of 6 checks failed
  model against flat: pass
  hand-off read-back: 0 of 3 checks failed

As in run 19, the lock check had nothing to compare in the clone. Every
figure that ``runs/signoff.csv`` records for the two levels came out equal
to it within its rounding (setup +66.2 / +85.5 ps, hold +7.0 / +9.1 ps,
power 43.1 / 206.1 mW, 13,097 and 21,747 cells after synthesis, 18,915 and
29,954 timed endpoints, wire length 140,757 and 417,827 um). The target
scripts gave the figures of run 19: core clock insertion 339.9 ps, skew
43.3 ps, flat setup +66.2 ps and hold +8.8 ps, SLVT 7.4% (7,171 of 97,483
cells), hold buffers 1.5% (2,746 buffers), IR summed 2.364% VDD and 2.399%
VSS, 0 reserved-track wires, padding faults and off-layer trunk segments at
both levels, and 0 mismatches in the scan shift of all 20 chains. The
hand-off folder holds 30 files in 380 MB, as in run 19.

``make runs-pictures`` in the clone wrote the four pictures under ``runs/``
from this run's databases byte for byte as committed (``git status`` showed
no change), so the placed and routed layouts draw the same as those of
runs 15 to 19. The DEF, GDS and netlists were not compared byte for byte
with run 19's, whose files were lost with the old machine.
