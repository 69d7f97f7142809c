R21: clean rebuild at 4eb36f3, not signed off
==============================================

R21 is ``make signoff NUM_CORES=8`` from a fresh clone of 4eb36f3, whose
flow is that of release 1.0 (3ab4c78), with an empty build folder. It took
3 h 14 min and ended ``SIGNOFF FAIL zsu (not signed off): 27 passed;
failed: slack, record``. The project checks passed and the 11 views were
written. Its build folder is not on this machine, so the lines below are
those of its log, and the causes were read on R20's databases, which come
from the same flow.

::

   report: grt   func  slow setup core_clk       wns   0.010 ns   (estimated)
   zsu: WARNING design rule misses remain after 4 repairs on global-route wires
   eco: before slow setup func wns  -1.452 ns  tns   -13.058 ns
   eco: round1 slow setup func wns  -0.075 ns
   eco: round2 slow setup func wns  -0.857 ns      (round 2 repair estimated +0.098)
   eco: round4 slow setup func wns   0.040 ns      (1 capacitance miss left)
   eco: round5 slow setup func wns  -0.863 ns      (after one net buffered at its driver)
   eco: finished after 5 rounds with 1 failing checks, wrote build/zsu/eco/5_route_eco.odb
   fail setup/func/slow_1p08V_125C: -0.86284 ns, gen_lane[0].u_lane.capture_depth[0][84]$_DFF_P_/Q to gen_lane[0].u_lane.u_plane0.gen_sample[2].block_sum_q[10]$_DFFE_PP_/D; 16 of 11244 endpoints miss, by 6.995 ns in all
   fail record: setup_slack_ns -0.86284, recorded as 0.027488; excepted_endpoints 1434, recorded as 1448

The other figures were hold +0.057 ns at the fast corner, clock insertion
2.498 ns, skew 0.456 ns, bank lead 0.133 to 0.223 ns, loop registers
2.871 ns, tie sites 1.387 ns, zero stops 1.608 ns, spares 4.07% and power
59.6 mW.

Causes
------

Three faults of the flow combined, and any one of them can recur in a
rebuild, because placement does not repeat.

The capture word's fan-out was left to the repair commands. Each slope bit
of a stored plane feeds 15 to 18 Booth select gates over 400 to 900 um of
its channel, and each decoded offset digit 20 to 27. ``repair_design``
splits such a net into a serial chain of ``sg13g2_buf_1`` fanout buffers at
one spot, each wiring out to distant loads. On R20's global placement the
chain of ``capture_depth[0][84]`` took 2.5 ns of the 7.5 ns period, and the
chain of a Booth digit 2.1 ns. At R21's fifth ECO round the capture bit's
chain had six stages within 15 um of each other, each driving 0.13 to
0.17 pF, 3.7 ns in all:

::

   capture_depth[0][84]/Q (sdfrbpq_2)  3 loads 0.126 pF  slew 0.414  2.959
   fanout11874 (buf_2)                 3 loads 0.136 pF  slew 0.440  3.509
   fanout12653 (buf_2)                 4 loads 0.140 pF  slew 0.450  4.076
   fanout13198 (buf_2)                 2 loads 0.141 pF  slew 0.453  4.649
   fanout13277 (buf_2)                 2 loads 0.157 pF  slew 0.506  5.236
   fanout13291 (buf_4)                 2 loads 0.155 pF  slew 0.263  5.748
   fanout13297 (buf_1)                 8 loads 0.172 pF  slew 1.085  6.685
   _41818_ (a22oi_1) ... 12 gates ...  block_sum_q[10]/D                9.834

The flow's wire estimates were 1.3 ns optimistic. With the kit's wire RC
the global route promised +0.010 ns for core_clk, and the extraction
before the ECO showed -1.282 ns on the same-pixel loop (``mode_4[2]`` to
``decrement_5[2]``) and -1.188 ns on a plane evaluator
(``u_plane1.gen_sample[0].x_digit_q[1]`` to ``block_sum_q[5]``). The
breakdown on R20 is in ``r20_rc_calibration.rst``: coupling between the
long parallel wires of the channels and the corridor, which the estimate
leaves out, and the slow corner's 1.12 scale. The stage report's
global-route line was also a placement estimate of the global-route
database.

The ECO wrote its last round, not its best. Round 4 was at +0.040 ns with
one capacitance miss, and round 5 made it -0.863 ns. Its repairs timed
every new net with no wire at all (EST-0027), so round 2's repair expected
+0.098 ns and the routed result was -0.857 ns, and each buffer put at a
driver for a capacitance miss added one more stage to the capture chain at
the same spot.

The ECO's -1.452 ns before its first round was the flow's own target on
lane 1's equality net ``_46845_/Y``, as in R20. Placement did not hold the
tie-site and borrow targets.

What changed
------------

* ``flow/evaluator_fanout.tcl`` builds each capture and Booth digit net over
  the kit's fanout limit as a tree of buffers at the centres of its load
  clusters, right after global placement (``r22_*`` gives the result).
* ``flow/rc.tcl`` holds wire RC fitted to R20's extraction, per corner, and
  every estimate of the flow loads it: ORFS through
  ``LAYER_PARASITICS_FILE``, the detailed placement hook, the stage and
  placed reports and the ECO.
* The routed ECO (``flow/eco.tcl``, ``flow/eco_round.tcl``) runs each round
  in a session of its own, ranks each result by its count of failing checks
  and then its worst slack, drops a round that does not improve on the best
  and holds what that round changed, and writes the best round. Nets that a
  round changes or makes are timed on a placement estimate of their own wire
  with the fitted RC. A net still over a slew or capacitance limit gets a
  buffer at the centre of its farther loads, not at its driver.
* Placement holds the tie-site and borrow targets, as the clock tree stage
  and the ECO do.
