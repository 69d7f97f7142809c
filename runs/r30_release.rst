R30: release 1.1
================

R30 is ``make release`` at e82ca10 in the first clone of R29 (``/work/c1``),
from 17:19 to 18:30 (1 h 11 min), with nothing else running on the machine but short
reads of its logs. It ended ``release: PASS``, and e82ca10 is release 1.1.

Before the run, the clone was moved from 08a3bc2 to e82ca10. Between the two
commits only documents, run records and three report scripts that no stage
reads (the power, clock power and area reports) changed, and the run rebuilt
no stage. Rev A's layout is therefore R29's, which the second clone of R29
rebuilt file for file from an empty build folder. R30 made rev B on it
(``make revb-layout``), then ran both revisions' sign-off with ``--record``
and with ``--release``, their project checks, rev B's XOR, path check and
spare map, and every view.

Result
------

The summary lines of the run (log build/release/ of the clone):

::

   SIGNOFF PASS zsu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-project: PASS
   handoff: 11 views in build/zsu/handoff
   SIGNOFF PASS zsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   base_xor: PASS (8 base layers match)
   revb_paths: PASS (tie_fail 1.209 ns, 0.364 ns used, zero_stop 2.070 ns, 2.189 ns used)
   handoff: 11 views in build/zsu_revb/handoff
   check-project: PASS
   SIGNOFF PASS zsu_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS zsu_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   release: PASS

Both revisions met the goals of release 1.1 in sign-off (``power_mw``
45.371 in rev A and 45.154 in rev B, against at most 46.0, and
``cell_area_um2`` 765,909 against at most 790,000), and both release runs
passed the comparison with the recorded figures (16 of 16). Rev B used 31
spare cells (8 for the zero stop, 23 for the tie option) and no spare driver.
Rev A's ``make signoff`` also wrote the power breakdown
(``power_breakdown: PASS (45.371 mW, 765909.04 um2 of standard cells)``).

Before and after
----------------

Release 1.0.1 (R24's layout, signed off in R26) and release 1.1 (R29's
layout, signed off in R30). Every figure is sign-off's or the project
checks' on the final database, except the ECO lines, which time the ECO's
own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 (R26)
     - release 1.1 (R30)
   * - power, typical corner, bench workload
     - 59.51 mW
     - 45.37 mW
   * - standard-cell area
     - 862,029 um2
     - 765,909 um2
   * - clock tree below the taps
     - 1,597 cells, 71,787 um2, 21.66 mW
     - 1,515 cells, 22,402 um2, 9.41 mW
   * - balance delays and dummy loads
     - 954 cells, 8,305 um2, 2.36 mW
     - 389 cells, 3,578 um2, 0.70 mW
   * - tie cells outside the spare groups
     - 7,480 cells, 54,287 um2
     - 1,640 cells, 11,902 um2
   * - flip-flops outside the spare groups
     - 14.53 mW
     - 14.41 mW
   * - setup, func, slow / typical / fast
     - +0.193 / +1.672 / +2.232 ns
     - +0.198 / +1.600 / +2.190 ns
   * - hold, func, slow / typical / fast
     - +0.138 / +0.145 / +0.029 ns
     - +0.150 / +0.150 / +0.014 ns
   * - before the routed ECO (ECO extraction)
     - -0.013 ns, 19 antennas (R24)
     - -0.207 ns, 1 slew miss, 21 antennas (R29)
   * - insertion delay and skew, slow corner
     - 2.510 ns, 0.487 ns
     - 2.551 ns, 0.438 ns
   * - bank lead, slow / fast corner
     - 0.169 to 0.274 ns / 0.053 to 0.123 ns
     - 0.102 to 0.273 ns / 0.024 to 0.097 ns
   * - clock-pin slew, typical corner
     - 63 ps
     - 78.8 ps
   * - loop registers, tie sites, zero stops
     - +3.074, +1.862, +1.758 ns
     - +3.113, +1.574, +1.897 ns
   * - rev B through the tie option and the zero stop
     - +1.442 ns (0.420 ns used), +1.869 ns
     - +1.209 ns (0.364 ns used), +2.070 ns
   * - static IR drop, VDD
     - 0.058%
     - 0.039%
   * - spare area, placed and final
     - 4.59% and 4.02%
     - 4.86% and 4.52%
   * - utilization (cells and macros)
     - 56.75%
     - 53.94%

``r30_power_breakdown.txt`` has the whole table of release 1.1, and
``r26_power_breakdown.txt`` that of release 1.0.1.

What changed and what did not
-----------------------------

The tree below the taps now draws 9.4 mW instead of 21.7 mW and takes a
third of its area, and the tie cells a fifth of theirs. Together with the
smaller balance cells these gave 14.1 mW and 96,120 um2. The power goal is
met by 0.63 mW and the area goal by 24,091 um2.

The fast hold at the SRAM inputs fell from +0.029 to +0.014 ns (lane 1's depth
macro 0, ``B_DIN[11]``), because the bank gates now hang from their taps and
that macro is clocked after its launching flop at the fast corner. The routed
ECO's 0.08 ns hold margin did not reach the pin (r29_two_clone_builds.rst).
The least bank lead at the fast corner is 0.024 ns, within the window. The
routed ECO started from -0.207 ns of setup, where R24 started from
-0.013 ns, and repaired it in one round.

Not run or not compared
-----------------------

The kit's extra DRC rules were not run, as in every release. Builds with
another thread count than 6 were compared up to placement only.
