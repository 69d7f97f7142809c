R14: release run from an empty build folder
===========================================

R14 is ``make release`` on a clean clone of the repository with an empty
build folder and 8 threads. It rebuilds rev A from synthesis, places it
afresh (R13 reused R10's placement), and then runs rev A's sign-off with
``--record``, rev A's ``--release`` run and all of rev B side by side
(3d42331).

First try (3d42331)
-------------------

.. list-table:: Stage times and figures, first try
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis
     - 1 min
     - 38,047 cells, as in R13
   * - floorplan, placement
     - 5 min
     - placed setup +0.23 ns (R10's placement: +0.30 ns), estimated
   * - clock tree
     - 3 min
     - setup -0.010 ns (R13: +0.010 ns), estimated
   * - global route
     - 5 min
     - setup -0.010 ns, fast hold +0.070 ns, estimated
   * - detailed route
     - 54 min
     - 0 router violations
   * - routed ECO
     - stopped after 6 min
     - before: setup -1.120 ns, fast hold -0.040 ns, 7 slew, 6 capacitance
       and 17 antenna misses (extracted)

The ECO's first setup repair stopped with RSZ-0074 on ``net11573``
("found route to 1 pins, expected 4"). The resizer builds a buffer tree from
the incremental router's routes, which the router loads from the database's
guides. Once a repair has resized a cell, a pin can sit outside the global
route cells of its net, and any later tree on that net misses it. R13 round 5
stopped the same way in repair_design on ``_18654_``.

Five trials on the first try's routed database, each up to the end of the
ECO's first round of repairs, found the cause:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - catch the error and repair again
     - stops again on the same net
   * - setup repair without buffering
     - stops on the same net, so the tree comes from another move
   * - the net and its cells set dont_touch
     - stops on the same net
   * - setup repair without buffer removal
     - ends at +0.030 ns with 32 resized cells, but repair_design after it
       stops on ten other nets next to resized cells
   * - repair_design ahead of the setup repair, and no buffer removal
     - round 1 repaired to +0.090 ns (estimated) with no stop

The ECO now runs repair_design before any resize, leaves buffer removal out
of its setup repairs (it ignores dont_touch), and holds any net that still
stops a repair, with its cells, for the rest of the round (de3c111).

Second try (de3c111)
--------------------

``make release`` was run again in the same clone and build folder. Only the
ECO's inputs had changed, so every stage ahead of it was reused by its stamp
and the run went on from the router's database.

.. list-table:: Routed ECO of the second try (slow setup, fast hold, ECO's own extraction)
   :header-rows: 1

   * - after
     - setup (ns)
     - hold (ns)
     - slew, capacitance, antenna misses
     - cells new or moved, nets rerouted
   * - detailed route
     - -1.120
     - -0.040
     - 7, 6, 17
     -
   * - round 1 (30 min)
     - -0.598
     - +0.006
     - 13, 6, 2
     - 111, 129
   * - round 2 (23 min)
     - -0.042
     - -0.006
     - 3, 2, 0
     - 28, 25
   * - round 3 (23 min)
     - +0.113
     - +0.053
     - 0, 0, 0
     - 11, 13

Round 1 estimated +0.090 ns after its repairs and read -0.598 ns once its
new wires were extracted. The worst path then ran through the
``capture_depth`` fanout buffers (``sg13g2_buf_1`` driving 0.12 to 0.17 pF).
The ECO took three rounds, against five in R13, and no run was resumed.

Rev A
-----

Rev A of R14 ended ``SIGNOFF PASS zsu: 29 passed`` with ``--record``
(runs/signoff.csv) and ``SIGNOFF PASS zsu: 30 passed`` with ``--release``.
``make check-project`` passed, and all 11 hand-off views were written.

.. list-table:: Rev A, sign-off figures (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.113 / +1.557 / +2.170
     - +0.138 / +0.131 / +0.053
   * - shift
     - +2.318 / +4.474 / +5.714
     - +0.138 / +0.131 / +0.053

The project checks read:

::

   clock_tree: PASS (slow PASS: insertion 2.439 ns, skew 0.473 ns, lead 0.162 to 0.264 ns;
     typ PASS: insertion 1.578 ns, skew 0.293 ns, lead 0.098 to 0.157 ns;
     fast PASS: insertion 1.109 ns, skew 0.209 ns, lead 0.071 to 0.108 ns)
   loop_slack: PASS (loop registers 3.191 ns, tie sites 2.391 ns projected,
     zero stops 1.845 ns projected, 0 of 80 under 1.2 ns)
   spares: PASS (150 groups, 4.08% of cell area, 0 cells beyond 100 um, 0 groups short of scan flops)
   scan_shift: PASS (12 chains, 5397 scan flops, longest 481, 65 or more pattern bits intact on each)
   review_checks: sram_hold func fast PASS (worst 0.081 ns over 592 timed pins, 2800 tied)

Cell area is 850,796 um2 (56.4% of the core), power 59.3 mW, IR drop 0.046%
(0.557 mV on VDD), clock-pin slew 83 ps, and the mutant scores are 100% and
95%. The pins are those of R13, as ``scripts/pin_table.tcl`` on R14's final
database printed the same rows.

Rev B
-----

The rev B ECO on R14 used 8 spare cells for the zero stop and 23 for the tie
option, with no router or antenna violation and no antenna shield. The
base-layer XOR passed on all 8 layers (``base_xor: PASS (8 base layers
match)``, Activ with 6,502,382 shapes on both sides),
``make check-project-revb`` passed, and ``make revb-paths`` passed with
+0.474 ns through the tie option and +2.090 ns through the zero stop.

Sign-off did not pass. ``make signoff-revb`` with ``--record`` ended
``SIGNOFF FAIL zsu_revb: 28 passed; failed: slack``, and the ``--release``
run failed on the same item::

   fail setup/func/slow_1p08V_125C: -0.044516 ns (at least 0),
     gen_lane[0].u_lane.mode_4[1]$_DFFE_PP_/Q to gen_lane[0].u_lane.decrement_5[2]$_DFFE_PP_/D;
     2 of 11246 endpoints miss, by 0.08461 ns in all

The path runs through the tie-option gate ``spare_c2w3_ao21`` (0.26 ns)
into ``_46849_``, an ``o21ai_1`` that drives 125 fF of rev A wire
(1.48 ns). Every other figure matches rev A: hold +0.052 ns fast, typical and
fast setup as in rev A, frozen and goals with no change, mutants 100% and
100%.

The project's path check read +0.474 ns on the same path, 0.52 ns more than
sign-off. Two faults of the project's checks explain it, and both make them
optimistic:

* ``revb_paths.tcl`` and ``loop_slack.tcl`` read build/zsu/final.spef_slow,
  which ``final.tcl`` writes with the kit's nominal rules. Sign-off scales
  capacitance by 1.12 at the slow corner, and the path above has three
  nets of 112 to 243 fF. Stage by stage, sign-off's delays are 10 to 12%
  longer.
* ``loop_slack.tcl`` projects a tie site's reserve as the required time at
  the count-delta register minus the arrival at the tie-site net, so the
  logic between them (here ``_46849_``, ``wire12962`` and ``_46850_``, about
  2 ns) counts as reserve. Its 2.391 ns for the tie sites of R14 is not the
  reserve that the spare gate can use, which was 0.881 ns at this endpoint on
  the nominal parasitics.

Neither check was changed or rerun after this run.

Not done
--------

* R14B is not signed off, so release 1.0 is not declared. R13 and R13B
  remain the last pair in which both revisions pass, and the hand-off
  checksums in doc/integration.rst are theirs.
* ``make release`` did not run in one piece from an empty build folder: the
  second try reused the first try's stages up to detailed routing by their
  stamps.
