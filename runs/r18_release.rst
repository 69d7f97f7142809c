R18: release run from an empty build folder
===========================================

R18 is ``make release`` at daeb7cf on a fresh clone with an empty build
folder and 8 threads, the first release run that goes from synthesis to both
sign-offs in one piece. It is also the first run to GDS in which the clock
tree stage repairs toward the tie-site targets (c5e665d). A second clone of
the same commit ran beside it with 6 threads (R19) and was stopped after its
second ECO round, at -0.495 ns, to leave the cores to R18.

Rev A
-----

.. list-table:: Stage times and figures of R18 (estimated parasitics up to global route, ECO's own extraction after)
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis
     - 1 min
     - 38,047 cells, as in R14 and R16
   * - floorplan, placement
     - 8 min
     - placed setup -0.00 ns (R14: +0.23 ns)
   * - clock tree
     - 4 min
     - setup 0.000 ns, fast hold +0.060 ns
   * - global route
     - 5 min
     - setup +0.010 ns, fast hold +0.060 ns
   * - detailed route
     - 76 min
     - 0 router violations
   * - routed ECO
     - 85 min
     - three rounds, below
   * - final stage
     - 8 min
     - GDS, SPEF at three corners, layout picture

The tie-site targets entered the clock tree stage's setup repair, where
every equality net already arrived within its target (the closest, lane 1,
sample 1, by 0.032 ns). Routing moved them apart. At lane 0, sample 2 the
target fell from 6.260 ns at the clock tree to 5.232 ns in the ECO's
extraction, because the wire after the site grew, and the arrival rose from
5.821 to 6.451 ns, which set the ECO's starting figure:

.. list-table:: Routed ECO of R18 (slow setup including the flow's path delay targets, fast hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - hold (ns)
     - slew, capacitance, antenna misses
     - cells new or moved, nets rerouted
   * - detailed route
     - -1.218
     - -0.068
     - 13, 9, 15
     -
   * - round 1 (28 min)
     - -0.505
     - -0.007
     - 3, 4, 0
     - 194, 360
   * - round 2 (29 min)
     - +0.036
     - +0.048
     - 1, 1, 0
     - 19, 25
   * - round 3 (29 min)
     - +0.048
     - +0.050
     - 0, 0, 0
     - 3, 5

The ECO took three rounds where R16's took four, and moved no net onto the
held list. At its end every equality net arrived 0.18 to 1.79 ns ahead of its
target.

Rev A ended ``SIGNOFF PASS zsu: 29 passed`` with ``--record`` and
``SIGNOFF PASS zsu: 30 passed`` with ``--release``:

.. list-table:: R18 rev A, sign-off figures (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.048 / +1.661 / +2.237
     - +0.197 / +0.136 / +0.050
   * - shift
     - +2.917 / +4.768 / +5.830
     - +0.197 / +0.136 / +0.050

Cell area is 853,341 um2 (56.5% of the core), power 60.3 mW at the typical
corner on the bench workload, static IR drop 0.048% (0.58 mV), and the
clock-pin slew 106 ps. The project checks passed except one:

::

   loop_slack: PASS (loop registers 2.663 ns, tie sites 1.526 ns projected,
     zero stops 1.611 ns projected, 0 of 80 under 1.2 ns)
   clock_tree: slow FAIL (insertion 2.596 ns, skew 0.520 ns, lead 0.148 to 0.308 ns:
     bank lead outside 0 to 0.3 ns)
   clock_tree: lead 0.308 ns at gen_lane[0].u_lane.gen_bank[0].gen_depth[1].u_depth.u_macro/A_CLK

Bank lead
~~~~~~~~~

The specification's bank lead is 0 to 0.3 ns. At the slow corner the two
depth macros of lane 0 in the west half of channel 1 lead their 32 capture
flops by 0.307 and 0.308 ns, 8 ps over. The typical and fast corners are
within the window (0.086 to 0.186 and 0.062 to 0.134 ns), as are insertion
delay (2.596 ns) and skew (0.520 ns). Sign-off's setup and hold passed on
every path of these macros, so the miss costs no timing, but the target is
not met.

The clock tree stage left that bank copy at 0.234 to 0.237 ns, above the
0.18 ns aim because it adds whole delay stages, and the routed wires added
about 0.07 ns. R16's final database had 0.157 to 0.259 ns. The clock tree
stage measures the leads only on estimated wires and nothing after it
checks them, so a rebuild can land either side of 0.3 ns. The fix that
follows is to measure the leads in the routed ECO from its extraction and
trim a bank copy that is over the window. It has not been made or run.

Rev B
-----

The release run's rev B stopped in the metal-only ECO on an antenna
violation. The ECO took the reset of the two TIE_FAIL flops of group k3
from net9756, the net of the core reset tree whose driver was nearest. That
net also reaches fanout9756 and two flops, 220 to 300 um north of them, and the
router, which routes a touched net again from scratch, gave it a Metal2 run
whose area is 244 times the gate area at fanout9756/A (limit 200). Two
shield rounds put spare inverters on the net near that buffer, but neither
joined the failing Metal2 piece, and the ECO stopped as it must::

   revb: shield round 2: router violations 0, antenna violations 1 (3646 s)
   Error: revb.tcl, 834 1 nets break antenna rules, see build/zsu_revb/revb_antennas.log

The ECO now takes the reset from the net whose pins, with the new flop, span
the least wire (d7aed41). On R18 it chose net9752 and net9750, each about
100 um across with the flop. R18B is ``make release-revb`` at d7aed41 in the
same clone, on R18's rev A. Its ECO routed 132 nets with no router or
antenna violation in one pass (22 min) and left all 446,549 instances as
they were.

.. list-table:: R18B
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``--record``
     - ``SIGNOFF PASS zsu_revb: 29 passed`` (runs/revb_signoff.csv)
   * - sign-off, ``--release``
     - ``SIGNOFF PASS zsu_revb: 30 passed``
   * - func setup, slow / typical / fast
     - +0.049 / +1.660 / +2.237 ns
   * - hold, slow / typical / fast
     - +0.197 / +0.136 / +0.050 ns
   * - ``revb-paths``
     - PASS: tie option +1.194 ns (0.860 ns less than rev A there), zero
       stop +1.835 ns (1.138 ns less)
   * - base-layer XOR
     - PASS on all 8 layers (Activ with 6,499,430 shapes on both sides)
   * - spare cells
     - zero stop 8, tie option 23, no spare driver (worst tie site 1.526 ns
       on rev A by the ECO's measure)
   * - ``check-project-revb``
     - FAIL on ``check-clock-tree`` alone (rev A's tree, the same bank lead);
       four-state, clock slew, spares, TopMetal2, scan shift and SRAM input
       hold passed

Both revisions' hand-off views were written, and their checksums are in
doc/integration.rst.

Not done
--------

* ``make release`` at daeb7cf ended FAIL: rev A's ``check-clock-tree``
  missed the bank lead by 8 ps and rev B stopped on the antenna rule. Rev B
  was made again by ``make release-revb`` at d7aed41, so no single make
  command has yet produced both revisions with every check passing, and
  release 1.0 is not declared.
* The bank lead is not measured or trimmed after the clock tree stage. No
  fix has been written or run.
* R18B's antenna result depends on the reset nets that the ECO chose on
  this database. The shield rounds, which failed twice on the first try,
  are unchanged.
