R20: estimated against extracted wires
======================================

R20's global-route figures promised setup slack that its routed database did
not have. This record compares the flow's wire estimates with the ECO's
extraction on one database, R20's ``5_route_drt.odb`` (the routed database
before the routed ECO), and gives the per-layer values in ``flow/rc.tcl``
that bring the global-route estimate within 0.1 ns of the extraction for the
core_clk group.

Every figure is setup slack at the slow corner in func mode, with both
corners' Liberty loaded, propagated clocks and the SDC read with the tree
built, as the routed ECO times it. The extraction is the ECO's own: the
kit's rules, with capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one. The 300 endpoints are the worst core_clk endpoints on the
extraction, and every other source times the same endpoints. To run it
again on any routed database:

::

   ZSU_RC_ODB=build/flow/results/ihp-sg13g2/zsu/lanes2/5_route_drt.odb \
   ZSU_RC_WORK=build/rc openroad -no_init -no_splash -exit -threads 4 scripts/rc_compare.tcl

It runs each source in an openroad session of its own (about 15 minutes in
all) and writes ``summary.txt`` in the work folder.

Slack before and after
----------------------

Each cell gives the worst and the mean slack (ns) of the kind. The global
route is a fresh ``global_route`` with the settings of ``route_setup.tcl``
on the routed database.

.. list-table::
   :header-rows: 1

   * - endpoints
     - placement, kit RC
     - placement, rc.tcl
     - global route, kit RC
     - global route, rc.tcl
     - extracted
   * - all 300
     - +0.067 / 1.082
     - -0.973 / 0.332
     - +0.072 / 0.980
     - -1.148 / 0.396
     - -1.245 / 0.483
   * - plane evaluator (161)
     - +0.074 / 0.900
     - -0.973 / 0.157
     - +0.072 / 0.724
     - -0.972 / 0.375
     - -1.245 / 0.470
   * - capture to plane evaluator (44)
     - +0.272 / 1.185
     - -0.844 / 0.361
     - +0.692 / 1.102
     - -1.148 / 0.239
     - -0.897 / 0.364
   * - SRAM read to capture (19)
     - +0.666 / 0.767
     - +0.555 / 0.672
     - +0.660 / 0.810
     - +0.651 / 0.754
     - +0.643 / 0.799
   * - to SRAM inputs (15)
     - +1.089 / 1.619
     - -0.222 / 0.365
     - +1.196 / 1.873
     - -0.579 / 0.134
     - -0.441 / 0.413
   * - same-pixel loop (6)
     - +1.681 / 1.802
     - +0.598 / 0.747
     - +1.782 / 1.907
     - +0.006 / 0.604
     - -0.189 / 0.443
   * - ``mode_4[2]`` to ``decrement_5[2]``, lane 0
     - +1.700
     - +0.732
     - +1.818
     - +0.039
     - -0.189
   * - ``u_plane1.gen_sample[0].x_digit_q[1]`` to ``block_sum_q[5]``, lane 0
     - +0.447
     - -0.518
     - +1.104
     - -0.508
     - -0.824

With the kit's RC the global-route estimate is 1.32 ns optimistic at the
worst endpoint and 0.50 ns on average. With ``rc.tcl`` it is 0.10 ns
optimistic at the worst endpoint and 0.09 ns pessimistic on average, but a
single endpoint still lies between 0.75 ns under and 0.62 ns over its
extracted slack, because coupling varies from net to net. The two named
paths stay 0.23 and 0.32 ns optimistic. Worst hold at the fast corner moves
from +0.037 to -0.029 ns against -0.049 ns extracted.

Note that the stage report's ``grt`` figures (``flow/stage_report.tcl``)
come from placement estimates on the global-route database, which never
runs ``global_route``.

Where the difference goes
-------------------------

Slack was taken from the kit's global-route estimate to the extraction one
cause at a time. Each step changes the wires of every net, and its figure
is the change of slack (ns).

.. list-table::
   :header-rows: 1

   * - cause
     - loop path
     - plane evaluator path
     - mean of 300 endpoints
   * - routed wires, extraction rules without coupling, nominal
     - +1.417
     - +1.109
     - +1.102
   * - coupling to neighbours, grounded at full value
     - -2.841
     - -2.589
     - -1.291
   * - slow corner scale 1.12
     - -0.583
     - -0.448
     - -0.309
   * - total
     - -2.007
     - -1.928
     - -0.498

The clock trees move by the same amount at launch and capture (0.01 ns of
skew on average), and wire delay adds 0.04 ns on average and 0.15 ns on the
loop path. The rest is cell delay, which grows by 0.48 ns per path on
average. A fit over the 4,390 stages of the worst paths puts 89% of that on
the load and the rest on input slew.

On the nets of the worst paths, the extraction at the slow corner carries
126% more wire capacitance than the kit's global-route estimate. Routed
lengths take 10% off (global routing overstates the Metal2 pin stubs, and
routed wires are 9% shorter than global routes), the extraction's ground
capacitance takes 34% off, coupling adds 57%, and the 1.12 scale adds 14%.
The loop path's nets carry 82% coupling and the plane evaluator path's 98%,
mostly on long Metal5 wires that run side by side through the channels and
the corridor.

The kit's model has three faults for this block:

- Metal5 has 0.086 fF/um, where the extraction gives 0.193 fF/um on every
  net and 0.203 fF/um on the worst paths, of which 0.12 fF/um is coupling.
- Wire resistance is 2.5 ohm/um on Metal2 and 1.5 ohm/um on Metal3, where
  the extraction gives 0.44 ohm/um on every layer, and a via has 2 ohm,
  where the extraction gives about 20 ohm.
- Capacitance is not scaled for the slow corner.

Placement estimates miss detours as well. A net from a channel into the
corridor can route at twice its Steiner length (``_07365_`` on the loop
path: 499 um Steiner, 990 um routed), so ``rc.tcl`` leaves the placement
estimate 0.27 ns optimistic at the worst endpoint and 0.15 ns pessimistic
on average.

Values
------

``flow/rc.tcl`` holds the fits, nominal capacitance scaled per corner:

.. list-table::
   :header-rows: 1

   * - layer
     - kit R (ohm/um)
     - rc.tcl R (ohm/um)
     - kit C (fF/um)
     - rc.tcl C, nominal (fF/um)
     - slow, 1.12 (fF/um)
     - fast, 0.88 (fF/um)
   * - Metal2
     - 2.535
     - 0.647
     - 0.169
     - 0.111
     - 0.124
     - 0.097
   * - Metal3
     - 1.543
     - 0.376
     - 0.183
     - 0.151
     - 0.170
     - 0.133
   * - Metal4
     - 0.631
     - 0.424
     - 0.166
     - 0.171
     - 0.192
     - 0.151
   * - Metal5
     - 0.684
     - 0.472
     - 0.086
     - 0.203
     - 0.227
     - 0.179
   * - Via1 to Via4 (ohm)
     - 2
     - 22.4
     -
     -
     -
     -
   * - placement, signal
     - 2.073
     - 1.28
     - 0.173
     - 0.205
     - 0.230
     - 0.180
   * - placement, clock
     - 2.486
     - 1.74
     - 0.145
     - 0.141
     - 0.158
     - 0.124

Capacitance per layer was fitted against each net's global-route length on
that layer, without intercept (R2 0.971 over 52,279 nets). A fit over every
net put Metal3 to Metal5 5% lower (0.144, 0.162 and 0.193 fF/um) and left
the global-route estimate 0.32 ns optimistic at the worst endpoint, so
Metal3 to Metal5 and the placement signal wire take the fit over the 1,528
nets of the worst paths instead.

The flow loads the values through ``LAYER_PARASITICS_FILE`` in
``flow/config.mk``. ORFS's ``load.tcl`` and ``open.tcl`` source that file
in place of the kit's ``setRC.tcl`` (this ORFS does not read
``SET_RC_TCL``), the placement finish hook sources it again after ORFS's
detailed placement step, which loads the kit's file, and the stage report,
the placed report and the routed ECO source it themselves. A session that
times one corner without naming it gets that corner's scale from
``::zsu_rc_corner``, or the slow one. ``flow/cts_finish.tcl`` still sets
its own clock wire (0.175 fF/um for both corners) in the clock tree stage,
and the project checks' fallback in ``scripts/signoff/common.tcl`` still
uses the kit's file where it has no SPEF.

Use in the flow
---------------

R23 ran the flow with these values (runs/r23_closure_trial.rst). The repair
before detailed routing ended at +0.02 ns of setup and +0.07 ns of hold on
the global-route estimate, and the extraction of the routed database gave
+0.058 and +0.042 ns, where R20's flow, with the kit's values, had gone
from -0.00 and -0.02 ns to -1.563 and -0.049 ns.

What was not checked
--------------------

The values come from one database, and the comparison on another build
should be repeated before they are changed. The fast corner was compared
only by its worst hold slack. The placement estimate, which the global
placer's repairs use, stays 0.27 ns optimistic at the worst endpoint.
