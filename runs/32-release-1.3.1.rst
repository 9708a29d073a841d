Run 32: release 1.3.1, documents only
=====================================

Release 1.3.1 corrects two statements of Interface of the tracking
correlator (Observation port) and the edge of the block boundary in Signal
processing (Observation banks), in d9ce048. No layout, simulation or
sign-off run was made for it, because no input of the build changed.

What was run
------------

``git diff --stat 3a7e632 d9ce048`` outside ``doc/``, ``runs/``, the README
and ``eco/README.rst``::

  tests/formal/dump_bus_formal.sv | 16 ++++++++++++++++
  1 file changed, 16 insertions(+)

That file is the dump bus proof (``make formal``), which no layout stage
reads. The RTL, constraints, layout scripts, sign-off configurations,
Makefile, ``mk/``, ``tools/``, ``scripts/`` and the testbench are those of
3a7e632, so the layouts, the hand-off views and every figure are run 31's
(release 1.3): sign-off setup +49.6 ps and hold +0.9 ps in the partition,
+72.9 ps and +6.0 ps at the top, flat setup +49.6 ps and hold +6.0 ps.

What was read
-------------

The corrected figures come from a trace of ``rtl/top/smp_bcast.sv`` and
``rtl/top/obs_buf.sv``, with T the ``clk`` edge that takes the block's word
255 and every figure counted at the edge at which a register changes:

* T + 1: ``block_end`` is set from the broadcast stage's valid word at the
  last position.
* T + 2: a filling bank becomes full (``OBS_STATE``), a free bank becomes
  filling, and the event flags load.
* T + 3: the full bank becomes reading (the other bank not reading).
* T + 4 and T + 5: the first read is issued and passes the two-stage read
  pipeline of the bank.
* T + 6: the record waits behind the port (``next_valid``).
* T + 7: the record loads into the port register and ``obs_valid`` rises, so
  T + 8 is the first edge that can take it.

After the port register loads a record at edge k, the next read is issued in
the following cycle and the next record is ready to load at edge k + 4, or
at the first later edge at which the port is free. With ``m`` the first edge
that could take a waiting record, the next leaves at m + 4 or at the edge
after the waiting one leaves, whichever is later: for a stall of one or two
edges at m + 4, for a longer stall in the cycle after the waiting record.

No bench of this repository checks either figure.

CI
--

``.ci/run`` in a fresh clone of d9ce048 with an empty home: 10 passed, 0
failed, in 11 minutes (05:27 to 05:38).
