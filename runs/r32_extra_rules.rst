R32: the kit's extra DRC rules on release 1.1
=============================================

Until release 1.1 both sign-off configurations set ``extra_rules = false``,
because the extra rules ran past 90 minutes on this die in the R6a
rehearsal, so every release ran the kit's main deck alone. R32 runs sign-off's
drc with the extra rules on both revisions of release 1.1.

The layout is R30's build folder (the layout of R29, built at 08a3bc2 and
signed off at e82ca10). Its views were not rebuilt: the rev A and rev B GDS
files' checksums equal release 1.1's in doc/integration.rst
(``baa68502...`` and ``38bf78ba...``), and R31 had rebuilt rev A of release
1.1 file for file. Rev B was rebuilt afterwards: ``make revb-layout`` at
e82ca10 in a third clone, on a copy of R30's rev A database (4 threads,
03:52 to 04:13), wrote a GDS with the same checksum (``38bf78ba...``), and
the same DEF and three SPEF files as R30's rev B.

Each revision ran ``signoff run`` from a copy of its sign-off configuration
with ``extra_rules = true`` and ``patience = 60``, ``--only drc``, ``-j 6``
and an ``--out`` of its own, rev A from the checkout and rev B from its
patched copy, both started at 23:29. They ran side by side, and beside them,
in turn: the routed ECO trial of R33 (4 threads), the two ``make final``
builds of R34 (6 threads each), a rerun of rev B's ECO, sign-off timing and
project checks on R34's layout, and two KLayout trials of LU.c and LU.c1
(one thread in deep mode, four in tiles). The load average read 6 to 15
on 15 cores.

Sign-off split the extra rules into six KLayout runs, each flat on one
thread, and ran four at a time beside the main deck's tiled runs. Times are
from the start of the runs (23:29:49) to each report file:

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - run
     - rules
     - rev A
     - rev B
     - markers
   * - extra2
     - LU.d
     - 14 min
     - 14 min
     - 0, 0
   * - extra1
     - LU.a
     - 17 min
     - 17 min
     - 0, 0
   * - main deck
     - front end, back end and wells, in tiles
     - 28 min
     - 28 min
     - 0, 0
   * - extra5
     - 88 metal, via, fill and slot rules (M1 to M5, V1 to V4, the metal
       fill rules, Slt)
     - 33 min
     - 33 min
     - 0, 0
   * - extra3
     - LU.d1
     - 41 min
     - 41 min
     - 0, 0
   * - extra0
     - 179 front-end, device, pad and seal rules (Act, AFil, Cnt, CntB,
       GFil, Gat, NW, pSD, nSDB, Sal, TGO, the resistors, MIM, the bipolar
       devices, LBE, Pad, Seal and others)
     - 1 h 57 min
     - 1 h 56 min
     - 0, 0
   * - extra4
     - LU.c, LU.c1
     - 4 h 0 min
     - 3 h 54 min
     - 0, 0

The two runs ended::

   PASS  drc          3 of 3 items passed, 14797 s
   SIGNOFF PARTIAL zsu_extra (not signed off): 1 passed; not run: ...

   PASS  drc          3 of 3 items passed, 14432 s
   SIGNOFF PARTIAL zsu_revb_extra (not signed off): 1 passed; not run: ...

rev A after 4 h 7 min and rev B after 4 h 0 min, each with the items ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (862 KLayout rules run),
and the notes that the SRAMs are black boxes and that density was not
checked.

LU.c and LU.c1 are the slowest: each grows the contacts of the abutted well
ties by 6 um inside the active area, in steps of 0.21 um, over the whole die.
The other groups took 14 minutes to 2 hours. The signoff configurations now
set ``extra_rules = true`` with ``patience = 3``, which gives each KLayout
run 9 hours, 2.25 times LU.c's 4 h 0 min.

Trials outside sign-off
-----------------------

Before sign-off's LU.c runs ended, LU.c and LU.c1 were run with KLayout
from a run-time copy of the kit's maximal deck that kept those two rules and
the derived layers that they use. In deep mode on one thread the run had
not left the layer derivations after an hour and was stopped. Flat in tiles
of 400 um with 10 um borders on four threads it ended in 21 min and 3.4 GB
with 0 markers for both rules on rev A, and the same copy found one LU.c
marker on a small GDS drawn to break the rule. A tiled copy that kept every
derived layer was stopped after 24 minutes at 16.7 GB. Sign-off then finished the rules itself, so this
is no check of the project's, and its script is not kept.
