Release history
===============

The block's releases, as the run records in this folder tell them. The
README gives the current release, its figures and how to build it.

Release 1.0 (R20)
-----------------

RTL freeze was declared on the RTL of 51d1626. Two changes followed it, both
for sign-off misses of R8 (597b400): each lane keeps its own copy of the
sample positions, and the loop keeps its increment and decrement apart from
their select (``r10_closure_flow.rst``).

Release 1.0 is commit 3ab4c78. R20, ``make release`` at 3ab4c78 on a fresh
clone with an empty build folder and 8 threads, rebuilt rev A from
synthesis, made rev B on it, signed off both with ``--record`` and
``--release``, passed every project check, the base-layer XOR and rev B's
path check, and ended ``release: PASS`` after 3 h 17 min
(``r20_release.rst``). It is the only ``make release`` that has passed in
one piece from an empty build folder. Sign-off read +0.027 ns of slow setup
on rev A and +0.029 ns on rev B, and rev B used 8 spare cells for the zero
stop and 23 for the tie option. The table in the next section sets R20's
other figures beside those of release 1.0.1.

The bank lead trim of the routed ECO came with release 1.0. The trim has
acted only in R18T, a trial on R18's final database, where it took the worst
lead from 0.308 to 0.269 ns and the fast hold from +0.050 to +0.034 ns. R18T
passed every sign-off check except the comparison with R20's record, and
every project check, but it is not a release run. In R20 and R24 no bank
copy was over its limit, so the trim did not act.

Release 1.0.1 (R21 to R26)
--------------------------

Release 1.0's layout was signed off in R20, but a clean rebuild of its flow,
R21 at 4eb36f3, ended ``SIGNOFF FAIL`` on setup (-0.863 ns) and on the
record comparison (``r21_clean_rebuild.rst``). The flow changed for release
1.0.1:

* The capture and Booth digit nets of the plane evaluators are built as
  buffer trees at their load clusters after global placement
  (flow/evaluator_fanout.tcl).
* Every estimate uses wire RC fitted to the extraction (flow/rc.tcl,
  ``r20_rc_calibration.rst``), and placement holds the tie-site and borrow
  targets.
* The routed ECO keeps its best round and times the nets that it changes on
  an estimate of their own wire.
* Placement repeats between clones (``r22_repeatable_placement.rst``), and
  the thread count is pinned at 6 in the Makefile.

With these changes the routed database missed setup before the ECO by
0.013 ns on the ECO's extraction (R24), where R20 and R21 were 1.56 and
1.45 ns short, and the ECO ended in one round (``r23_closure_trial.rst``,
``r24_two_clone_builds.rst``).

In R24, ``make final`` at 487e83d in two clones at different paths, each
from an empty build folder, took 2 h 38 min and gave the same databases,
DEF and netlists, file for file, and a GDS XOR empty on all 34 layers.

R25, the first ``make release`` on R24's layout at 487e83d, ended FAIL.
Rev A's release run ran beside its sign-off run and rev B's and, by mistake,
two sign-off runs of another checkout. It failed ``signoff``'s RTL
comparison after it had taken a second way in (an optimised read of the
RTL), on a netlist that the other run had passed. A time-out of the first
way under that load is the likely cause, but it was not shown. The run
passed when run again alone. R25 also made release 1.0.1's rev B
(``make revb-layout``), which uses 8 spare cells for the zero stop and 23
for the tie option.

Release 1.0.1 is commit 0f9a119. Between 487e83d and 0f9a119 only the
release rule of the Makefile, a comparison target and the records changed.
R26, ``make release`` at 0f9a119 in the first clone of R24, compared every
stage's input stamp, rebuilt nothing and took 1 h 27 min on an otherwise
idle machine. Rev A and rev B each ended ``SIGNOFF PASS`` with ``--record``
(29 passed) and with ``--release`` (30 passed). Every project check, rev B's
base-layer XOR and its path check passed, and both revisions' hand-off views
were written, with their checksums in the integration notes. Every target of
the specification was met, including the bank lead (0.169 to 0.274 ns at the
slow corner), which ``signoff`` does not measure (``r26_release.rst``).

.. list-table:: Releases 1.0 and 1.0.1 and the clean rebuild between them
   :header-rows: 1

   * - figure
     - R20, release 1.0
     - R21
     - R24 and R26, release 1.0.1
   * - routed ECO rounds
     - 3
     - 5
     - 1
   * - sign-off, slow setup (ns)
     - +0.027
     - -0.863 (fail)
     - +0.193
   * - sign-off, fast hold (ns)
     - +0.056
     - +0.057
     - +0.029
   * - standard-cell area (um2)
     - 850,435
     - not read
     - 862,029
   * - power, typical corner, bench workload (mW)
     - 59.5
     - 59.6
     - 59.5
   * - rev B: tie option / zero stop slack (ns)
     - +1.102 / +1.796
     - not built
     - +1.442 / +1.869
   * - rev B: spare cells, zero stop / tie option
     - 8 / 23
     - not built
     - 8 / 23

Release 1.1 (R27 to R30)
------------------------

R27, a clean ``make signoff`` of 37c8b47 in a fresh clone, rebuilt release
1.0.1's layout and signed it off, and its power table put 21.7 of the
block's 59.5 mW in the clock tree below the trunk's taps, all
``sg13g2_buf_16``, and 54,287 um\ :sup:`2` in 7,480 tie cells. Release 1.1
set sign-off goals of 46.0 mW and 790,000 um\ :sup:`2` of standard cells.

The trials of R28 judged tree designs at the clock tree stage with an
estimate made from the sign-off power check's own script and R26's pin
activities (r28_clock_tree_trials.rst). The tree buffers below the taps are
now sized for their own nets and held to 0.12 ns of slew at the slow corner,
the balance chains of gated groups run behind their gates, the bank gates
hang from their taps, and one tie cell drives up to eight loads. Two reviews
of the changed clock plan gave the rows CR-1 to CR-8 of the design review.

R29 built the layout at 08a3bc2 in two clones, which wrote the same files
from the netlist to the GDS and SPEF, now that the GDS carries no dates and
the SPEF a fixed date line. R30, ``make release`` at e82ca10 on that layout,
signed off release 1.1 at 45.37 mW and 765,909 um\ :sup:`2`
(r30_release.rst).

Release 1.2 (R31 to R35)
------------------------

R32 ran the kit's extra DRC rules on release 1.1 (no marker; LU.c with
LU.c1 took 4 hours), and both sign-off configurations now run them. R33
found why release 1.1 holds only +0.014 ns at an SRAM input at the fast
corner: the routed ECO's hold repair timed the nets that it changed on an
optimistic placement estimate. The ECO now scales that estimate, judges
every SRAM input on its own extraction and repairs in another round below
0.07 ns, and the project check holds every SRAM input to 0.05 ns. R34 built
the layout at f4400c6 in two clones (the same files), and R35, ``make
release`` at 2c852a1 from an empty build folder on another machine, built
the same files again and signed off release 1.2 at 45.38 mW and 766,040
um\ :sup:`2`, the extra rules with no marker, and every SRAM input at
+0.079 ns or more (r35_release.rst).

Release 1.3 (R36 and R37)
-------------------------

Release 1.2's layout breaks the kit's antenna rule at ten SRAM inputs, at
ratios of 224 to 268 against 200, when the SRAMs' own metal and gates are
counted and a driver or diode protects a gate only from the metal layer that
joins it. ``check_antennas`` does not see the macros' metal and gates, and
the kit's deck counts a net with a driver anywhere on it as protected. From
14927e4 the flow puts a diode in front of every SRAM signal input and beside
every gate on an SRAM output, and the project check ``check-antenna-strict``
runs the deck in that way on both revisions. R36 built rev A's layout with
them (3,028 diodes) and found no gate at or over 200; on release 1.2's GDS
the same check found the ten inputs (``r36_macro_diodes.rst``). R37, ``make
release`` at 5985dc1 from an empty build folder beside a second clone that
built the same files, signed off release 1.3 at 45.35 mW and 781,417
um\ :sup:`2`, the extra rules with no marker, and no gate at or over 200 in
either revision (``r37_release.rst``). Its cells take 15,377
um\ :sup:`2` more than release 1.2's (the diodes 16,471 more, by
``r37_power_breakdown.txt``), and slow setup is +0.060 ns against +0.183 ns.

Open items in full
------------------

These are the open items of the README, each with the runs behind it.

* The fast hold margin of release 1.0.1 is small: +0.029 ns in R26, at lane
  0's depth macro 0 (``B_DIN[2]``, from ``u_tile_engine.load_depth_data[2]``),
  against +0.056 ns in R20. In R24 the routed ECO found +0.023 ns before its
  round and repaired hold to its 0.05 ns margin (+0.059 ns on its estimate,
  with 4 hold buffers), and the extraction after the reroute read +0.029 ns.
* The routed ECO trims a bank copy that leads by more than 0.28 ns with one
  delay buffer per round. It cannot lengthen a lead that is too short (a
  macro clocked after its capture flops), nor trim a copy whose least lead
  is under 0.15 ns. It has acted only in R18T (see release 1.0 above).
* The tie-site reserve is held by path delay targets that sign-off does not
  see (flow/tie_reserve.tcl), in placement (since ed9f40a), in the clock
  tree stage and in the routed ECO. In R20 the routed wires put lane 1's
  equality net ``_46845_/Y`` 1.563 ns behind its target before the ECO,
  which spent its first round on it. The global placer does not see the
  targets, only the repairs after it.
* The flow holds the rev B borrows and the equality nets to path delay
  targets (flow/loop_reserve.tcl, flow/tie_reserve.tcl) that sign-off does
  not see. OpenSTA warns that their driver pins are not valid endpoints
  (STA-1551), but times them as internal path ends and repairs them.
* Rev B can add no diode. Nets that rev B reroutes between distant gates can
  break the antenna rule in a later route, because the router chooses the
  layers, and rev B then takes a spare inverter's input as gate area at the
  failing pin.
* The rev B ECO's antenna shield puts a spare inverter on a failing net near
  the failing pin, but the router decides whether it joins the failing
  metal piece. On R18's first try it did not, in two rounds. The ECO now
  picks the spare flops' reset net so that the case is less likely, and
  still stops when a violation stays.
* The routed ECO times the nets that a round changes or makes on a placement
  estimate with the fitted wire RC. It makes the estimator the parasitics
  source with ``est::set_parasitics_src placement``, a command of OpenROAD's
  Tcl namespace that its manual does not describe. Nets that the round
  leaves alone keep their extracted wires.
* The wire RC of flow/rc.tcl was fitted on one routed database (R20). At
  single endpoints the global-route estimate still lies between 0.75 ns
  under and 0.62 ns over the extracted slack, because coupling varies from
  net to net (``r20_rc_calibration.rst``).
* The evaluator fan-out trees cover the capture and Booth digit nets and
  their inverted copies only. They do not reach a net behind a decode gate.
  R23's worst block-sum path ran from a nor2 through a chain of buf_1
  cells. Other wide nets are still split by repair_design into serial chains
  of small buffers. On R20's global placement, with the trees built and the
  kit's wire RC, ``load_word_valid``'s fan-out to a bank's collision flop
  passed eight buffers in a row, 5.1 ns to the last one, and that path kept
  +0.33 ns with ideal clocks.
* The kit's extra DRC rules are not run (``[decks] extra_rules = false``),
  as at a release of this size, because they ran past 90 minutes on this
  die. The sign-off DRC does not check density.
* The crossings check takes the raw ``ahb_hresetn`` on the address-phase
  flops on its listed reason (the fabric releases it in step with
  ``ahb_hclk``), and the SDC times that reset by ``set_max_delay`` alone.
* The LANES = 1 setting is tested in RTL only. Its floorplan is not built.

Building and repeating
~~~~~~~~~~~~~~~~~~~~~~

* ``make release`` has passed in one piece from an empty build folder once
  (R20 at 3ab4c78, 3 h 17 min). Release 1.0.1's run, R26, passed in one
  piece on a build folder whose stages R24 had built from empty at 487e83d
  (``make final``, 2 h 38 min), and took 1 h 27 min. R25 failed under load
  (see above), so run the release on an otherwise idle machine.
* Builds repeat between clones since 487e83d at the pinned thread count.
  Before 2b16fcf the scan replacement removed its tie cells in an order set
  by memory addresses, which changed the ids of later cells and nets and so
  the global placer's order (``r22_repeatable_placement.rst``). The last
  ``optimize_mirroring`` took nets of equal length in an order set by memory
  addresses inside OpenROAD, and it moved one cell's orientation in one of
  three builds of R22 when it ran inside the detailed placement step. It now
  runs in an openroad session of its own (de82579). In R24 two clones wrote
  the same file at every stage to the final DEF, and a CI clone placed with
  8 threads wrote the same placed database. Past placement, builds with
  another thread count, or whose environment differs in other ways than its
  path, were not compared. In R37 the two clones' ``synth.v`` files held
  the same lines, but two ``sg13g2_buf_1`` cells of lane 1's count nets
  stood in another order in the second; both placed the same database and
  every later file was the same (``r37_release.rst``).
* ``make model`` needs the Debian package ``rumur``
  (``apt-get install rumur``), which the project does not install. The model
  runner fails with an install hint when it is missing.

Other limits of the flow
~~~~~~~~~~~~~~~~~~~~~~~~

These are still true, but they matter only to someone who changes the flow.

* The rev B ECO chooses the sites that get a spare driver by the earliest
  required time of either edge against the latest arrival of either, which
  is more cautious than ``check-loop-slack`` (lane 0, sample 2 of R16: 1.071
  against 1.317 ns). It then adds a driver only where a site is under
  0.8 ns, and none was on R16, R18, R20 or R24 (R26).
* The routed ECO holds, for the rest of a round, every net on which a repair
  stops with RSZ-0074 (a global route that misses a pin after a resize), and
  its setup repairs run without buffer removal, which ignores dont_touch. No
  net was held in R14's second try, R16, R18, R20 or R24. repair_design runs
  ahead of the setup repair for the same reason.
* The flow's own repair after global routing is off, because its
  incremental route ended in congestion in R11. The repair before detailed
  routing does that work and routes the design again.
* R13's database came from an ECO that was resumed three times from its last
  written round, with the ECO script changed in between
  (``r13_fanout_and_reserve.rst``), so the committed flow does not rebuild
  it.
* Two pieces of code are repeated: flow/eco_round.tcl and
  scripts/rc_compare.tcl load the Liberty views in the same way, and
  flow/evaluator_fanout.tcl collects a cluster's members in two places. They
  were left so that the flow files of release 1.0.1 stay those of 487e83d.
* Scan-shift reset release (R37): at the slow corner the reset flops need
  the release of ``core_rst_n`` 2.705 ns before a ``core_clk`` edge at the
  pins (recovery), and some of the 415 flops that the bypassed reset reaches
  would take a release up to 0.931 ns after an edge at that edge (removal),
  so a release in that window leaves the flops at two edges. In release 1.2
  (R35) the figures were 2.446 and 0.971 ns, with 137 flops in the window.
  ``make reset-window`` prints both figures at each corner.
* Shift-mode setup at the slow corner reads +2.983 ns in release
  1.3's rev A (R37), +3.240 ns in release 1.2's and +3.994 ns in release 1.1
  (R30). R37's rev A report for shift at the slow corner (``--record`` run)
  gives the same kind of path as R35's: ``core_rst_n`` through the scan
  bypass to ``RESET_B`` of ``u_tile_engine.shd_data[30]``, arrival 4.096 ns
  and recovery 0.420 ns, with three ``sg13g2_buf_1`` fan-out stages taking
  3.12 ns at slews up to 1.32 ns. R35's sign-off report for shift at
  the slow corner was read on both revisions: the five worst endpoints are
  all the 7.5 ns maximum-delay check from ``core_rst_n``, through the scan
  bypass of the core reset synchronizer, to ``RESET_B`` of
  ``u_tile_engine.shd_data`` flops (arrival 3.839 ns, recovery 0.421 ns).
  Three ``sg13g2_buf_1`` fan-out stages on that tree take 2.84 ns of it,
  with slews up to 1.22 ns. The next group (``core_clk``) has over 26 ns of
  slack. R30's reports are not on this machine, so the path that set
  +3.994 ns in release 1.1 was not read.
