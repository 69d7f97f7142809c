R26: release 1.0.1
==================

R26 is ``make release`` at 0f9a119 in the first clone of R24
(``/work/p1``), from 08:34 to 10:01 (1 h 27 min), with nothing else running
on the machine. It ended ``release: PASS``, and 0f9a119 is release 1.0.1.

Before the run, the clone was moved from 487e83d to 0f9a119. Between the two
commits only the Makefile's release rule (each revision's release run now
follows its sign-off with ``--record``), ``make compare-build``, the
comparison script's every-layer mode and the records changed. The content
stamps of every stage (synthesis to the routed ECO and the final stage)
were compared with the sums of the files at 0f9a119 before the run and were
the same, and the run rebuilt no stage. Rev A's layout is therefore R24's
(``make final`` at 487e83d from an empty build folder), which the second
clone of R24 rebuilt file for file, with a GDS XOR empty on all 34 layers.
Rev B's layout is the one that R25's ``make release`` made on that rev A
(``make revb-layout``); its inputs had not changed either, so R26 reused it
and ran its XOR, path check, spare map, views, project checks and both
sign-off runs again.

Result
------

The summary lines of the run (log build/release/ of the clone):

::

   SIGNOFF PASS zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-project: PASS
   handoff: 11 views in build/zsu/handoff
   SIGNOFF PASS zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base_xor: PASS (8 base layers match)
   revb_paths: PASS (tie_fail 1.442 ns, 0.420 ns used, zero_stop 1.869 ns, 2.234 ns used)
   handoff: 11 views in build/zsu_revb/handoff
   check-project: PASS
   SIGNOFF PASS zsu_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS zsu_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   release: PASS

Rev A's release run passed its RTL comparison (7 of 7 items, 2,244 s),
the check that R25's release run had failed under load. The recorded
figures of both revisions (runs/signoff.csv, runs/revb_signoff.csv) are
the same as R25's, file for file.

Before and after
----------------

Release 1.0 (R20), the clean rebuild of its flow (R21) and release 1.0.1
(R24's layout, signed off in R26). The ECO lines time the ECO's own
extraction, the flow's path delay targets included; the other rows are
sign-off's or the project checks' figures on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (3ab4c78)
     - R21 (4eb36f3)
     - R24 and R26 (487e83d, 0f9a119)
   * - ECO before, slow setup / fast hold (ns)
     - -1.563 / -0.049
     - -1.452 / not read
     - -0.013 / +0.023
   * - ECO before, slew / capacitance / antenna misses
     - 19 / 11 / 18
     - not read
     - 0 / 0 / 20
   * - ECO rounds
     - 3
     - 5, with one failing check left
     - 1
   * - sign-off, slow setup (ns)
     - +0.027
     - -0.863 (fail)
     - +0.193
   * - sign-off, fast hold (ns)
     - +0.056
     - +0.057
     - +0.029
   * - insertion / skew, slow (ns)
     - 2.518 / 0.494
     - 2.498 / 0.456
     - 2.510 / 0.487
   * - bank lead, slow (ns)
     - 0.201 to 0.258
     - 0.133 to 0.223
     - 0.169 to 0.274
   * - loop registers / tie sites / zero stops (ns)
     - 2.925 / 1.363 / 1.693
     - 2.871 / 1.387 / 1.608
     - 3.074 / 1.862 / 1.758
   * - spares, final
     - 4.08%
     - 4.07%
     - 4.02%
   * - standard-cell area (um2)
     - 850,435
     - not read
     - 862,029
   * - power, typical corner, bench workload (mW)
     - 59.5
     - 59.6
     - 59.5
   * - rev B: tie option / zero stop (ns)
     - +1.102 / +1.796
     - not built
     - +1.442 / +1.869
   * - rev B: spare cells, zero stop / tie option
     - 8 / 23
     - not built
     - 8 / 23
   * - sign-off
     - PASS, both revisions
     - FAIL on slack and record
     - PASS, both revisions

The fast hold is smaller than in R20. The ECO found +0.023 ns before its
round, repaired hold to its margin of 0.05 ns (+0.059 ns on its estimate,
with 4 hold buffers), and the extraction after the reroute read +0.029 ns
at lane 0's depth macro 0 (``B_DIN[2]``, launched from
``u_tile_engine.load_depth_data[2]``), which ``review-checks`` reports as
the worst SRAM input hold (+0.029 ns fast, +0.138 ns slow).

Sign-off figures of rev A (``--record`` run)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - R26, rev A
     - R26, rev B
   * - setup, func: slow / typical / fast (ns)
     - +0.193 / +1.672 / +2.232
     - +0.194 / +1.672 / +2.232
   * - setup, shift, slow (ns)
     - +3.889
     - +3.420
   * - hold, func: slow / typical / fast (ns)
     - +0.138 / +0.145 / +0.029
     - +0.137 / +0.146 / +0.029
   * - clock slew, typical (ps)
     - 63.2
     - 63.2
   * - static IR drop, VDD / VSS
     - 0.058% (0.699 mV) / 0.041% (0.497 mV)
     - 0.058% (0.699 mV) / 0.041% (0.493 mV)
   * - placement utilization (cells and macros)
     - 56.75%
     - 56.75%
   * - wire length (um)
     - 3,399,736
     - 3,409,421
   * - mutants, all / control
     - 100% / 95%
     - 100% / 100%
   * - power (mW)
     - 59.51
     - 59.29

The pictures in this folder (routed.png, placed.png, clock_tree.png) come
from the first clone's build folder of R24, and spare_map.png and
revb_base_xor.txt from R26's rev B checks.
