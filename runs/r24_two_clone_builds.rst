R24: two clones, one layout
===========================

R24 is ``make final`` at 487e83d in two clones at different paths
(``/work/p1`` and ``/work/proof2``), each with an empty build folder of its
own, run side by side from 03:52 to 06:30 at the pinned thread count of 6.
A third build (R23's final stage and checks) shared the machine for the
first two hours. The two builds were compared file by file with ``cmp``,
and the two GDS files with ``make compare-build`` (the DEF, then a KLayout
XOR on every layer that either file holds).

Result
------

Every database and netlist of the two builds is the same file:

.. list-table::
   :header-rows: 1

   * - result
     - both builds
   * - ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``
     - same
   * - ``3_place.odb`` (``placed.odb``), ``4_cts.odb`` (``cts.odb``)
     - same
   * - ``5_1_grt.odb``, ``5_route_drt.odb``
     - same
   * - ``5_route.odb`` after the routed ECO, ``6_final.odb``
     - same
   * - ``6_final.def``, ``6_final.v``, ``scan.v``
     - same
   * - ``6_final.spef``
     - same but for its ``*DATE`` line
   * - ``final.gds``
     - XOR empty on every layer (``build_xor.txt``)

The XOR compared 34 layers with their datatypes, from Activ to
prBoundary, and found no polygon on any of them. KLayout's regions drop
text objects, so the labels on TEXT and on the pin datatypes were counted
but not compared; the two DEFs, which hold every pin name, are the same
file.

Both logs report the same figures at every stage, and the routed ECO ran
the same single round in both:

::

   report: func  setup core_clk       wns   0.030 ns  tns     0.000 ns  failing     0 of 11026 endpoints
   report: cts   func  slow setup core_clk       wns   0.010 ns  tns     0.000 ns  failing     0 of 11136 endpoints (placement estimate)
   eco: round0 rank: 2 failing checks {setup, antenna}, worst slack -0.013 ns
   eco: round1 slow setup func wns   0.193 ns  tns     0.000 ns
   eco: round1 fast hold  func wns   0.029 ns  tns     0.000 ns
   eco: round1 rank: 0 failing checks {}, worst slack 0.029 ns
   eco: finished after 1 rounds, wrote round 1 to build/zsu/eco/5_route_eco.odb, 0 failing checks, worst slack 0.029 ns

Before the ECO, the routed database missed setup at one endpoint by
0.013 ns on the extraction and had 20 antenna misses, with no slew or
capacitance miss. The repair before detailed routing had ended at -0.23 ns
of setup on the global-route estimate, so the estimate was 0.22 ns
pessimistic at the worst endpoint here.

Stage times of the first clone (ORFS's own figures; the routed ECO from its
log):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 1 min
   * - placement (global, resize and repair, detailed)
     - 9 min
   * - clock tree
     - 5 min
   * - global route
     - 8 min
   * - repair before detailed routing and detailed route
     - 75 min, 0 violations
   * - routed ECO, one round
     - 40 min
   * - final report and GDS
     - 7 min

What this shows and what it does not
------------------------------------

The fixes of R22 (the scan replacement's order of net removal, the pinned
thread count, the netlist without source paths) and the mirroring in a
session of its own (de82579) make the committed flow rebuild the same
layout in another clone at another path. The two clones differ in the
length of their paths, which R22 found to move the mirroring step when it
ran inside the detailed placement step. Both builds ran with 6 threads. A third
clone, the CI run of c5ab8f1 (whose placement inputs are those of 487e83d),
placed with 8 threads and wrote the same ``placed.odb`` as the first clone;
past placement, no build with another thread count was compared.

R25: the release run on the first clone
---------------------------------------

``make release`` at 487e83d in the first clone reused its final stage
(06:30). Rev A's sign-off with ``--record`` ended ``SIGNOFF PASS zsu: 29
passed``, with setup +0.193 ns and hold +0.029 ns, 862,029 um2 of standard
cells and 59.5 mW, and every project check passed:

::

   clock_tree: PASS (slow PASS: insertion 2.510 ns, skew 0.487 ns, lead 0.169 to 0.274 ns; ...)
   spares: PASS (150 groups, 4.02% of cell area, 0 cells beyond 100 um, 0 groups short of scan flops)
   loop_slack: PASS (loop registers 3.074 ns, tie sites 1.862 ns projected, zero stops 1.758 ns projected, 0 of 80 under 1.2 ns)
   scan_shift: PASS (12 chains, 5397 scan flops, longest 481, 65 or more pattern bits intact on each)

Rev B's base-layer XOR passed on all 8 layers, and its path check passed
with 31 spare cells (tie option +1.442 ns, zero stop +1.869 ns).

Rev A's release run, which ran beside the sign-off, ended ``SIGNOFF FAIL
zsu (not signed off): 29 passed; failed: rtl``. Its RTL comparison left 400
registers and the 16 macro clock pins unmatched, where the sign-off run had
passed the same check on the same netlist (7 of 7 items, 2 of 18,962
points on random cycles). The failing run took a second way in, reading an
optimised copy of the RTL (``read_slang-optimised``), on which 17 RTL
registers found no partner. During that check the machine also ran, by
mistake, two sign-off runs and their DRC decks of an older build from
another checkout, from 06:55 to 07:15, so a time-out of the first way is
the likely cause, but it was not shown. Started again alone on the same
database at 07:25, the release run passed: ``SIGNOFF PASS zsu: 30 passed``,
with the RTL comparison at 7 of 7 items.

Rev B's sign-off with ``--record`` ended ``SIGNOFF PASS zsu_revb: 29
passed``, its release run ``SIGNOFF PASS zsu_revb: 30 passed``, and
``check-project-revb`` passed. ``make release`` itself ends FAIL, because
its own rev A release run failed, so release 1.0.1 waits for a ``make
release`` that passes in one piece.
