R15 and R16: the tie-site reserve
=================================

R14B missed setup by 0.045 ns through the tie option of lane 0, sample 2.
R15 and R16 find the cause in rev A, correct the two project checks that had
called that path safe, and close rev B twice: first with spare drivers in the
rev B ECO on R14's rev A (R15), then with a rev A that keeps the reserve
(R16).

Cause
-----

The failing path enters the tie-option AO21 ``spare_c2w3_ao21`` on its
equality input. ``_46845_`` drives ``revb_depth_equal[2]``, and the AO21
output takes over ``greater_4[2]``, whose only load is ``_46849_``, an
``o21ai_1`` that drives 125 fF of wire to the count-delta registers about
800 um away (1.48 ns at the slow corner). In R14's rev A the equality net
arrived at 6.704 ns and the greater-than net was required at 7.007 ns, so the
AO21 had 0.303 ns.

``check-loop-slack`` had passed R14 with 2.391 ns at the tie sites, for two
reasons:

* It projected a tie site from the required time at the count-delta
  register's D pin, so the 2 ns of logic and wire after the site counted as
  reserve.
* It read build/zsu/final.spef_slow, which ``final.tcl`` wrote with the
  kit's nominal rules. Sign-off extracts with the same rules and reads them
  with a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the
  fast one. Its SPEF of R14B differed from ours in that line and the date
  alone, over the first 400,000 lines that were compared.

Fixes (874fe76)
---------------

* ``final.tcl`` writes the slow and fast SPEF with capacitance units of 1.12
  and 0.88 pF. The hand-off SPEF and Liberty views, ``check-loop-slack``,
  ``check-clock-tree`` and ``revb-paths`` now read the wires that sign-off
  reads.
* ``check-loop-slack`` projects a tie site as the required time on the
  greater-than net, from every path through it, minus the later of the
  equality and greater-than arrivals. ``selftest-loop-slack`` gained a case
  with the equality net of lane 0, sample 1 behind four delay cells, which
  failed at -0.802 ns on R15's database (9aa7f4d) and at +0.558 ns, edge by
  edge, on R16's.
* The rev B ECO times the eight tie sites on rev A before any change. A site
  under 0.8 ns gets a spare OR2 beside the slowest size-1 gate after it on
  its worst path, and the OR2 drives that gate's long wire.

The corrected check on R14's rev A (the same database as R15's)::

   loop_slack: tie site gen_lane[0].u_lane.revb_depth_equal[2]: required 7.007 at _46815_/Y,
     arrival 6.704 (equality) and 6.620 (greater-than), reserve 0.303 ns
   loop_slack: FAIL (loop registers 3.052 ns, tie sites 0.303 ns projected,
     zero stops 1.669 ns projected, 6 of 80 under 1.2 ns)

R15: spare drivers on R14's rev A (874fe76)
-------------------------------------------

R15 is ``make release`` at 874fe76 in R14's clone and build folder. Rev A's
stages up to the routed ECO were reused by their stamps, and the final stage
ran again for the new SPEF.

The rev B ECO gave three sites a driver and used 8 spare cells for the zero
stop and 26 for the tie option, with no router or antenna violation:

::

   revb: tie site gen_lane[0].u_lane.revb_depth_equal[0]: reserve 0.536 ns on rev A, _47546_ (sg13g2_o21ai_1) takes 1.401 ns after it
   revb: tie site gen_lane[0].u_lane.revb_depth_equal[2]: reserve 0.303 ns on rev A, _46849_ (sg13g2_o21ai_1) takes 1.471 ns after it
   revb: tie site gen_lane[0].u_lane.revb_depth_equal[3]: reserve 0.509 ns on rev A, _47615_ (sg13g2_o21ai_1) takes 1.081 ns after it

.. list-table:: R15 results
   :header-rows: 1

   * - check
     - rev A
     - rev B (R15B)
   * - sign-off, ``--record``
     - ``SIGNOFF PASS zsu: 29 passed``
     - ``SIGNOFF FAIL``: slack, on the pending row alone (see below)
   * - sign-off, ``--release``
     - ``SIGNOFF PASS zsu: 30 passed``
     - ``SIGNOFF FAIL``, the same item
   * - func setup, slow
     - +0.113 ns
     - +0.098 ns
   * - project checks
     - FAIL: ``check-loop-slack`` (above); the other checks passed
     - ``check-project-revb`` PASS
   * - ``revb-paths``
     -
     - PASS: tie option +0.500 ns, zero stop +1.903 ns
   * - base-layer XOR
     -
     - PASS on all 8 layers

Both rev B sign-off runs failed only on the stale pending row::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
     zsu_revb:slack:setup/func/slow_1p08V_125C: remove the row

Every other item of the slack check passed (39 of 40). The row was taken out
(70e6598). With the scaled SPEF the project's path check read +0.500 ns at the
endpoint that had failed, where sign-off read +0.098 ns at the worst rev B
endpoint. R15 settled rev B's setup, but its rev A still misses the 1.2 ns
reserve at six of the eight tie sites.

R16: rev A that keeps the reserve (c1344ae)
-------------------------------------------

Spare drivers close rev B, but the 1.2 ns reserve is a target of rev A, so
the routed ECO now holds the tie sites to it (``flow/tie_reserve.tcl``, for
the flow only):

* every path through a greater-than net gets a path delay of
  7.5 - 1.2 - 0.05 ns, which tightens its required time by 1.25 ns;
* each equality net, which drives nothing in rev A, gets 15 fF of load for
  the AO21 input and its wire, and an arrival target at its greater-than
  net's required time, set again from each round's extraction.

R16 is ``make release`` in a clone at c1344ae whose pending list was that
of 70e6598 (empty), on a copy of R14's build folder. The stages up to
detailed routing were R14's, reused by their stamps, and the ECO ran from
R14's router database with 8 threads, beside R15 and a CI run.

.. list-table:: Routed ECO of R16 (slow setup including the flow's path delay targets, fast hold, ECO's own extraction)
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
   * - round 1 (38 min)
     - -0.638
     - -0.011
     - 13, 5, 1
     - 120, 162
   * - round 2 (28 min)
     - -0.003
     - -0.035
     - 3, 1, 0
     - 32, 57
   * - round 3 (32 min)
     - -0.043 (the equality target of lane 0, sample 2)
     - +0.054
     - 0, 0, 0
     - 8, 13
   * - round 4 (22 min)
     - +0.059
     - +0.054
     - 0, 0, 0
     - 1 resized, 0

Round 1 brought every equality net under its target (lane 0, sample 2 from
6.793 to 5.665 ns). Round 4 resized one cell and swapped pins on four, which
the ECO's wire check does not count (see the README). Sign-off's LVS and
routing checks passed on the result.

Rev A ended ``SIGNOFF PASS zsu: 29 passed`` with ``--record`` and
``SIGNOFF PASS zsu: 30 passed`` with ``--release``:

.. list-table:: R16 rev A, sign-off figures (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.115 / +1.557 / +2.170
     - +0.143 / +0.131 / +0.054
   * - shift
     - +2.318 / +4.474 / +5.714
     - +0.142 / +0.131 / +0.054

The release run's ``make check-project`` failed on ``check-loop-slack``,
which projected the tie sites as 874fe76 did, taking the earliest required
time of either edge against the latest arrival of either::

   loop_slack: FAIL (loop registers 3.038 ns, tie sites 1.071 ns projected,
     zero stops 1.669 ns projected, 1 of 80 under 1.2 ns)

At lane 0, sample 2 the greater-than net is required at 6.923 ns on its
falling edge and 7.511 ns on its rising edge, and arrives at 5.538 and
5.852 ns. The old projection took 6.923 - 5.852 ns, a pair that no path
has. Both AO21 inputs are positive unate, so the check now projects each
edge on its own (d1f183e). Run again at d1f183e on R16's database, it
passed::

   loop_slack: PASS (loop registers 3.038 ns, tie sites 1.317 ns projected,
     zero stops 1.669 ns projected, 0 of 80 under 1.2 ns)

The same check at d1f183e still fails R15's rev A (0.362 ns at lane 0,
sample 2). Rev B's real paths agree with the edge-by-edge figures: at lane
1, sample 0 the projection was 1.317 ns and ``revb-paths`` read 0.934 ns
through the AO21 (0.383 ns used).

The rev B ECO found every site at 0.8 ns or more (by its own, earliest-edge
measure: 1.071 ns at lane 0, sample 2), so it added no driver and used 8
spare cells for the zero stop and 23 for the tie option.

.. list-table:: R16 rev B (R16B)
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``--record``
     - ``SIGNOFF PASS zsu_revb: 29 passed`` (runs/revb_signoff.csv)
   * - sign-off, ``--release``
     - ``SIGNOFF PASS zsu_revb: 30 passed``
   * - func setup, slow / typical / fast
     - +0.113 / +1.557 / +2.170 ns
   * - hold, slow / typical / fast
     - +0.139 / +0.131 / +0.054 ns
   * - ``revb-paths``
     - PASS: tie option +0.934 ns (0.383 ns of rev A's slack used), zero
       stop +1.907 ns
   * - base-layer XOR
     - PASS on all 8 layers (Activ with 6,502,352 shapes on both sides)
   * - ``check-project-revb``
     - PASS
   * - rev B ECO
     - 0 router and 0 antenna violations, all 447,475 instances unchanged
   * - frozen, goals
     - no cell added, removed, resized or moved

The hand-off views of both revisions were written, and their checksums are
in doc/integration.rst. At d1f183e on R16's database, ``make check-project``
passed every check, and ``selftest-loop-slack`` saw the check fail on each
of its four damaged copies::

   selftest: loop_slack PASS (failed with: loop_slack: slack -0.293 ns under 1.2 ns: loop register ...)
   selftest: loop_slack_borrow PASS (failed with: loop_slack: slack -0.489 ns under 1.2 ns: zero stop ...)
   selftest: loop_slack_equality PASS (failed with: loop_slack: slack 0.558 ns under 1.2 ns: tie site
     gen_lane[0].u_lane.revb_depth_equal[1] (projected))
   selftest: loop_slack_hook PASS (failed with: loop_slack: FAIL (found 7 revb_count_zero nets, not 8))

Not done
--------

* ``make release`` has not run in one piece from an empty build folder. R16
  continued from R14's router database, and its project checks were run
  again at d1f183e, so release 1.0 is not declared.
* In R16 the tie-site targets acted only in the routed ECO, which spent its
  first round on them (120 cells moved). Since c5e665d the clock tree
  stage repairs toward them too. On one placement of R14's netlist that
  raised the worst tie site after the tree from 1.033 to 1.541 ns, with
  estimated parasitics and setup unchanged at +0.040 ns. No run to GDS has
  used it yet.
