R23: closure trial of the changed flow
======================================

R23 took the changed flow from synthesis to the final database in the
development checkout, with 6 threads, while the flow was being committed.
Synthesis, placement, the clock tree and the routes ran with the flow of
ed9f40a (evaluator fan-out trees, the fitted wire RC, the placement
targets), and the routed ECO with the scripts of 09a039b, whose changes
after ed9f40a only move the required-time procedure into a file of its own
and rename the RC file's variables. Its build folder started as a copy of
R20's, and every stage ran again. It is a trial, not a release run: its
synthesis and placement predate the repeatability fixes of R22.

Stage by stage
--------------

Slack is setup at the slow corner in func mode, in ns. The placement, clock
tree and global-route lines of R20 and R21 used the kit's wire RC, those of
R23 the fitted RC. The repair line is the worst slack that the repair
before detailed routing reports on the global-route estimate, with both
corners loaded and the flow's own targets counted. The ECO lines time the
ECO's extraction, including the flow's targets.

.. list-table::
   :header-rows: 1

   * - point
     - R20 (3ab4c78)
     - R21 (4eb36f3)
     - R23
   * - placed, core_clk
     - +0.07
     - not read
     - +0.05
   * - clock tree, core_clk (placement estimate)
     - +0.07
     - not read
     - +0.01
   * - global-route stage report, core_clk (placement estimate)
     - +0.07
     - +0.010
     - +0.010
   * - repair before detailed routing, setup / hold
     - -0.00 / -0.02
     - not read
     - +0.02 / +0.07
   * - ECO before, setup / fast hold
     - -1.563 / -0.049
     - -1.452 / not read
     - +0.058 / +0.042
   * - ECO before, slew / capacitance / antenna misses
     - 19 / 11 / 18
     - not read
     - 1 / 1 / 19
   * - ECO rounds
     - 3
     - 5 (the last written)
     - 1
   * - after the ECO, setup / fast hold
     - +0.027 / +0.056
     - -0.863 / +0.057 (sign-off)
     - +0.074 / +0.014

The routed database now meets timing before the ECO, on the extraction,
where R20 and R21 were 1.5 ns short. The ECO had only design rules and
antennas to repair. It split one net over its slew limit and one over its
capacitance limit (``read_address[7]`` of a lane 1 macro and
``read_data[31]`` of a lane 0 macro) and repaired hold to its margin:

::

   eco: round 1: 2 nets over a slew or capacitance limit split (254 s)
   eco: round 1 repaired, estimated setup 0.058 ns, hold 0.060 ns (fast)
   eco: round 1: 39 cells new or moved, 33 nets changed (wires of 14 removed here, 19 dropped in the repair), 16 new nets
   eco: round1 rank: 0 failing checks {}, worst slack 0.014 ns
   eco: round 1 kept
   eco: finished after 1 rounds, wrote round 1 to build/zsu/eco/5_route_eco.odb, 0 failing checks, worst slack 0.014 ns

The wire count now includes the 19 changed nets whose wires the resizer had
dropped itself, which the ECO of R20 did not count (its third round
reported no net after a hold buffer and a pin swap). The hold repair
expected +0.060 ns at the fast corner and the routed result was +0.014 ns.

Fan-out of the capture word
---------------------------

The capture flops' fan-out was read on R20's placed and routed databases
and on R23's routed one, following buffers to the logic gates. Each lane
has 128 capture bits with 13.2 loads on average:

.. list-table::
   :header-rows: 1

   * - database
     - bits with no buffer
     - one buffer level
     - two levels
     - three levels
   * - R20 placed
     - 49
     - 96
     - 104
     - 7
   * - R20 routed (before the ECO)
     - 49
     - 96
     - 103
     - 8
   * - R23 routed (before the ECO)
     - 46
     - 209
     - 1
     - 0

On R23's extraction, ``capture_depth[0][84]`` of lane 0 reaches its first
select gate through one cluster buffer, 0.41 ns after its Q, and its worst
path to a block sum keeps +2.595 ns. In R21 the same bit took 3.7 ns through
six buffers and missed by 0.863 ns.

::

   capture_depth[0][84]/Q (sdfrbpq_2)  3 loads 0.134 pF  slew 0.439  2.980
   evaluator_fanout8222 (buf_2)        5 loads 0.055 pF  slew 0.188  3.392
   _41818_ (a22oi_1) ... 10 gates ...  slack +2.595

The worst block-sum path of R23 (+0.058 ns) starts at a Booth digit,
``u_plane1.gen_sample[1].x_digit_q[1]`` of lane 0, whose tree is one buffer
deep, but the decode gate after it (``_40162_``, a ``nor2_2``) drives a
serial chain of two ``buf_1`` fanout buffers that repair_design built. The
tree builder does not reach nets behind a decode gate.

Project checks
--------------

R23's final stage ran, and ``make check-project`` passed on its final
database (the flow's checks at 00651ae):

::

   clock_tree: slow PASS (insertion 2.424 ns, skew 0.421 ns, lead 0.175 to 0.259 ns)
   spares: PASS (150 groups, 4.02% of cell area, 0 cells beyond 100 um, 0 groups short of scan flops)
   loop_slack: PASS (loop registers 2.991 ns, tie sites 1.655 ns projected, zero stops 1.636 ns projected, 0 of 80 under 1.2 ns)
   review_checks: sram_hold func fast PASS: SRAM input hold func fast: worst 0.014 ns over 592 timed pins
   check-project: PASS

What was not run
----------------

``signoff`` was not run on R23, and no rev B was made on it. The same flow,
with the repeatability fixes, is built in two clones in R24.
