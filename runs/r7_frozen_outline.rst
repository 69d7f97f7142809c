R7: the frozen outline, placement to detailed route
===================================================

The flow of commit 8f884e7 (8 threads) placed the frozen RTL on the outline
computed at RTL freeze: a core height setting of 1,500 um, giving a die of
2,370 by 1,580 um and a core of 2,289.12 by 1,493.10 um. The same run went
on through the clock tree, global route and detailed route. Its placement is
the one that R8 continues from.

Placement
---------

::

   ok   utilization 53.0% (cells 734700 um2, macros 1077707 um2, core 3417885 um2)
   zsu: 150 spare groups
   zsu: 5257 scan flops on core_clk, 108 on ahb_hclk

.. list-table:: Placed timing, slow corner, ideal clocks
   :header-rows: 1

   * - group
     - setup WNS
     - hold WNS (before repair)
   * - core_clk
     - +0.140 ns
     - -0.100 ns (18 endpoints)
   * - ahb_hclk
     - +9.720 ns
     - +0.220 ns

The spare groups are laid out for a 90 um reach now, 150 groups against the
136 of R4.

Clock tree to detailed route
----------------------------

The tree met setup and hold at both corners with estimated wires (func,
core_clk: setup +0.030 ns slow, hold +0.110 ns slow and +0.090 ns fast).
Global routing ended with no overflow after 5.6 minutes, and antenna repair
left one net. Detailed routing converged in 27.8 minutes::

   [INFO DRT-0199]   Number of violations = 14077.
   [INFO DRT-0199]   Number of violations = 3252.
   [INFO DRT-0199]   Number of violations = 2845.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The route holds 3,420,556 um of wire and 341,438 vias, and 17 nets broke an
antenna rule after it.

Why R7 stopped there
--------------------

The sign-off rehearsal on R6 (``r6a_route_and_rehearsal.rst``) showed that
this flow leaves slew, capacitance, hold and antenna misses on the routed
database, and a clock tree whose far clock pins exceed the 150 ps limit at
the typical corner. The project's clock check on R7's tree, with estimated
wires, gave:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew
     - bank lead
   * - slow
     - 2.793 ns
     - 0.570 ns
     - 0.015 to 0.329 ns
   * - typical
     - 1.972 ns
     - 0.419 ns
     - -0.075 to 0.194 ns
   * - fast
     - 1.526 ns
     - 0.410 ns
     - -0.105 to 0.135 ns

and 97 register clock pins over 150 ps at the typical corner, the worst
0.486 ns. Two trials of the tree builder's own settings on this placement,
with buffers every 100 and 150 um and leaf clusters of 50 um at most, still
left 95 and 77 pins over the limit, and pushed the latest sink to 3.10 and
3.20 ns. A third trial that buffered every far load, buffers included, put
981 buffers in and the latest sink at 4.12 ns. Buffering only the far flop
and macro clock pins left no pin over the limit, with the latest sink at
2.94 ns, and became the clock tree of R8. R7's routed database was not
signed off.
