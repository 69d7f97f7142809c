R29: release 1.1's layout from two clones
=========================================

``make final`` ran at 08a3bc2 in two clones side by side, at the pinned
thread count of 6, from 15:25 to 17:18. The second clone (``/work/c2``)
started from an empty build folder. The first (``/work/c1``) reused the
synthesis, floorplan and placement of an earlier build of 2b4ed35, whose
inputs for those stages are the same files, and ran the clock tree and every
later stage. Nothing else ran on the machine but the clock tree checks of a
review, at two threads.

Stage times of the second clone, from ORFS's logs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage
     - time
   * - synthesis and floorplan
     - 1 min
   * - placement, with the tie merge
     - 7 min
   * - clock tree
     - 5 min
   * - global route
     - 6 min
   * - pre-route repair and detailed route
     - 52 min, 0 violations
   * - routed ECO, one round with two antenna passes
     - 37 min
   * - final database, GDS and parasitics
     - 5 min

The two clones wrote the same files
-----------------------------------

``make compare-build OTHER=/work/c2`` in the first clone ended
``compare-build: PASS``: the final DEF, the GDS and the three SPEF files are
the same files. The synthesized netlist, the placed, clock tree and final
databases and the scan netlist are the same files too (``cmp``). The GDS now
carries no dates and the SPEF a fixed date line, so no XOR was needed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256 (first 16 digits), both clones
   * - ``final.def``
     - ``233085e78ee31a90``
   * - ``final.gds``
     - ``baa68502f85729bc``

Routed ECO
----------

The ECO's extraction of the routed database before the ECO::

   eco: round0 slow setup func wns  -0.207 ns  tns    -0.207 ns
   eco: round0 fast hold  func wns   0.014 ns  tns     0.000 ns
   eco: round0 slew violations 1, capacitance violations 0
   eco: round0 antenna violations 21
   eco: round0 bank leads 0.100 to 0.275 ns (slow), 0 bank gates to delay

The one setup miss ran from ``x_digit_q[0]`` of lane 0's stored plane 1
evaluator to its ``block_sum_q[9]``, through an ``sg13g2_xnor2_1`` that drove
0.155 pF with 1.98 ns of slew (the slew miss), and it was launched 0.35 ns
after its capture flop was clocked. One round repaired it::

   eco: round 1 repaired, estimated setup 0.196 ns, hold 0.081 ns (fast)
   eco: round1 slow setup func wns   0.198 ns  tns     0.000 ns
   eco: round1 fast hold  func wns   0.014 ns  tns     0.000 ns
   eco: round1 slew violations 0, capacitance violations 0
   eco: round1 antenna violations 0
   eco: finished after 1 rounds, wrote round 1 to build/zsu/eco/5_route_eco.odb, 0 failing checks, worst slack 0.014 ns

The round put in 18 hold buffers, and estimated the fast hold at +0.081 ns.
The extraction after the reroute read +0.014 ns, at lane 1's depth macro 0
(``B_DIN[11]``, from ``u_tile_engine.load_depth_data[11]``), the same figure
as before the round. The ECO's 0.08 ns hold margin therefore did not reach
that pin: its estimate of the path differs from the extraction by about
0.07 ns, and the cause was not found. The bank clocks now hang from the
taps, and that macro is clocked 0.036 ns after the launching flop at the
fast corner, where in R24 the banks led.

Sign-off and the project checks of this layout are in the record of the
release run (R30).

A CI rehearsal of ``.ci/run`` on a fresh clone of a646a05, with CI set and an
empty HOME, passed in 14 minutes. It placed with 8 threads and wrote the
same placed database as R29 (6 threads), file for file.
