R6a: detailed route of R5 to the end, and a sign-off rehearsal
================================================================

The R6 detailed route had been stopped after three passes. The same global
route (R5, core height 1,480 um) was routed again with the same settings on
7 threads, this time to the end, and the routed database was taken through
the final stage and GDS and then through a complete ``signoff run`` as a
rehearsal. It is not the frozen outline, so none of its figures go into the
targets table. Its spare tie nets still had their cells' names, which the
sign-off netlist reader refuses, so the rehearsal read a copy of the final
database with those 544 nets renamed.

Detailed route
--------------

The router converged in the passes after the ones that R6 saw::

   [INFO DRT-0199]   Number of violations = 13865.
   [INFO DRT-0199]   Number of violations = 3279.
   [INFO DRT-0199]   Number of violations = 2805.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

It took 35.7 minutes, with other runs on the machine. The slow fall of the
second and third passes is normal for this router, so R6's finding that the
route did not converge was wrong: it had only been stopped too early.

Rehearsal
---------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - verdict
     - finding
   * - structure
     - FAIL
     - 32 constant unload bits and 47 unread input bits, all reserved or
       ignored fields of the interface. Listed under ``[[allow]]`` since.
   * - antenna
     - FAIL
     - 11 nets over the ratio of 200 after detailed routing, the worst
       301.8, because no antenna repair runs after detailed routing
   * - electrical
     - FAIL
     - 233 slew and 98 capacitance misses at the slow corner. The worst
       capacitance is 583 fF on an inv_1 output, and weak fanout buffers
       on the reset tree run at over 1 ns of slew, because no repair had
       run on routed wires
   * - slack
     - FAIL
     - func setup -1.855 ns at the slow corner (72 endpoints), from the
       inv_1 above on a clock gate enable. Hold -0.256 ns slow and
       -0.140 ns fast, at SRAM B_DIN pins
   * - clocks
     - FAIL
     - 82 register clock pins over 150 ps of slew at the typical corner,
       the worst 312.7 ps
   * - lvs, routing, grid, power, equiv, rtl, crossings, gatesim, bench,
       coverage and the rest read before the decks
     - PASS
     -

The project's clock check on the same extracted database gave an insertion
delay of 2.589 ns at the slow corner, against 2.738 ns estimated at global
route, and a skew of 0.811 ns, because the banks led their flops by 0.268
to 0.579 ns, more than the 0.195 to 0.377 ns estimated.

Fixes that followed
-------------------

* The reserved bits were listed with the interface's reasons.
* Slew, capacitance, hold and setup are repaired on global-route wires just
  before detailed routing, with a pass limit on setup repair, and antennas
  are repaired again there with a 30% ratio margin (``flow/route_fill.tcl``).
  A scripted ECO on the routed database (``flow/eco.tcl``) repairs what
  extraction still shows.
* The clock tree stage estimates clock wires at 1.47 ohm/um and
  0.175 fF/um, the average of the layers that the routed clock nets used
  (23% Metal2, 43% Metal3, 34% Metal4 and Metal5), in place of the
  platform's Metal2 figures.
* Flop and macro clock pins more than 150 um from their driver get a buffer
  near them (``flow/clock_split.tcl``). In a trial on the R7 placement with
  estimated wires this took the register clock pins over 150 ps at the
  typical corner from 97 to none.
* Banks that lead by too much are delayed by buffers ahead of their gate.

Not checked
-----------

The rehearsal's DRC run with the kit's extra rules was stopped after 90
minutes without a result, and the mutants and the later checks of that run
were stopped with it. The main DRC deck and IR drop were run again alone on
the same GDS: DRC passed (front end, back end and wells, 31 minutes) and the
static IR drop was 0.12% (1.38 mV) with the feed points at the strap
crossings.
