R28: clock tree and tie cell trials of release 1.1
==================================================

Release 1.0.1 drew 59.5 mW on the bench workload and placed 862,029 um\ :sup:`2`
of standard cells (R26). The power table of R26's sign-off run
(``r26_power_breakdown.txt``) put 21.7 mW, 36% of the block, in the clock
tree below the trunk's taps: 1,533 ``sg13g2_buf_16`` and 30 ``sg13g2_buf_8``,
with five sinks on a leaf buffer in the median. The tree builder had no
buffer list and chose ``sg13g2_buf_16`` nearly everywhere. The tie cells took
54,287 um\ :sup:`2`, one cell for each of 7,480 loads.

The trials ran the clock tree stage (``make cts``, 4 or 6 threads) in trial
checkouts, first on R24's placement and from T5 on the tie-merged placement
of 98077c0. Each was judged there, because the sign-off power check needs a
routed database.

How the trials were judged
--------------------------

Two estimates were used, and neither is a sign-off figure.

* ``make clock-power`` style figures: OpenSTA's ``report_power`` on the clock
  tree database at the typical corner, with every clock pin toggling in every
  cycle. They rank trees but overstate gated branches.
* A sign-off-like estimate: the sign-off power check's own script run on the
  clock tree database with the placement's wire estimate, the typical
  Liberty, and the pin activities of R26's sign-off run (the bench workload's
  gate-level simulation of R24's netlist). Pins that R24 does not have, the
  new tree's buffers, take the activity of the clock gate above them. On R24's
  own clock tree database it gave 60.50 mW against 59.51 mW signed off, a
  ratio of 0.984.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - trial
     - change
     - power estimate
     - clock figures (slow corner, estimated)
   * - T1
     - buffer list ``sg13g2_buf_4`` and ``sg13g2_buf_8``, root ``sg13g2_buf_8``
     - tree 14.3 mW against 24.2 (every pin toggling)
     - 1,401 ``sg13g2_buf_8``; flops 2.667 to 2.814 ns
   * - T2
     - and no dummy loads
     - as T1, 483 dummy loads fewer
     - as T1
   * - T3
     - every tree buffer sized for its loads' box at 0.175 fF/um
     - tree 9.8 mW
     - 741 clock pins over 0.15 ns, up to 0.27 ns (review CR-1)
   * - T4
     - ``sg13g2_buf_1`` inner delay stages
     - balance 1.95 to 1.77 mW
     - as T3
   * - T5
     - tie merge; slew repair to 0.10 ns at every clock pin
     - tree 12.1 mW
     - slowest pin 0.101 ns
   * - T6
     - slew repair to 0.12 ns
     - tree 11.0 mW; sign-off-like 46.97 mW
     - slowest pin 0.120 ns; flops 2.442 to 2.639 ns
   * - T7
     - slew repair to 0.14 ns
     - tree 9.9 mW, balance 2.0 mW
     - flops 2.545 to 2.773 ns
   * - T8
     - leaves refilled to eight flops within 100 um
     - 0.02 mW below T6
     - not kept: no gain for its code
   * - T9
     - gate strips of 64 loads; 0.14 ns on branch nets
     - sign-off-like 46.96 and 46.97 mW
     - not kept: no gain
   * - T10
     - a gated group's delay chain behind its gate
     - balance 1.56 to 0.70 mW; sign-off-like 46.27 mW
     - skew 0.470 ns (platform wire estimate)
   * - T11
     - balance rounds down
     - balance up by 0.8 mW from single-flop chains
     - skew 0.390 ns
   * - T12
     - ``sg13g2_buf_2`` delay stages again; single flops allowed 0.06 ns
     - sign-off-like 46.72 mW (T11)
     - one bank led by 0.159 ns at the slow corner and -0.004 ns at the fast
   * - T13
     - bank gates hung from their taps; bank balance keeps 0.05 ns of fast
       lead (08a3bc2)
     - sign-off-like 46.22 mW, about 45.5 mW with the ratio above
     - insertion 2.648 ns, skew 0.421 ns, leads 0.113 to 0.226 ns (slow),
       0.038 to 0.098 ns (fast), slowest pin 0.120 ns

T13's clock tree database holds 749,331 um\ :sup:`2` of standard cells, against
846,338 um\ :sup:`2` on R24's: the tree below the taps fell from 71,787 to
22,402 um\ :sup:`2`, the balance cells from 8,305 to 3,578 um\ :sup:`2` and the
ties from 54,287 to 11,902 um\ :sup:`2`.

What the trials showed
----------------------

The tree's power is mostly the wire and the flops' clock pins, which every
tree design switches alike. Sizing for slew left 10 mW in the tree, so the
slew target decided the rest: 0.10 ns cost 1.1 mW more than 0.12 ns, and
0.14 ns saved 1.0 mW in the tree but spread the flops, and the balance took
0.5 mW of it back. The largest single saving after the sizing was to clock
the balance chains of gated groups behind their gates (T10).

Small tree buffers made three things worse that the old tree hid. The first
sizing left slews up to 0.27 ns (T3). An overshoot in the balance's second
round moved the latest flops by up to 0.18 ns and the skew to 0.470 ns
(T10). And a bank whose macros hung below the tree builder's branches led its
capture flops by 0.16 ns at the slow corner but not at all at the fast one
(T12), because its clock was mostly wire and the flops' mostly cell delay.
Buffer delay chains did not fix that, so the bank gates now hang from their
taps, and their own chains make both paths mostly cell delay (T13).

The flops are the largest load that no trial changed. A flop whose clock runs
in every cycle draws 5.8 uW even with still data (a spare flop), and a gated
flop about 2.2 uW in the bench workload, so the flops draw 14.8 mW in every
estimate.

Not run
-------

The trials were not routed. A first build of the T5 design reached detailed
routing and was stopped when the review's findings changed the tree, so it
gave no routed figure.
