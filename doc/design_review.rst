Dracaenite-ZSU design review
============================

The plan of Dracaenite-ZSU was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. Every finding below
is a case that failed in the plan as it stood. The plan was then fixed, and
no requirement was eased. The Dracaenite-ZSU design specification describes
the design after these fixes.

In the tables, ``+test=NAME`` is a run of the top-level testbench,
``make bench-lanes1`` runs the testbench built with ``LANES = 1``, and
``make model`` runs the protocol models. Physical checks are project scripts
or sign-off runs. A test or run marked planned does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The bank clock gates were open only in LOAD, RUN and OUTPUT. The
       last faces of a tile write after the unit has entered DRAIN, so their
       writes got no clock edge and up to seven pairs were unloaded and
       shaded with old counts.
     - serious
     - The gate is open at every read and write of its bank. DRAIN ends only
       after the last write has landed.
     - ``+test=workload`` and ``+test=tile_boundary`` with the last seven
       beats of a tile on distinct pairs, on RTL, and gate-level simulation
       of the same runs in the sign-off run
   * - DR-2
     - Two faces on one pair, six beats apart. The first writes ``stencil``
       and ``mode`` at the edge at which the second reads them, so the whole
       read word is undefined. Only the stencil word and SPLIT were
       forwarded, so the second face used a random form and slot select.
       The kit's behavioural model returns old data, so a plain testbench
       cannot see this.
     - serious
     - At the read edge the lane registers whether port B writes the same
       address, and then takes the port B write data in place of DOUT for
       both words. The history forwards per-sample counts, and FORM, PLANES
       and SLOT never change during RUN.
     - ``+test=same_pair`` at every distance from 1 to 8, with an SRAM model
       that returns random data on a same-address read and write, and
       ``make model`` (counterexample C-8 of the models document)
   * - DR-3
     - The history had no valid bits and shifted only on results. After a
       core reset it matched pair 0 with count 0, and after a tile it still
       held that tile's last counts for the next tile's first faces.
     - serious
     - The history shifts in every cycle, bubbles included. Valid bits
       clear at reset and at LOAD start.
     - ``+test=tile_boundary``, ``+test=core_reset`` in mid-tile followed by
       faces on pair 0, and ``make model`` across a tile boundary
       (counterexample C-7)
   * - DR-4
     - The loop budget of 6.1 ns of logic and wire left out clock to Q,
       setup and the derate. 7.5 - 0.22 - 0.34 - 1.05 x (0.44 + 6.1) gives
       0.07 ns of slack instead of 1.2 ns, so rev B's zero stop would fail
       setup with no means to resize.
     - serious
     - Logic and wire within 5.0 ns. The 1.2 ns slack is a target measured
       on the routed rev A database.
     - ``make check-loop-slack`` on the routed database (R26: loop registers
       +3.074 ns), rev B's path timing (``make revb-paths``) and rev B's
       sign-off (runs/r15_tie_reserve.rst)
   * - DR-5
     - Lane 1 evaluates the face plane one pixel to the right, so its x
       offsets run from 8/16 to 23/16. In a 5-bit signed operand the
       offset 22/16 wraps to -10/16, and two samples of every odd pixel got
       a wrong depth.
     - serious
     - The odd pixel's x offset is taken in full, as the 4-bit offset's
       product plus a separate term of 16 x dz/dx.
     - ``+test=odd_pixel`` with nonzero dz/dx at the reset sample grid and
       at the extreme offsets, checked against the model
   * - DR-6
     - With ``LANES = 1`` and ``rast_valid`` held high, a two-entry skid
       filled in four cycles and lost the fifth beat. Stalling instead
       would make a beat wait, and its odd pixel would write ten cycles
       after acceptance.
     - serious
     - With ``LANES = 1`` every acceptance clears ``rast_ready``, so no beat
       waits and the odd pixel writes at A+8.
     - ``make bench-lanes1`` with valid held high and an assertion that
       every write lands within 8 cycles of acceptance
   * - DR-7
     - The SRAM inputs need about 1.0 ns of hold (B_DIN, B_BM) and 0.85 ns
       (addresses) at the slow corner. Port B driven straight from the loop
       register failed hold by about 0.6 ns at the slow corner and 0.25 ns
       at the fast corner, and rev B cannot add delay cells.
     - serious
     - Hold is repaired at both corners in rev A. Banks are clocked up to
       0.3 ns ahead of the flops within the 0.6 ns skew limit, and the
       channels keep room for delay cells.
     - hold at the slow and fast corners in the sign-off run (R26: +0.138
       and +0.029 ns), ``make review-checks`` (R26: SRAM input hold +0.138 ns
       slow and +0.029 ns fast) and ``make check-clock-tree`` (R26: bank
       lead 0.169 to 0.274 ns at the slow corner)
   * - DR-8
     - The rev B tie bit drove eight sites, its write mux, a read-back gate
       and a scan input, a fanout of 11 against the kit's 8 and about
       0.32 pF over 1,700 um against the flop's 0.3 pF.
     - serious
     - A second spare flop takes the bit at LOAD start, and one spare
       buffer per lane drives channel 3. The change stays within 30 gates.
     - ``make review-checks`` (the tie bit's AO21 gates within 84.0 um of
       every site, R26), the gate count of ``eco/revb.tcl`` (23 on R26) and
       rev B's sign-off (runs/r26_release.rst)
   * - DR-9
     - The pocket of 283 by 137 um beside each mode macro lay outside the
       100 um reach of the planned grid. A cell at (420, 5) was 218 um from
       the nearest channel group.
     - serious
     - Group positions are computed from the free area, pockets included,
       and a script checks the 100 um rule.
     - spare coverage script on the placed and the final database, seen to
       fail once with a group removed (``make check-scripts-selftest``)
   * - DR-10
     - A face anchored at the even pixel's center in 24 unsigned bits can
       be out of range there while the odd pixel's samples are in range.
     - lesser
     - The beat carries a 26-bit signed anchor.
     - ``+test=odd_pixel`` and the model
   * - DR-11
     - A ready that followed a registered last flag accepted the next
       tile's first beat one cycle after the last one, and that beat then
       waited over 1,000 cycles.
     - lesser
     - The next value of ready is cleared by the acceptance of the last
       beat itself.
     - ``+test=tile_boundary`` with ``rast_valid`` held high across the
       boundary, and ``make model`` (counterexample C-3)
   * - DR-12
     - A reset asserted just before an edge could let a neighbour take a
       half-cleared beat.
     - lesser
     - Handshake outputs are held inactive in reset. The interface states
       what happens in the cycle of assertion and each reset's minimum
       length.
     - ``+test=core_reset``, ``+test=ahb_reset`` and ``+test=reset_min``,
       and ``make model`` (counterexamples C-1, C-2 and C-6)
   * - DR-13
     - The single evaluate stage (products, carry-save tree, add, clamp,
       700 um of gather wire) came to about 7.5 ns with derate and had no
       margin.
     - lesser
     - Evaluation takes two stages, compare and select share one, and the
       write stays at A+7.
     - setup at the slow corner in the sign-off run
   * - DR-14
     - The six-row stack fitted the trial core only for a narrow range of
       cell area.
     - lesser
     - The channels take up the difference when the core is sized at
       freeze. The stack fits down to about 1,100 um of core height.
     - the CI floorplan check of the placed design
   * - DR-15
     - With ``LANES = 1`` the one lane gathers from both banks across the
       corridor, and any extra stage breaks the eight-cycle bound.
     - lesser
     - None for the layout, because ``LANES = 2`` is built. The floorplan is
       redone and the bound checked again if ``LANES = 1`` is chosen.
     - ``make bench-lanes1`` for the bound in RTL

Second reading
--------------

A second reading of the fixed plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-16
     - A face six cycles behind another on the same pixel reads its mode
       word at A+1, at the edge of the first face's write. The select at
       A+5 uses FORM and SLOT from that undefined word, before forwarding
       can correct it at A+6.
     - serious
     - Collision capture. At each read edge the lane registers a
       same-address write and the port B write data, and the corrected
       word is taken from that data.
     - ``+test=same_pair`` with the collision SRAM model, and ``make model``
       (counterexample C-8)
   * - DR-17
     - Rev B's tie gate sits in the A+5 test-and-select stage, which had no
       slack reserved for it, so rev B could fail setup there.
     - serious
     - A setup reserve of 1.2 ns on the A+5 paths through the eight tie
       sites, checked on the routed database by a project script.
     - ``make check-loop-slack`` at all sixteen hook sites, failing unless
       it finds eight of each kind (R26: tie sites +1.862 ns, each edge
       projected from the greater-than net's required time; zero stops
       +1.758 ns after one spare gate)
   * - DR-18
     - A tile that no face touches never leaves RUN, because only a
       last-flagged beat ends it.
     - serious
     - Every tile ends with a last-flagged beat, and its coverage may be
       zero.
     - ``+test=empty_tile``
   * - DR-19
     - The slope scale was open, and two readings of it differed by a factor
       of 16 in every sample depth.
     - serious
     - A slope's least significant bit is one depth unit per 1/16 pixel,
       and no bit is rounded before the clamp, as the interface states.
     - ``+test=odd_pixel`` and the model
   * - DR-20
     - An AHB write in the first cycle after ``ahb_hresetn`` was released
       was lost but answered OKAY.
     - serious
     - The address-phase flops are reset by the raw ``ahb_hresetn``, and
       the data phase is stalled until the slave is out of reset.
     - ``+test=ahb_reset`` and ``+test=registers`` with HREADY driven by
       another slave, and ``make model`` (counterexample C-1)
   * - DR-21
     - Compressed counts had no meaning for an explicit pixel, so a hub that
       loaded one with SPLIT = 0 gave undefined counts.
     - lesser
     - Explicit pixels are always split and written with SPLIT = 1. One
       loaded with SPLIT = 0 sets STATUS.LOAD_ERR and is taken as split.
     - ``+test=compression``

Clock tree of release 1.1
-------------------------

The clock plan of release 1.1 (tree buffers below the taps sized for their
own nets, no dummy loads, one tie cell for up to eight loads, and a hold
margin of 0.08 ns in the routed ECO) was reviewed apart from its writing. The review
worked its cases on a trial clock tree database, R24's placement with the
first version of the new tree, at the slow corner on the placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-1
     - The first sizing counted only the box of a buffer's loads at
       0.175 fF/um, without the wire from the buffer to them. A
       ``sg13g2_buf_2`` whose five flops lay 150 um away drove about 83 fF
       and gave 0.272 ns of slew at their clock pins. 741 of 5,421 register
       and macro clock pins were over 0.15 ns at the slow corner, and 29
       over sign-off's 150 ps at the typical corner.
     - serious
     - The box takes in the buffer, and with the wires estimated every tree
       and delay buffer whose output or load pins see more than 0.12 ns at
       the slow corner goes up one size until none does, once after the
       first guess and again after the last fanout split.
     - The clock tree stage's report of the slowest clock pin (0.120 ns in
       the trial), and sign-off's clock-pin slew check on the routed
       database
   * - CR-2
     - The plan named a clock slew limit of 0.15 ns that the SDC does not
       hold, so ``make check-clock-slew`` passes with "no clock-path limit".
     - lesser
     - The plan now names sign-off's limit (150 ps at the clock pins at the
       typical corner) and the flow's own target of 0.12 ns at the slow
       corner. No clock-path limit went into the SDC, because the flow's
       repair would then act on the clock nets after the balance.
     - Sign-off's clock-pin slew check
   * - CR-3
     - The latest sink arrived at 2.831 ns on the flow's estimate, and at
       3.019 ns with the routed clock wire's capacitance, over the 3.0 ns
       limit. Undersized leaves spread the flops of a group, and the balance
       aimed every group at the latest one.
     - serious
     - CR-1's sizing shortens the slow leaves, and the balance rounds down
       in every round, so that no group overshoots its target.
     - ``make check-clock-tree`` on the routed database of the release run
   * - CR-4
     - The bank lead reached 0.326 ns after the clock tree stage, because
       timing repair and the last fanout split changed the leaves after
       the banks were balanced.
     - serious
     - The banks are balanced again at the end of the stage.
     - ``make check-clock-tree`` (bank lead), and the routed ECO's lead
       check
   * - CR-5
     - Two comments gave wrong figures (a ``sg13g2_buf_4`` slew of 70 ps for
       40 fF, which is 88 ps, and 0.02 ns of hold to spare after the
       reroute, which is 0.05 ns).
     - lesser
     - Corrected.
     - None needed

The merged tie nets (``RESET_B`` pins and the SRAMs' constant inputs), the
fanout and capacitance limits of the clock nets and the SRAM input hold at
the fast corner gave no failing case. Some clock gate clones drive their
branch with up to 0.27 ns of slew at the slow corner, as in release 1.0.1,
but no register or macro clock pin sees more than the 0.12 ns target.

A second reading covered the changes that followed these rows: the bank
gates hung from their taps, the fast-corner floor of the bank balance, the
delay chains behind clock gates and the balance that rounds down. It worked
its cases on the trial database of the committed flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-6
     - The slew repair stops at ``sg13g2_buf_16`` without a word, and the
       stage reports the slowest register clock pin only. Two branch buffer
       inputs below one ``sg13g2_buf_16`` stayed at 0.134 and 0.129 ns,
       and 23 clock gate outputs up to 0.279 ns, while the log read 0.120 ns.
     - lesser
     - None in release 1.1, whose flow was fixed when this was found. The
       plan states the case. Every register and macro clock pin was at
       0.120 ns or less, and sign-off's check is at those pins.
     - Sign-off's clock-pin slew check on the routed database
   * - CR-7
     - The bank balance rounds its first round down and runs two rounds, so
       a copy can stay up to one stage over its 0.18 ns target. Lane 0's
       channel 2 copy ended at 0.264 to 0.270 ns, 0.01 ns under the routed
       ECO's trim limit of 0.28 ns. In R18 the routed wires added 0.07 ns to
       that bank.
     - lesser
     - None in release 1.1. The routed ECO measures every copy on its
       extraction and trims one over 0.28 ns, and by the review's count a
       trimmed copy still leads by about 0.026 ns at the fast corner.
     - ``make check-clock-tree`` (lead) on the routed database, and the
       ECO's lead report
   * - CR-8
     - The plan did not describe the bank gates hung from their taps, the
       removal of the buffers left without a load, the fast-corner floor or
       the single-flop allowance, and gave the lead as about 0.18 ns.
     - lesser
     - The plan's clocking section now gives each, with the leads that the
       trial reached.
     - Document only
