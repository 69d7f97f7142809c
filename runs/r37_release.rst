R37: release 1.3
================

R37 is ``make release`` at 5985dc1 in a fresh clone with an empty build
folder, from 20:01 to 01:32 (5 h 31 min), 6 threads. A second fresh
clone of 5985dc1 ran ``make final`` from an empty build folder beside it
(6 threads), so the machine was not idle during the first 1 h 22 min.
After that, beside the release, ran the short reports below and one CI
rehearsal of 17d2617 (``.ci/run``, 8 threads at the lowest priority, 23:36
to 23:47, rc=0), which placed the same database as this run
(``placed.odb`` ``3c1011c5f898e747``).
It ended ``release: PASS``, and 5985dc1 is release 1.3.

Release 1.3's stage inputs are those of 14927e4, where the SRAM pin diodes
came in; between the two commits only documents, run records, the Makefile's
``ci`` target and the README changed.

The layout from two clones
--------------------------

``make release`` first ran ``make final`` (6 threads), from 20:01 to
21:24 (1 h 22 min). The second clone's ``make final`` ran from 20:01 to
21:24 (1 h 23 min). ``make compare-build OTHER=`` the release clone, run in
the second clone at 21:36 while the release ran, ended ``compare-build:
PASS``: the final DEF, GDS and three SPEF files are equal. The files, with
R36's:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - file
     - sha256 (first 16 digits), the release clone and R36
     - the second clone
   * - ``synth.v``
     - ``fc4a052a35de2278``
     - ``8751ce1d7a7dbe5f`` (the same lines; see below)
   * - ``placed.odb``
     - ``3c1011c5f898e747``
     - the same
   * - ``cts.odb``
     - ``16797201b1b6a608``
     - the same
   * - ``final.odb``
     - ``ca86b4d28b98eff6``
     - the same
   * - ``scan.v``
     - ``7a7930cf115d4795``
     - the same
   * - ``final.def``
     - ``abdc7b9a418b7498``
     - the same
   * - ``final.gds``
     - ``651fac212829e0e1``
     - the same
   * - ``final.spef_slow``
     - ``a61a5fe973c324ff``
     - the same
   * - ``final.spef_typ``
     - ``e6b024fdd2af3283``
     - the same
   * - ``final.spef_fast``
     - ``a7f8d921a7e735c1``
     - the same

The second clone's ``synth.v`` holds the same lines as the first's (sorted,
both give ``ef797ae7fc6895a8``), but in 38 lines of ``diff`` two
``sg13g2_buf_1`` cells that join ``gen_lane[1].u_lane.u_update.count_down``
to ``count_up`` stand in another order. Both clones placed the same
database, and every later file is the same. The cause of the order was not
traced. The placed and clock tree databases are also release 1.2's (R35),
since the diodes come in at the route stage.

The route and ECO logs give the diodes as R36 did: 2,945 ahead of the
pre-route repairs, 28 after them, 29 and 26 in the two ECO rounds, and 35
of the 3,768 pins with their nearest diode more than 30 um (at most 57.1
um) away. The ECO's rounds read as in R36: round 0 ranked three failing checks
(setup at -0.078 ns, SRAM input hold, and 16 ``check_antennas``
violations), round 1 one (SRAM input hold; worst slack +0.040 ns), and
round 2 none (+0.060 ns).

Rev B's metal-only ECO ran from 21:24 to 21:38. It rerouted no SRAM input net
(build/zsu_revb/revb_sram_nets.txt lists none), and its ``final.gds``
(sha256 ``8c02a89e7eaec413``) is R36's rev B, byte for byte.

Result
------

The summary lines that the run printed::

   release: rev A sign-off then its release run, and rev B, side by side, logs in build/release
   SIGNOFF PASS zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-project: PASS
   handoff: 11 views in build/zsu/handoff
   SIGNOFF PASS zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base_xor: PASS (8 base layers match)
   revb_paths: PASS (tie_fail 1.340 ns, 0.368 ns used, zero_stop 2.052 ns, 1.098 ns used)
   handoff: 11 views in build/zsu_revb/handoff
   check-project: PASS
   SIGNOFF PASS zsu_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS zsu_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   release: PASS

Each revision's ``--record`` run judged the kit's extra DRC rules
(``extra_rules = true``): ``PASS drc 3 of 3 items``, ``ran 862 KLayout rules``, 0 markers, in 12,253 s (rev A, 3 h 24 min) and 12,667 s (rev B, 3 h 31 min), LU.c with LU.c1 again the last group to end. Density was not checked
(sign-off's note). The ``--release`` runs leave the extra rules out. Both
revisions met the goals: power 45.352 mW (rev A) and 45.133 mW
(rev B) against at most 46.0, and 781,417 um2 of standard cells against at
most 790,000. Rev B used 31 spare cells (8 for the zero stop, 23 for the tie
option).

``check-antenna-strict`` on each revision's GDS, in ``check-project``
(rev A) and ``check-project-revb``::

   antenna-strict: PASS 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules   (rev A)
   antenna-strict: PASS 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules   (rev B)

``r37_power_breakdown.txt`` is rev A's power and area by kind of cell,
written by ``make power-breakdown`` in this run and copied unchanged
(``power_breakdown: PASS (45.352 mW, 781416.72 um2 of standard cells)``). runs/signoff.csv and runs/revb_signoff.csv are the records
that the two ``--record`` runs wrote.

Before and after
----------------

Release 1.2 (R35; its antenna ratios from R36 on a byte-equal rebuild of
its GDS) and release 1.3 (R37). Figures are sign-off's or the project
checks' on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (R35)
     - release 1.3 (R37)
   * - antenna ratios with the macros' metal and gates
       (``check-antenna-strict``), rev A
     - FAIL: ten SRAM inputs over 220 (224 to 268), one SRAM input at 211
       and one flop input at 201 (R36, on a byte-equal rebuild of its GDS)
     - PASS: 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules
   * - the same, rev B
     - not run
     - PASS: 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules
   * - ``sg13g2_antennanp`` cells, rev A
     - 360
     - 3,386
   * - DRC, main deck, both revisions
     - no marker
     - no marker
   * - DRC, the kit's extra rules, both revisions
     - no marker, 862 rules, 3 h 14 min and 3 h 19 min, in the ``--record``
       runs
     - no marker, 862 rules, 3 h 24 min and 3 h 31 min, in the
       ``--record`` runs
   * - setup, func, slow / typical / fast, rev A
     - +0.183 / +1.599 / +2.189 ns
     - +0.060 / +1.697 / +2.240 ns
   * - setup, func, slow / typical / fast, rev B
     - +0.184 / +1.599 / +2.189 ns
     - +0.055 / +1.697 / +2.240 ns
   * - setup, shift, slow, rev A / rev B
     - +3.240 / +3.241 ns
     - +2.983 / +2.986 ns
   * - hold, func, slow / typical / fast, rev A
     - +0.241 / +0.150 / +0.079 ns
     - +0.247 / +0.149 / +0.080 ns
   * - hold, func, slow / typical / fast, rev B
     - +0.243 / +0.152 / +0.081 ns
     - +0.246 / +0.149 / +0.080 ns
   * - SRAM input hold, rev A, func, slow / typical / fast
     - +0.241 / +0.168 / +0.079 ns (shift the same)
     - +0.247 / +0.182 / +0.081 ns (shift the same)
   * - SRAM input hold, rev B, func, slow / typical / fast
     - +0.243 / +0.167 / +0.081 ns (shift +0.244 / +0.167 / +0.081)
     - +0.246 / +0.182 / +0.081 ns (shift the same)
   * - power, typical corner, bench workload, rev A / rev B
     - 45.375 / 45.159 mW
     - 45.352 / 45.133 mW
   * - standard-cell area
     - 766,040 um2
     - 781,417 um2
   * - utilization (cells and macros)
     - 53.94%
     - 54.39%
   * - static IR drop, VDD
     - 0.039%
     - 0.039%
   * - insertion delay and skew, slow corner
     - 2.548 ns, 0.436 ns
     - 2.560 ns, 0.461 ns
   * - bank lead, slow / fast corner
     - 0.102 to 0.273 ns / 0.024 to 0.097 ns
     - 0.105 to 0.275 ns / 0.025 to 0.101 ns
   * - clock-pin slew, typical corner
     - 78.8 ps
     - 76.5 ps
   * - loop registers, tie sites, zero stops
     - +3.112, +1.576, +1.892 ns
     - +3.086, +1.707, +1.886 ns
   * - rev B through the tie option and the zero stop
     - +1.209 ns (0.367 ns used), +1.985 ns
     - +1.340 ns (0.368 ns used), +2.052 ns
   * - spare area, placed and final
     - 4.86% and 4.52%
     - 4.86% and 4.53%
   * - rev A GDS (sha256, first 16 digits)
     - ``878103d71216a44e``
     - ``651fac212829e0e1``
   * - rev B GDS (sha256, first 16 digits)
     - ``af8f7e415be4ef2f``
     - ``8c02a89e7eaec413``

Scan-shift release window
-------------------------

``make reset-window`` ran at 21:38 in the second clone, on the same final
database and parasitics as the release clone's::

   reset_window: slow: 415 flops, lead 2.705 ns (gen_lane[1].u_lane.gen_bank[0].collide_1$_DFF_PN0_/RESET_B), lag 0.931 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)
   reset_window: typ: 415 flops, lead 1.592 ns (gen_lane[1].u_lane.gen_bank[0].collide_1$_DFF_PN0_/RESET_B), lag 0.640 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)
   reset_window: fast: 415 flops, lead 0.929 ns (gen_lane[1].u_lane.gen_bank[0].collide_1$_DFF_PN0_/RESET_B), lag 0.490 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)

Release 1.2 read 2.446 and 0.971 ns at the slow corner (R35). The
interface's "Resets" section gives the slow figures rounded up, 2.71 and
0.94 ns.

Not run or not compared
-----------------------

Sign-off's drc does not check density, and reads the SRAMs as black boxes.
The release was run once, at the pinned thread count of 6. The 35 pins
whose nearest diode is 30 to 57 um away (R36) were not counted again here.
