R35: release 1.2
================

R35 is ``make release`` at 2c852a1 in a fresh clone (``/work/d1``) with an
empty build folder, on a machine that held no earlier build, from 16:15 to
21:42 (5 h 27 min). Nothing else ran on the machine but short reads and the
scan-shift reset report below. It ended ``release: PASS``, and 2c852a1 is release 1.2.

Release 1.2's stage inputs are those of f4400c6, where R34 built its layout;
between the two commits only documents, run records and one comment in
scripts/signoff/signoff.mk changed.

The layout, rebuilt from an empty folder
----------------------------------------

``make release`` first ran ``make final`` (6 threads), from 16:15 to 17:50
(1 h 35 min on an otherwise idle machine, against 2 h 16 min for R34's
second clone beside other runs): synthesis to placement 5 min, clock tree
2 min, global route 4 min, pre-route repair and detailed route 37 min, the
routed ECO in two rounds 43 min (round 0 done at 17:05, round 1 at 17:30,
round 2 at 17:47), the final database and views 3 min. Every file is R34's, a
third build of the same bytes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha256 (first 16 digits), R34's two clones and R35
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

Rev B's metal-only ECO ran from 17:51 to 18:04 and rerouted no SRAM input
net (build/zsu_revb/revb_sram_nets.txt lists none).

Result
------

The summary lines of the run (log build/release/ of the clone)::

   SIGNOFF PASS zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-project: PASS
   handoff: 11 views in build/zsu/handoff
   SIGNOFF PASS zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base_xor: PASS (8 base layers match)
   revb_paths: PASS (tie_fail 1.209 ns, 0.367 ns used, zero_stop 1.985 ns, 2.273 ns used)
   handoff: 11 views in build/zsu_revb/handoff
   check-project: PASS
   SIGNOFF PASS zsu_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS zsu_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   release: PASS

Each revision's ``--record`` run judged the kit's extra DRC rules
(``extra_rules = true``): ``PASS drc 3 of 3 items``, ``ran 862 KLayout
rules``, 0 markers, in 11,646 s (rev A, 3 h 14 min, from 17:56) and
11,925 s (rev B, 3 h 19 min, from 18:14). The slowest group was again LU.c
with LU.c1; rev B's front-end group ended at about 2 h. Density was not
checked (sign-off's note). The ``--release`` runs leave the extra rules out
(rev A's drc 989 s). Both revisions met the goals: power 45.375 mW (rev A)
and 45.159 mW (rev B) against at most 46.0, and 766,040 um2 of standard cells
against at most 790,000. Rev B used 31 spare cells (8 for the zero stop, 23
for the tie option).

Before and after
----------------

Release 1.1 (R30; its extra rules R32, its SRAM input hold R33) and
release 1.2 (R35). Figures are sign-off's or the project checks' on the
final databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2 (R35)
   * - DRC, main deck, both revisions
     - no marker (R30)
     - no marker
   * - DRC, the kit's extra rules, both revisions
     - no marker, 862 rules, 4 h 7 min and 4 h 0 min on a loaded machine
       (R32, a separate ``--only drc`` run)
     - no marker, 862 rules, 3 h 14 min and 3 h 19 min, in the ``--record``
       runs
   * - SRAM input hold, rev A, func, slow / typical / fast
     - +0.150 / +0.166 / +0.014 ns (R33): fails the bound of 0.05 ns
     - +0.241 / +0.168 / +0.079 ns (shift the same)
   * - SRAM input hold, rev B, func, slow / typical / fast
     - +0.012 ns fast (R30)
     - +0.243 / +0.167 / +0.081 ns (shift +0.244 / +0.167 / +0.081)
   * - setup, func, slow / typical / fast, rev A
     - +0.198 / +1.600 / +2.190 ns
     - +0.183 / +1.599 / +2.189 ns
   * - setup, shift, slow, rev A / rev B
     - +3.994 / +3.666 ns
     - +3.240 / +3.241 ns
   * - hold, func, slow / typical / fast, rev A
     - +0.150 / +0.150 / +0.014 ns
     - +0.241 / +0.150 / +0.079 ns
   * - hold, func, slow / typical / fast, rev B
     - +0.147 / +0.152 / +0.012 ns
     - +0.243 / +0.152 / +0.081 ns
   * - power, typical corner, bench workload, rev A / rev B
     - 45.371 / 45.154 mW
     - 45.375 / 45.159 mW
   * - standard-cell area
     - 765,909 um2
     - 766,040 um2
   * - utilization (cells and macros)
     - 53.94%
     - 53.94%
   * - static IR drop, VDD
     - 0.039%
     - 0.039%
   * - insertion delay and skew, slow corner
     - 2.551 ns, 0.438 ns
     - 2.548 ns, 0.436 ns
   * - bank lead, slow / fast corner
     - 0.102 to 0.273 ns / 0.024 to 0.097 ns
     - 0.102 to 0.273 ns / 0.024 to 0.097 ns
   * - clock-pin slew, typical corner
     - 78.8 ps
     - 78.8 ps
   * - loop registers, tie sites, zero stops
     - +3.113, +1.574, +1.897 ns
     - +3.112, +1.576, +1.892 ns
   * - rev B through the tie option and the zero stop
     - +1.209 ns (0.364 ns used), +2.070 ns
     - +1.209 ns (0.367 ns used), +1.985 ns
   * - spare area, placed and final
     - 4.86% and 4.52%
     - 4.86% and 4.52%
   * - rev B GDS (sha256, first 16 digits)
     - ``38bf78ba...`` (R30)
     - ``af8f7e415be4ef2f``

Shift-mode setup at the slow corner fell by 0.75 ns in rev A (0.43 ns in
rev B) from release 1.1 and stays 3.2 ns over its bound; the paths behind
it were not read in this run. ``r35_power_breakdown.txt`` is
rev A's power and area by kind of cell, written by ``make power-breakdown``
in this run and copied unchanged (``power_breakdown: PASS (45.375 mW,
766039.68 um2 of standard cells)``). runs/signoff.csv and
runs/revb_signoff.csv are the records that the two ``--record`` runs wrote.

Scan-shift release window
-------------------------

``make reset-window`` (scripts/reset_window.tcl, new at a446116) ran at
18:15 on this run's final database and parasitics, beside the release::

   reset_window: slow: 415 flops, lead 2.446 ns (gen_lane[1].u_lane.gen_bank[0].collide_2$_DFF_PN0_/RESET_B), lag 0.971 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)
   reset_window: typ: 415 flops, lead 1.447 ns (gen_lane[1].u_lane.gen_bank[0].collide_2$_DFF_PN0_/RESET_B), lag 0.662 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)
   reset_window: fast: 415 flops, lead 0.898 ns (u_tile_engine.shd_data[17]$_DFFE_PN0P_/RESET_B), lag 0.502 ns (gen_lane[0].u_lane.write_5$_DFF_PN0_/RESET_B)

The interface's "Resets" section gives the slow figures, rounded up.

Not run or not compared
-----------------------

Sign-off's drc does not check density, and reads the SRAMs as black boxes.
The release was run once, at the pinned thread count of 6. Its build was
compared with R34's by the checksums above only, since R34's folders are
gone with that machine.
