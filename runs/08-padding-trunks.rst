Run 08: padding and trunk layers on the routed partition
========================================================

The project's routed-rule count on the partition of run 06 (0c026dd) found two
misses that the flow's own count had passed:

::

  padding: 1843 neighbours closer than one site to a padded cell (1843 of them beside scan flops alone): FAIL
  clock trunks: 40 segments of the trunk nets off M5 and M6, pin access within 1 um aside: FAIL

The flow counted only pins of LEF use SIGNAL, so a scan flop (D, SI, SE, QN
and the clock) was not padded, while the rule counts every signal pin, the
clock pin included. The plan expects padding to weigh on a flop-heavy
partition, which only this reading gives. The router held a net to M5 and M6
only when every load was a buffer, so the root and the nets that feed clock
gates beside buffers ran partly on M2 to M4.

The padding rule now counts the clock pin, and a clock net that feeds a
buffer, an inverter or a block's clock pin is held to the trunk layers
(a6afcc5).

.. list-table::
   :header-rows: 1

   * - Partition
     - Padding faults
     - Trunk segments off layer
     - Setup WNS
     - Hold WNS
     - Hold buffers
   * - before (0c026dd)
     - 1,843
     - 40
     - +60.1 ps
     - +11.3 ps
     - 1,252, 4.1%
   * - after (a6afcc5)
     - 0
     - 0
     - +58.7 ps
     - +11.6 ps
     - 1,249, 4.1%

The setup and hold figures here are the flow's own at the end of routing;
sign-off's figures follow in the run after this layout.
