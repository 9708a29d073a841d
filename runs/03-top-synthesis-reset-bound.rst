Run 03: top synthesis held back by the reset bound
==================================================

The first synthesis of the top with the flow's constraints missed the 943 ps
clock by about 1 ns on every path, and synthesis then relaxed the whole clock.
The worst path ran from the rst_n pin through the scan bypass of the core reset
synchronizer into the registered partition resets (part_rst_n) and the top's
own reset register (top_rst_n). The set_max_delay of one period on rst_n,
together with scan_mode held at 0, left that path a budget of 45 ps, which it
missed by 67 ps.

The bypass had no function: the synchronizer flops are on the scan chains, so
capture controls the reset without it, and the crossing check had a second
reason to drop it (run 04). The bypass was removed from rst_sync in b2a0a21.

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Cells
     - Registers
     - Worst slack
   * - flow constraints with the bypass
     - 17,070
     - 4,797
     - -1,031 ps (whole clock relaxed)
   * - bypass removed (f1a6ace, flow)
     - 18,200
     - 4,896
     - met by the layout estimate, -78 ps by ideal clocks before repair

The remaining worst paths are carry chains of the measurement unit's smoothing
arithmetic (s4_code to s5_offset). Placement closed them (run 05).
