R8: first full pass to GDS and the complete sign-off
====================================================

R8 continues from the R7 placement (frozen outline, 53.0%) with the clock
tree of commit 4bbe092 and the route and ECO stages of commit bab6574, on 8
threads, and ends in ``make signoff``: the final stage, GDS, the complete
``signoff run signoff/zsu.toml`` in func and shift mode, the project checks
and the hand-off views.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - clock tree
     - 273 buffers at far clock pins of 163 nets, 2,317 delay buffers ahead of
       early leaves, latest sink 2.877 ns with the routed-layer wire model.
       Neither bank needed a delay.
   * - global route
     - no overflow, 1 antenna net left after repair
   * - repair before detailed route
     - 50 slew and 27 capacitance misses on global-route wires, 629 hold and
       17 setup endpoints. After repair and a second global route: 24 slew
       and 5 capacitance misses, func setup -0.21 ns and hold -0.04 ns
       (estimated). An incremental route of the repaired nets ended in
       GRT-0116 (congestion) on the first attempt, so the design is routed
       globally again instead.
   * - detailed route
     - 14,620, 3,414, 2,872, 98, 10, 10, 0 violations; 3,486,621 um of wire,
       351,895 vias; 40 minutes for the whole step, repair included; 22
       antenna nets after it
   * - routed ECO
     - before: setup -1.306 ns (slow, TNS -25.46 ns), hold -0.065 ns slow and
       -0.149 ns fast, 22 antenna nets. 344 cells new or moved, 427 nets
       rerouted, two antenna rounds. After: setup -1.146 ns (TNS -4.96 ns),
       hold +0.140 ns slow and -0.006 ns fast, no antenna net, no router
       violation. 32 minutes.

Sign-off
--------

``SIGNOFF FAIL zsu (not signed off): 26 passed; failed: drc, slack,
electrical, record``. Each failure stands in signoff/pending. The electrical
check also fails on five scan inputs that reach their first flop with no
input buffer. A second complete run on the same database with ``--record``
gave the same figures and wrote runs/signoff.csv (14 figures).

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -1.146
     - +0.140
   * - func
     - typical
     - +1.545
     - +0.108
   * - func
     - fast
     - +2.162
     - -0.006
   * - shift
     - slow
     - +2.047
     - +0.140
   * - shift
     - typical
     - +4.320
     - +0.108
   * - shift
     - fast
     - +5.606
     - -0.006

The setup miss is one net::

   12    0.591    3.711    2.732    6.900 ^ fanout14228/X (sg13g2_buf_1)
    3    0.345    1.917    3.003    9.904 v _45722_/Y (sg13g2_nor2b_2)
                                  -1.146   slack (VIOLATED)

A ``sg13g2_buf_1`` fans the sample-position register out to the eight
sample evaluators of both lanes over 591 fF. The ECO repairs design rules
with ``-match_cell_footprint``, so it could neither upsize that buffer nor
the ones like it, and the slow-corner slew and capacitance misses
(57 and 17 pins) are the same nets. The hold miss is one SRAM B_DIN pin by
6 ps at the fast corner. The two DRC markers are NW.b1 at the top corners of the
two depth2 macros: corridor cells stand in the row 2.1 um above the macro
edge (an o21ai_1 at x = 743.52 um in the west, an inv_2 and a fill_2 at
x = 1,625 um in the east). The PWell between their NWell and the macro's is
probably what the rule measures; that was not confirmed in the marker database.

Other figures of the run: 57,077 placed cells in 909,455 um2 (58.1% of the
core with the macros), 67.5 mW at the typical corner on the bench workload,
of which 33.7 mW is clock power, and 0.14% (1.68 mV) static IR drop with the
grid fed only at the 150 um strap crossings. LVS, routing, antennas,
equivalence, crossings, gate-level simulation and the clock-pin slew limit
pass.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure
   * - four-state simulation
     - PASS
     - 0 unknown samples of 6 control outputs
   * - clock tree
     - FAIL
     - slow: insertion 2.732 ns, skew 0.782 ns, lead -0.051 to 0.306 ns.
       Typical: 1.849, 0.561, -0.069 to 0.198. Fast: 1.342, 0.436, -0.067
       to 0.147
   * - clock-path slew
     - PASS
     - the SDC sets no clock-path limit
   * - spares
     - PASS
     - 150 groups, 4.70% placed and 3.81% final, every cell within 100 um
   * - same-pixel loop
     - PASS
     - +2.072 ns at the loop registers, +2.022 ns projected at the tie sites
   * - TopMetal2
     - PASS
     - no shape
   * - scan shift
     - PASS
     - 12 chains, 5,365 flops, longest 478
   * - placed floorplan
     - PASS
     - 53.0% utilization, macros, keep-outs, pins, layers, chains

The flops span 1.951 to 2.732 ns at the slow corner, so the skew miss lies
in the flop branches, not only in the macro lead.

What follows
------------

* Repair design rules in the routed ECO without footprint matching, so that
  weak fanout buffers can be upsized. A trial of that on the R8 database is
  recorded as R8b.
* Widen the macro halo where corridor rows meet a macro corner, to clear
  the NW.b1 markers.
* Bring the flop spread of the tree under 0.45 ns, and the bank lead into
  its window at every corner.

R8b: the ECO without footprint matching
---------------------------------------

The routed ECO was run a second time on the R8 database (4 threads, outside
the make flow), with ``repair_design`` and setup repair free to change cell
footprints. It found 43 slew and 48 capacitance misses, inserted 14 buffers
and resized 8 cells, added 9 hold buffers, rerouted 51 nets and needed one
antenna round (37 minutes). Extracted again:

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R8b
   * - setup, func, slow
     - -1.146 ns (TNS -4.96)
     - -1.458 ns (TNS -8.58)
   * - hold, fast
     - -0.006 ns
     - +0.023 ns
   * - hold, slow
     - +0.140 ns
     - +0.183 ns

Hold closed, but setup got worse. The repair times the nets it creates with
no wire parasitics (EST-0027), so buffers that looked right before routing
were slower once routed and extracted. A repair that estimates the new
nets from their global route, and a second extraction round, are the next
steps. R8b was not signed off, and the flow keeps the R8 ECO.
