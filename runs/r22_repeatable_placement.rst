R22: repeatable placement
=========================

Two clones of 4eb36f3 at different paths ran ``make place NUM_CORES=4`` side
by side from empty build folders. They placed the same netlist with +0.10
and +0.29 ns of func setup slack on ``core_clk``, and their global
placements parted at the first conjugate-gradient iteration (residual
0.00163 against 0.00148). Each stage's result was compared with ``cmp`` and
with a sorted dump of cells, nets, ports, blockages and rows
(scripts/odb_dump.tcl), which also keeps the database order of cells and
nets.

Cause
-----

The netlists differed in 3,808 lines, all of them ``src`` attributes that
hold the clone's path. 1_synth.odb was identical in both clones and to
R20's, so the paths did not reach the design.

The first database that differed was 2_1_floorplan.odb, in 93 bytes. Its
cells, nets, pins and object ids were all the same, and only the free lists
of the database tables differed. flow/scan_replace.tcl moves the clock
gates' test enables to ``scan_en`` and removes the tie cells and nets that
are left without a load. It sorted those nets by their Tcl handles, which
spell memory addresses, so they were destroyed in an order of their own on
every run. The ids that they freed are taken again later. The power grid
gave VSS id 38,802 in one clone and 36,080 in the other, and the port
buffers of global placement took other ids and names (``input7557``
against ``input7547`` at the same place in the cell order). The global
placer walks cells and nets in id order, so its sums ran in another order
from the first iteration on, and 48,412 of the 49,149 cells that both
builds hold ended in other places.

Four runs of the old script on one 1_synth.odb, with one and with four
threads, gave three different floorplan databases.

The thread count was not a cause. On identical inputs each placement step
gave the same database with 1 and with 4 threads, and with
``OMP_NUM_THREADS`` set to another count, because OpenROAD sets its OpenMP
threads from ``-threads``:

.. list-table::
   :header-rows: 1

   * - step
     - runs
     - result
   * - 3_3_place_gp
     - 4 threads twice, 1 thread, 4 threads with OMP_NUM_THREADS=1
     - one database
   * - 3_4_place_resized
     - 4 threads twice, 1 thread
     - one database
   * - 3_5_place_dp
     - 4 threads twice, 1 thread
     - one database

Fix
---

* scan_replace.tcl sorts the released nets by name (2b16fcf).
* SYNTH_REPEATABLE_BUILD drops the ``src`` attributes, so both clones write
  the same netlist, and NUM_CORES is set in the Makefile and no longer taken
  from the shell, with OMP_NUM_THREADS and YOSYS_MAX_THREADS following it
  (632b594). 1_synth.odb stays as it was.
* The rev B ECO takes the CTRL decode nets in name order, for the same
  hazard as scan_replace.tcl (0088d0a). Rev B was not built in this run.
* ``make placed-dump`` writes the dump of the placed database (0e10383).

Result
------

At 0e10383 both clones, run side by side from empty build folders, wrote
the same file at every stage from 1_1_yosys_canonicalize.rtlil to
placed.odb, and the same placed timing::

   func  setup core_clk       wns   0.210 ns  tns     0.000 ns  failing     0 of 11026 endpoints
   func  hold  core_clk       wns  -0.180 ns  tns    -1.280 ns  failing    20 of 11026 endpoints
   shift setup core_clk       wns  26.160 ns  tns     0.000 ns  failing     0 of 11026 endpoints

A second pass from empty folders gave the same placed.odb in the second
clone with NUM_CORES=1 and OMP_NUM_THREADS=3 in the shell. In the first
clone, with NUM_CORES=4, every file up to 3_4_place_resized.odb was the
same, but one cell of 3_5_place_dp.odb (``_55101_``) was mirrored the other
way (MX against R180). The timing reports were the same.

What still differs
------------------

The cell comes from the last ``optimize_mirroring`` of flow/place_finish.tcl,
which mirrored 18,228 cells in that run and 18,229 in the others (HPWL
2,617,113.7 against 2,617,113.2 um). On one 3_4_place_resized.odb the step
3_5_place_dp gave the same database in ten runs, five with one thread and
five with four, and with one more environment variable of 1,001, 5,003 or
20,011 characters. With one more variable of 37 characters it gave the
other database in all three runs, twice with one thread and once with four.
The step is therefore a function of its input and of the process's memory
layout, which the environment shifts, and not of its thread count.
In OpenROAD's public source, which was not checked against the installed
build, the mirroring keeps its net boxes in a hash map keyed by the nets'
addresses and sorts them by HPWL with an unstable sort, so nets
of equal HPWL are taken in an order set by memory addresses. The flow
cannot set that order. A rebuild from another path can therefore still
mirror a few cells differently, and CTS, routing and the later stages were
not compared in this run.

The flow now runs that last mirroring in an openroad session of its own on
the freshly read 3_place.odb (flow/place_mirror.tcl, de82579). In a fresh
session the step gave 18,228 mirrored cells in all 19 runs, with extra
environment variables of nine sizes. In R24 two clones built at
487e83d, with that change, wrote the same file at every stage to the final
DEF (runs/r24_two_clone_builds.rst).
