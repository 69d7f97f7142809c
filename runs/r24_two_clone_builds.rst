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
ran inside the detailed placement step. Both builds ran with 6 threads, and
a build with another thread count was not compared beyond placement (R22).
The release run on the first clone's final stage follows in the run table.
