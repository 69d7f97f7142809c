R13: clock fanout split and the rev B borrow target
===================================================

R13 starts from R12's placement (the placed database is R10's) and reruns
the flow from the clock tree with two changes (d8e1c02). Both runs used 8
threads.

* ``cts_finish.tcl`` copies every clock buffer that drives more than eight
  loads. In R12 the tree builder's root buffer below 16 cloned clock gates
  drove 16 branch buffers against the kit's fanout limit of 8. Each copy
  takes the loads on its side of the median along the wider spread, so the
  tree keeps its depth.
* ``loop_reserve.tcl`` gives each ``revb_count_zero`` borrow the zero stop's
  load (20 fF) and a flow-only path delay target of 6.1 ns from the clock
  tree on, and 6.25 ns in the routed ECO. In rev A the borrow drives
  nothing, so no repair had timed it, and R12 projected 1.106 and 1.178 ns
  of reserve at two sites against 1.2 ns. The loads of ``decrement_5`` that
  the stop will gate are required at 8.06 to 8.21 ns (R12), and the stop
  takes 0.584 ns, so 6.1 ns leaves about 0.15 ns for routing. Sign-off and
  the hand-off SDC never see these lines.

Clock tree
----------

The first trial kept the copies at the root's size (``sg13g2_buf_16``).
The gate above then drove two buffer inputs instead of one, its groups
became the latest, and the balance added 140 delay buffers to match them.
The copies are now sized down so that the gate keeps its load, which gave
the second result below.

.. list-table:: Clock tree stage, slow corner, estimated
   :header-rows: 1

   * - figure
     - R12
     - R13, full-size copies
     - R13
   * - clock nets over a fanout of 8
     - 16
     - 0
     - 0
   * - balance target
     - 2.340 ns
     - 2.436 ns
     - 2.401 ns
   * - delay buffers ahead of early groups
     - 380
     - 520
     - 474
   * - registers' clock arrival
     - 2.268 to 2.468 ns
     - 2.338 to 2.551 ns
     - 2.317 to 2.473 ns

At the clock tree stage the setup slack was +0.010 ns slow and hold +0.050
ns fast (estimated, func), and the borrow targets were met (+0.003 ns on
the worst borrow after the stage's repair).

Route
-----

The repair before detailed routing inserted 402 buffers in the wire split
and left the borrows at +0.006 ns against 6.1 ns. Detailed routing took 23
minutes (14,942, 3,369, 3,169, 63, 0 violations).

Routed ECO
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - round
     - result (ECO extraction, slow setup and fast hold in func mode)
   * - before
     - setup -0.478 ns (TNS -3.22), hold -0.043 ns, 22 slew and 7
       capacitance misses, 20 antenna nets (R12: -0.762 ns, 13 and 9)
   * - 1
     - 10 nets buffered at their driver, 132 cells new or moved, 149 nets
       rerouted, one antenna round. Setup +0.038 ns, hold +0.018 ns, 6 slew
       and 5 capacitance misses
   * - 2, first try
     - 6 nets buffered, 24 cells new or moved. After two antenna rounds one
       net (``net12927``, a scan-enable net from a wire-split buffer to two
       clock gates' SCE pins) kept a Metal3 ratio of 352 against 200, and the
       ECO stopped without writing the round's database
   * - 2, second try
     - resumed from round 1's database with leftover antennas carried to the
       next round. One antenna round cleared them, but setup read -0.446 ns:
       the buffer for ``A_DOUT[31]`` of a depth SRAM had been placed at the
       macro's origin, 684 um from the pin, and loaded it with 174 fF. The
       run was stopped in round 3
   * - 2, third try
     - buffers now go to the driving pin (c0ca4e9). Setup +0.033 ns, hold
       +0.054 ns, 2 slew misses (``B_ADDR[5]`` and ``B_ADDR[7]`` of a depth
       SRAM) and 2 capacitance misses
   * - 3
     - setup -0.010 ns on one plane evaluator path (an ``xnor2_1`` driving
       118 fF), hold +0.054 ns, no slew miss, one capacitance miss at the
       limit (0.30 pF), no antenna
   * - 4
     - one net buffered, setup still -0.010 ns. The round's repairs timed
       the path on placement estimates, where it read +0.081 ns, and left it
   * - 5, first try
     - setup repaired first on the extracted wires (a pin swap, +0.052 ns),
       but repair_design then stopped on RSZ-0074 at a net whose pins had
       changed
   * - 5, second try
     - repair_design skipped in a round without rule misses. The same pin
       swap was made, and the ECO's wire check counted no net with changed
       pins, so the run was stopped before its route
   * - 5
     - (6fa4e2b) pin swaps left out of the first repair, which upsized one
       cell. Setup +0.062 ns, hold +0.174 ns slow and +0.054 ns fast, no
       slew, capacitance, antenna or router violation

Round 1 of R13 ran with the ECO of d8e1c02, which still placed a buffer for
an SRAM driver at the macro's origin (``eco_round1_drive713222``). Rounds 2
and 3 ran with the ECO of c0ca4e9, round 4 with four rounds allowed, and
round 5 with the ECO of 6fa4e2b, each from the database that the round before
had written (``ZSU_ECO_FIRST_ROUND``). A rebuild from scratch runs every
round with the last script in one session, so its database will differ from
R13's. The paths and rule lists of each round are in build/zsu/eco
(paths_round1.txt to paths_round5.txt).

Sign-off of rev A
-----------------

The first ``make signoff`` on R13 failed electrical only because the two
fanout rows of signoff/pending had nothing left under them. It was stopped
during drc, the rows were removed, and ``make signoff`` with ``--record``
was run again from the start. It ended ``SIGNOFF PASS zsu: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (record wrote its 14
figures to runs/signoff.csv). ``make check-project`` then passed, and
signoff/pending is empty.

.. list-table:: Worst slack by mode and corner (ns), setup / hold
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
     - R12, slow / fast
   * - func
     - +0.062 / +0.174
     - +1.478 / +0.112
     - +2.123 / +0.054
     - +0.001 / +0.054
   * - shift
     - +2.657 / +0.173
     - +4.633 / +0.112
     - +5.760 / +0.054
     - +2.691 / +0.054

.. list-table:: Project checks, R13
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure
   * - clock tree
     - PASS
     - slow: insertion 2.474 ns, skew 0.455 ns, lead 0.152 to 0.217 ns.
       Typical: 1.596, 0.281, 0.091 to 0.129. Fast: 1.106, 0.189, 0.068 to
       0.100 (R12 slow: 2.470, 0.563, 0.130 to 0.228)
   * - same-pixel loop
     - PASS
     - loop registers +3.049 ns, tie sites +2.146 ns and zero stops +1.641 ns
       projected after one spare gate (R12: +2.497, +2.514 and +1.106 ns)
   * - spares
     - PASS
     - 150 groups, 4.66% placed and 4.08% final, every cell within 100 um
   * - scan shift
     - PASS
     - 12 chains, 5,397 scan flops, longest 481
   * - review checks
     - PASS
     - SRAM input hold +0.114 ns slow and +0.088 ns fast; the tie bit's AO21
       gates within 85.8 um of every site
   * - four-state, clock-path slew, TopMetal2, placed floorplan
     - PASS
     -

Other figures of the sign-off run: 849,195 um2 of standard cells (56.4% of
the core with the macros, R12: 848,660), 58.9 mW at the typical corner
(clock 25.0 mW), IR drop 0.054% on VSS, clock-pin slew 51 ps, 0 DRC markers
on the main deck, LVS clean.

Rev B on R13 (R13B)
-------------------

``make revb-layout`` on R13's final database (ECO script of dec72d2) took 8
spare cells for the zero stop and 23 for the tie option and rerouted 130
nets with 0 router violations. One rev A net that it reroutes, ``_00374_``,
broke the antenna rule (205.96 against 200), so one shield round gave it the
input of ``spare_k39_inv1`` and routed it again: 0 router and 0 antenna
violations, all 447,698 instances unchanged, 24 tie-option cells. The details
are in revb.rst.

``make signoff-revb`` with ``--record`` ended ``SIGNOFF PASS zsu_revb: 29
passed; not applicable: lock, rebuilt, levels, faults, record`` (lock is not
applicable in the patched copy, and record wrote runs/revb_signoff.csv).
frozen found 0 changes in ports, clock tree, placement, base layers, pins,
outline, TopVia1 and TopMetal1, and the goals found no cell added, removed,
resized or moved.

.. list-table:: Rev B worst slack by mode and corner (ns), setup / hold
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.062 / +0.174
     - +1.478 / +0.112
     - +2.123 / +0.054
   * - shift
     - +2.637 / +0.173
     - +4.621 / +0.112
     - +5.753 / +0.054

Through the rev B gates (``make revb-paths``) the worst setup slack is
+0.744 ns for the tie option and +1.766 ns for the zero stop. Mutants on the
rev B logic: 30 of 30 and 20 of 20 caught. IR drop 0.054%, power 58.7 mW.
Rev B's hand-off views are in build/zsu_revb/handoff and their checksums in
the integration notes. ``make check-project`` was not run on rev B.

Release runs
------------

``signoff run --release`` was run on both databases of R13 after their
recorded sign-offs, each with its own output folder. Rev A ended ``SIGNOFF
PASS zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults``, and
rev B, from the patched copy, ``SIGNOFF PASS zsu_revb: 30 passed; not
applicable: lock, rebuilt, levels, faults``. ``make release``, which rebuilds
both revisions from an empty build folder first, was not run.
