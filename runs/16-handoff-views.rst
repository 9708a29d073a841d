Run 16: hand-off views of the routed block, read back
======================================================

``make handoff`` built the views from the final databases of run 15 into
``build/handoff`` (378 MB, nothing of it committed), and ``make handoff-check``
read each back with the tool that would use it. No layout stage was rerun. The
figures below come from the tree of e0d6c43 on the databases of run 15.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files and sizes
   * - GDS
     - ``trk_top.gds`` 109.9 MB, ``trk_part.gds`` 27.0 MB
   * - LEF
     - ``trk_top.lef`` 98 kB, ``trk_part.lef`` 86 kB
   * - Liberty
     - ``trk_top_ss.lib``, ``_tt``, ``_ff``: 693, 677 and 674 kB
   * - netlist
     - ``trk_top.v`` 4.0 MB, ``trk_part.v`` 1.9 MB, without fill and tap cells
   * - SPEF
     - ``trk_top_ss.spef``, ``_tt``, ``_ff`` 61.8 MB each, ``trk_part_*.spef`` 21.3 MB each
   * - SDC
     - ``trk_top.func.ss.sdc`` and the other five of mode and corner, 4.4 to 4.8 kB
   * - scan chains
     - ``trk_top.scan.csv`` 1.56 MB, ``trk_part.scan.csv`` 250 kB, and summaries
   * - rule reports
     - ``trk_part_rules.txt``, ``trk_top_rules.txt``: 0 wires on reserved tracks,
       0 padding faults, 0 trunk segments off their layers

Abstract fault
--------------

Reading the top's LEF back found that ``flow/abstract.tcl`` drew the reserved
layer's obstruction as east-west stripes, right for the partition's M6 but not
for the top's M7, which runs north-south. The top's LEF closed all 1,223
reserved M7 tracks and left the 3,666 others open. The stripes now follow the
layer's direction (ec1c577): the top's LEF leaves the 1,223 reserved tracks
open and closes the others, and the partition's LEF is unchanged byte for byte.

Read-back
---------

* GDS in the layout viewer: one top cell, 266 cells (208 in ``trk_part``
  alone), bounding box equal to the die (312.876 x 192.240 um and
  118.260 x 89.100 um), ``trk_part`` placed four times, the SRAMs 24, 8 and 4
  times as empty cells of their names (the kit has no layout for them).
* LEF in the router: all 274 port bits of the top are pins on the outline
  (west 14, north 85, east 130, south 45), VDD and VSS present, M1 to M7
  obstructed, 1,223 reserved M7 tracks open. The partition: 439 pins, 279
  reserved M6 tracks open, 1,113 others closed.
* Liberty: all 274 ports at each corner. The six SDCs say they are generated
  and source no file.
* Netlists with SPEF in a timing session: 0 loaded nets without parasitics.
  SS setup +57.2 ps and hold +27.8 ps, FF setup +269.6 ps and hold +9.3 ps.

The flat session uses the layout tool's own extraction that the hand-off
delivers, where sign-off's flat timing (run 15, +66.2 ps at SS) uses sign-off's
parasitics.

Liberty model against flat timing (func mode, slack of the model minus flat
timing, ps):

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``adc_l1_i[0]``
     - -0.1
     - +0.2
     - -0.3
     - +0.1
   * - ``adc_l5_q[1]``
     - +0.1
     - +0.2
     - -0.5
     - +0.3
   * - ``reg_req``
     - -0.4
     - -6.2
     - -0.1
     - -3.6
   * - ``reg_wdata[7]``
     - 0.0
     - -0.5
     - 0.0
     - -0.2
   * - ``reg_ack``
     - -0.3
     - +0.1
     - -0.2
     - 0.0
   * - ``reg_rdata[5]``
     - -0.3
     - +0.1
     - -0.3
     - 0.0
   * - ``obs_ready``
     - -5.7
     - -0.1
     - -2.7
     - -0.1
   * - ``obs_valid``
     - -0.6
     - -0.3
     - -0.4
     - -0.2
   * - ``obs_data[0]``
     - -0.8
     - +0.2
     - -0.4
     - -0.1
   * - ``obs_data[127]``
     - -0.9
     - 0.0
     - -0.4
     - -0.2
   * - ``epoch_strobe``
     - -0.1
     - +0.1
     - -0.1
     - +0.1

The model is at most 0.3 ps optimistic (the check allows 2 ps) and at most
6.2 ps pessimistic (10 ps allowed). The model carries the insertion delay of
``clk`` as clock tree path arcs: 232.0 to 325.2 ps at SS and 136.2 to 199.1 ps
at FF, against 271.8 to 341.8 ps at the top's registers in flat timing at SS,
which includes derates and the port's driver.

The stand-alone constraints write each reference register's clock arrival
into the delays as numbers (at SS, ``clk`` reaches the top's registers at a
mean of 300.37 ps). Input slack is as with the project's constraints, and
output slack is up to 28.9 ps smaller (``obs_data[0]`` at SS), because a number
can't carry the reconvergence credit between launching and reference register.

Each check failed once on a damaged view: a GDS cut to 50 MB, a partition LEF
cut to 2,000 lines, the top LEF of the old abstract script (0 reserved tracks
open), a Liberty view without ``epoch_strobe``, a partition SPEF cut to 10 MB
and an SDC with a ``source`` line.

While the flat check was written, reading the SPEF, then the SDC, then the SPEF
again without a timing update between doubled the partitions' parasitics in
the timing session (WNS -74.1 ps against +57.2 ps). The read-back script reads
the SDC first and the SPEF once.

Not checked
-----------

Flat timing at TT and in shift mode (those SDCs were read only with the model),
the scan chain files by a test tool, and DRC and LVS of the hand-off GDS, which
is a copy of the signed-off GDS. The cause of the 5.7 ps and 6.2 ps of model
pessimism at ``obs_ready`` and ``reg_req`` was not traced. No partition Liberty
is delivered, and the LEFs carry no antenna data.
