R5: clock tree and global route
===============================

The R4 placement was taken through clock tree synthesis, hold and setup
repair at the slow and fast corners, and global routing with the flow of
commit f693a1f, on 8 threads. Slack figures are from the flow's own reports
with estimated parasitics, before detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS core_clk
     - hold WNS core_clk
     - setup WNS ahb_hclk
     - hold WNS ahb_hclk
   * - clock tree
     - slow
     - 0.000 ns
     - +0.120 ns
     - +6.260 ns
     - +0.170 ns
   * - clock tree
     - fast
     - +1.810 ns
     - +0.020 ns
     - +9.300 ns
     - +0.030 ns
   * - global route
     - slow
     - 0.000 ns
     - +0.120 ns
     - +6.250 ns
     - +0.170 ns
   * - global route
     - fast
     - +1.810 ns
     - +0.020 ns
     - +9.290 ns
     - +0.030 ns

No endpoint of the 10,933 on ``core_clk`` fails in either corner. Global
routing ended without overflow, with 4,289,313 um of wire on 53,119 nets::

   Metal2          209667         85208           40.64%             0 /  0 /  0
   Metal3          397199        160811           40.49%             0 /  0 /  0
   Total          1749492        469082           26.81%             0 /  0 /  0

Clock tree
----------

``make check-clock-tree`` on the clock tree database, with wires estimated
from the placement (no SPEF yet), gave:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (max)
     - skew
     - bank lead (macros ahead of their capture flops)
     - verdict
   * - slow
     - 2.738 ns
     - 0.643 ns
     - 0.195 to 0.377 ns
     - FAIL, skew over 0.6 ns and lead over 0.3 ns
   * - typical
     - 1.950 ns
     - 0.453 ns
     - 0.056 to 0.273 ns
     - PASS
   * - fast
     - 1.514 ns
     - 0.398 ns
     - -0.032 to 0.224 ns
     - FAIL, two banks behind their flops

At the slow corner the flops reach from 2.309 to 2.738 ns, the 24 macro clock
pins from 2.095 to 2.245 ns and the 272 spare flops from 2.315 to 2.738 ns.
The late end is the lane 1 capture flops of the stencil and mode words, so
the spread comes from the flop branches, not from the macros. The insertion
delay stays within 3.0 ns. These figures rest on estimated wires and are to
be measured again on the routed database with extracted parasitics.
