R20: release 1.0
================

R20 is ``make release`` at 3ab4c78 on a fresh clone with an empty build
folder and 8 threads. It rebuilt rev A from synthesis, made rev B from it,
signed off both with ``--record`` and ``--release``, ran the project checks
of both, the base-layer XOR and rev B's path check, and wrote every view. It
ended ``release: PASS``, the first single make command to do so, and its
commit is release 1.0.

Bank lead trim
--------------

R18 missed the bank lead by 8 ps: the clock tree stage, which sets the banks
on estimated wires, left lane 0's bank copy in the west half of channel 1 at
0.234 to 0.237 ns, and the routed wires took it to 0.308 ns. The routed ECO
now measures every bank copy's lead on its own extraction at the slow
corner, counts a copy over 0.28 ns as a failing check, and puts one
``sg13g2_buf_2`` in front of that copy's gate in the next round, unless its
least lead would fall below 0.03 ns (3ab4c78). The lead procedures moved to
``flow/clock_procs.tcl``, which the clock tree stage and the ECO share.

The trim was tried first on R18's final routed database (R18T), with the
ECO script of 3ab4c78 and 6 threads. The ECO found nothing else failing and
spent one round on the two bank copies of lane 0's bank 0:

::

   eco: before bank gate ...u_clock_gate.u_cell_channel2_west leads 0.287 to 0.291 ns, over 0.28 ns
   eco: before bank gate ...u_clock_gate.u_cell_channel1_west leads 0.307 to 0.308 ns, over 0.28 ns
   eco: before bank leads 0.148 to 0.308 ns (slow), 2 bank gates to delay
   eco: round1 bank leads 0.148 to 0.269 ns (slow), 0 bank gates to delay

.. list-table:: R18T, one ECO round on R18's final database (ECO extraction)
   :header-rows: 1

   * - after
     - slow setup (ns)
     - fast hold (ns)
     - bank lead, slow (ns)
   * - R18's ECO
     - +0.048
     - +0.050
     - 0.148 to 0.308
   * - trim round
     - +0.052
     - +0.034
     - 0.148 to 0.269

The later macro clocks cost SRAM input hold. At lane 0's bank 0 it fell to
+0.010 ns in the round's estimate, below the ECO's 0.05 ns margin, so the
hold repair put 6 hold buffers in (``B_DIN`` pins), and the extraction after
the reroute showed +0.034 ns. One antenna round followed the reroute.

After R20, the trimmed database was taken through the final stage, sign-off
and the project checks with ``make signoff`` at 5dd8a7b, in a copy of R18's
build folder whose routed result was replaced by R18T's. The copy's clock
tree stamp was rewritten by hand with the sums of 3ab4c78's clock tree
scripts, because that commit only moved procedures between them, so that
the stage did not run again. The ECO stage ran again on the trimmed
database, found nothing failing and copied it. Sign-off passed 29 checks
and failed one, ``record``, because runs/signoff.csv holds R20's figures
(``excepted_endpoints: 1442, recorded as 1448``). Func setup was +0.052,
+1.661 and +2.237 ns and hold +0.098, +0.136 and +0.034 ns at the slow,
typical and fast corners. Every project check passed (lines shortened):

::

   clock_tree: PASS (slow PASS: insertion 2.596 ns, skew 0.512 ns, lead 0.148 to 0.269 ns; ...)
   review_checks: sram_hold func fast PASS (worst 0.034 ns over 592 timed pins)
   loop_slack: PASS (loop registers 2.663 ns, tie sites 1.526 ns projected, zero stops 1.611 ns projected)
   check-project: PASS

R18T was not made into a release, and rev B was not made on it. R18's own
records stand as they were.

Rev A
-----

.. list-table:: Stage times and figures of R20 (estimated parasitics up to global route, ECO's own extraction after)
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis
     - 1 min
     - 38,047 cells, as in R14 to R18
   * - floorplan, placement
     - 6 min
     - placed setup +0.07 ns
   * - clock tree
     - 4 min
     - setup +0.07 ns, fast hold +0.06 ns
   * - global route
     - 4 min
     - setup +0.07 ns, fast hold +0.06 ns
   * - detailed route
     - 48 min
     - 0 router violations
   * - routed ECO
     - 70 min
     - three rounds, below
   * - final stage
     - 8 min
     - GDS, SPEF at three corners, layout picture

Routing moved the tie sites away from their targets again, by more than in
R18: lane 1's equality net ``_46845_/Y`` arrived 1.563 ns after its target,
and lane 0's loop paths into ``decrement_5[2]`` and ``increment_5[2]``
failed setup by 1.44 ns on the extracted wires. Every bank lead was inside
the window, so the trim did not act.

.. list-table:: Routed ECO of R20 (slow setup including the flow's path delay targets, fast hold)
   :header-rows: 1

   * - after
     - setup (ns)
     - hold (ns)
     - slew, capacitance, antenna misses
     - cells new or moved, nets rerouted
     - bank lead, slow (ns)
   * - detailed route
     - -1.563
     - -0.049
     - 19, 11, 18
     -
     - 0.201 to 0.258
   * - round 1 (31 min)
     - +0.016
     - -0.054
     - 0, 6, 0
     - 196, 309
     - 0.201 to 0.258
   * - round 2 (22 min)
     - +0.038
     - -0.029
     - 0, 0, 0
     - 19, 26
     - 0.201 to 0.258
   * - round 3 (16 min)
     - +0.027
     - +0.056
     - 0, 0, 0
     - 1, 0
     - 0.201 to 0.258

Both hold misses after round 1 were SRAM inputs (``B_DIN`` of lane 0's
depth macro 0, launched from ``u_tile_engine.load_depth_data``), each
repaired in the next round. Round 3 put in one hold buffer and swapped one
pin pair, and the ECO's wire check counted no net to reroute. Why the
buffer's net was not counted was not looked into. The ECO's own
routed-design check and sign-off's routing, antenna and LVS checks passed on
the result. No net was held after RSZ-0074 in any round.

Rev A ended ``SIGNOFF PASS zsu: 29 passed`` with ``--record`` and
``SIGNOFF PASS zsu: 30 passed`` with ``--release``:

.. list-table:: R20 rev A, sign-off figures (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.027 / +1.523 / +2.147
     - +0.188 / +0.132 / +0.056
   * - shift
     - +4.247 / +5.536 / +6.262
     - +0.188 / +0.132 / +0.056

Cell area is 850,435 um2 (56.4% of the core with the macros), power 59.5 mW
at the typical corner on the bench workload, static IR drop 0.048% (0.578
mV) on VDD and 0.065% (0.785 mV) on VSS, and the clock-pin slew 65 ps.
Every project check passed:

::

   loop_slack: PASS (loop registers 2.925 ns, tie sites 1.363 ns projected,
     zero stops 1.693 ns projected, 0 of 80 under 1.2 ns)
   clock_tree: PASS (slow PASS: insertion 2.518 ns, skew 0.494 ns, lead 0.201 to 0.258 ns;
     typ PASS: insertion 1.595 ns, skew 0.306 ns, lead 0.112 to 0.158 ns;
     fast PASS: insertion 1.092 ns, skew 0.211 ns, lead 0.073 to 0.115 ns)
   spares: PASS (150 groups, 4.08% of cell area, 0 cells beyond 100 um, 0 groups short of scan flops)
   review_checks: sram_hold func fast PASS (worst 0.056 ns over 592 timed pins, 2800 tied)
   scan_shift: PASS (12 chains, 5397 scan flops, longest 481, 65 or more pattern bits intact on each)
   check-project: PASS

Rev B
-----

The metal-only ECO took its 31 spare cells on R20's rev A, 8 for the zero
stop and 23 for the tie option. The worst tie site kept 1.363 ns of rev A's
slack by the ECO's measure, so no site needed a spare driver. It routed its 132 touched nets with no router or
antenna violation in one pass (18 min) and left all 447,325 instances as
they were. The TIE_FAIL flops took their reset from net9744 and net9760.

.. list-table:: R20, rev B
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``--record``
     - ``SIGNOFF PASS zsu_revb: 29 passed`` (runs/revb_signoff.csv)
   * - sign-off, ``--release``
     - ``SIGNOFF PASS zsu_revb: 30 passed``
   * - func setup, slow / typical / fast
     - +0.029 / +1.523 / +2.148 ns (shift +3.846 ns slow)
   * - hold, slow / typical / fast
     - +0.192 / +0.132 / +0.056 ns
   * - ``revb-paths``
     - PASS: tie option +1.102 ns (0.521 ns less than rev A there), zero
       stop +1.796 ns (1.416 ns less)
   * - base-layer XOR
     - PASS on all 8 layers (Activ with 6,501,572 shapes on both sides)
   * - ``check-project-revb``
     - PASS (four-state, clock tree, clock slew, spares, TopMetal2, scan
       shift and SRAM input hold)

Not done
--------

* The trim has acted only in R18T, which passed sign-off apart from the
  record comparison and every project check, but is not a release run. In
  R20 every bank lead was inside the window before the ECO.
* R18T's fast hold fell from +0.050 to +0.034 ns after the trim, at the
  SRAM inputs of the trimmed bank.
* Placement does not repeat, so a rebuild at the release commit gives a
  database of its own, with its own figures and view checksums.
