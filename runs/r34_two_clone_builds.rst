R34: release 1.2's layout from two clones
=========================================

``make final`` ran at f4400c6 in two clones side by side, at the pinned
thread count of 6, from 00:58 to 03:15. The second clone (``/work/d2``)
started from an empty build folder. The first (``/work/d1``) started from a
copy of R30's build folder (the layout of R29), whose inputs up to detailed
routing are the same files, so it ran the routed ECO and the final stage
only (00:59 to 02:06). Beside them ran the extra-rule DRC of release 1.1
(R32, two to four KLayout processes), the ECO trial of R33 until 01:00 and a
rerun of rev B's ECO on R30's rev A.

Stage times of the second clone, from its ORFS logs' times:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - stage
     - time
   * - synthesis and floorplan
     - 2 min
   * - placement, with the tie merge
     - 6 min
   * - clock tree
     - 4 min
   * - global route
     - 6 min
   * - pre-route repair and detailed route
     - 50 min, 0 violations
   * - routed ECO: round 0, round 1 (32 min, two antenna passes) and round
       2 (22 min, one antenna pass)
     - 62 min
   * - final database, GDS and parasitics
     - 6 min

The two clones wrote the same files
-----------------------------------

``make compare-build OTHER=/work/d2`` in the first clone ended
``compare-build: PASS``. The synthesized netlist, the placed, clock tree and
final databases and the scan netlist are the same files too (``cmp``). The
placed database is R29's file: release 1.2 changes nothing before the routed
ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256 (first 16 digits), both clones
   * - ``synth.v``
     - ``fc4a052a35de2278``
   * - ``placed.odb``
     - ``3c1011c5f898e747``
   * - ``cts.odb``
     - ``16797201b1b6a608``
   * - ``final.odb``
     - ``2eb6e81aea8437d3``
   * - ``scan.v``
     - ``33b1115f133325c7``
   * - ``final.def``
     - ``e7dbd3c09b67447f``
   * - ``final.gds``
     - ``878103d71216a44e``
   * - ``final.spef_slow``
     - ``8e19b53ed17f15cb``
   * - ``final.spef_typ``
     - ``1b3f48182e6ace4b``
   * - ``final.spef_fast``
     - ``e3e2df88ed8fcd19``

Routed ECO
----------

Both clones' ECO logs hold the same lines. On the ECO's extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - round 0
     - round 1
     - round 2 (kept)
   * - setup, slow
     - -0.207 ns
     - +0.196 ns
     - +0.183 ns
   * - hold, fast (func and scan)
     - +0.014 ns
     - +0.041 ns
     - +0.076 ns
   * - hold, slow
     - +0.118 ns
     - +0.158 ns
     - +0.241 ns
   * - least SRAM input hold
     - +0.014 ns, 19 pins under 0.07 ns
     - +0.041 ns, 1 pin (lane 1 depth macro 1 ``B_DIN[2]``)
     - +0.079 ns, none
   * - failing checks of the rank
     - setup, sram_hold, slew, antenna
     - sram_hold
     - none
   * - bank leads, slow
     - 0.100 to 0.275 ns
     - 0.102 to 0.273 ns
     - 0.102 to 0.273 ns

Round 1 added 79 cells (21 hold buffers among them) and round 2 four hold
buffers. These are the figures of R33's trial on the same routed database.

Checks run on the first clone's layout
--------------------------------------

These ran after ``make final`` and are not a sign-off; ``make release`` has
not run on this layout yet.

* ``signoff run signoff/zsu.toml --only timing`` (own ``--out``): every
  timing check passed, setup +0.183 ns and hold +0.079 ns, 23,810 endpoints.
* ``signoff run signoff/zsu.toml --only size,placement,power,ir,goals`` (own
  ``--out``): size, placement, power and ir passed. Power 45.375 mW at the
  typical corner on the bench workload (goal 46.0), 766,040 um2 of standard
  cells (goal 790,000), utilization 53.94%, IR drop 0.039% (0.468 mV). The
  goals check itself ended ``ERROR``, because that partial run measured no
  bench figure (``bench_pairs_per_kcycle``); its other three items passed.
* ``scripts/review_checks.tcl`` (SRAM input hold, bound 0.05 ns), rev A:

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - mode
       - slow
       - typical
       - fast
     * - func
       - +0.241 ns
       - +0.168 ns
       - +0.079 ns
     * - shift
       - +0.241 ns
       - +0.168 ns
       - +0.079 ns

* ``make revb-layout`` (4 threads, 20 min): rev B used 8 and 23 spare cells,
  the router left no violation and no antenna, every instance is unchanged,
  and none of the 1,130 nets into an SRAM input was rerouted
  (``build/zsu_revb/revb_sram_nets.txt``). Its SRAM input hold, by the same
  script on rev B's database and parasitics:

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - mode
       - slow
       - typical
       - fast
     * - func
       - +0.243 ns
       - +0.167 ns
       - +0.081 ns
     * - shift
       - +0.244 ns
       - +0.167 ns
       - +0.081 ns

* Sign-off's drc with the kit's extra rules (``--only drc``, a copy of each
  revision's configuration with ``extra_rules = true``, own ``--out``), on
  the first clone's rev A and rev B, side by side from 03:20 with little
  else running after 04:15. By 05:27 these runs had ended with no marker on
  either revision, times from the runs' start at 03:26:

  .. list-table::
     :header-rows: 1
     :widths: 50 25 25

     * - group
       - rev A
       - rev B
     * - LU.d
       - 15 min, 0
       - 16 min, 0
     * - LU.a
       - 18 min, 0
       - 18 min, 0
     * - main deck (wells, front end, back end)
       - 31 min, 0
       - 32 min, 0
     * - 88 metal, via, fill and slot rules
       - 34 min, 0
       - 35 min, 0
     * - LU.d1
       - 47 min, 0
       - 47 min, 0
     * - 179 front-end, device, pad and seal rules
       - 2 h 0 min, 0
       - 2 h 0 min, 0

  LU.c with LU.c1 was still running,
  and LU.c cannot end before this session does (about 4 hours in R32). These
  runs are no sign-off of release 1.2; its ``make release`` runs them again.
