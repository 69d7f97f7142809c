R33: the SRAM input hold of release 1.1 and the routed ECO
==========================================================

Release 1.1 (R30) left +0.014 ns of fast-corner hold at lane 1's depth
macro 0, ``B_DIN[11]``, and its routed ECO had estimated +0.081 ns for the
worst endpoint after its repair. R33 reads that path in the ECO's timer and
in sign-off's, then runs the changed ECO on the same routed database.

Where the ECO's figure came from
--------------------------------

Every figure below is at the fast corner, func mode, on R30's build folder
(the layout of R29, whose views' checksums equal those of release 1.1 in
doc/integration.rst). The ECO's timer was run in a session of its own on
the routed database before the ECO (``5_route_drt.odb``) with the ECO's
round 0 extraction, and on the ECO's round 1 database with its own
extraction, which is what sign-off timed.

.. list-table:: The path from ``u_tile_engine.load_depth_data[11]`` to
   ``B_DIN[11]`` (rising data)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before the ECO (extraction)
     - after the ECO (extraction)
     - sign-off, R30
   * - load on the flop's Q
     - 0.2225 pF
     - 0.1547 pF
     - 0.1547 pF
   * - clock to Q
     - 0.2993 ns
     - 0.2693 ns
     - 0.2693 ns
   * - ``wire10858`` (``sg13g2_buf_8``)
     - 0.1948 ns
     - 0.1438 ns
     - 0.1438 ns
   * - capture clock at ``B_CLK``
     - 0.9189 ns
     - 0.9183 ns
     - 0.9183 ns
   * - SRAM hold time
     - 0.3522 ns
     - 0.3556 ns
     - 0.3556 ns
   * - slack
     - +0.0948 ns
     - +0.0140 ns
     - +0.0140 ns

The ECO's timer and sign-off agree on the extracted layout to the
picosecond, for the clock arrival, the macro's hold arc and each net. The
gap lies in what the repair timed. Round 1's hold repair hung a hold buffer
(``hold13838``, ``sg13g2_dlygate4sd3_1``) on the flop's output net for
another of its loads, which moved part of the net's wire behind the buffer.
The flop then drove 0.068 pF less, and its path to ``B_DIN[11]`` became
0.08 ns faster. The repair timed that changed net on the placement estimate
(flow/rc.tcl's signal fit), which put 0.2055 pF on it against the 0.1547 pF
that the extraction after the reroute found, so it read the pin above its
0.08 ns margin. The ECO only ranked setup and hold below zero, so it stopped
after round 1 with the pin at +0.014 ns. Round 0's worst fast hold,
+0.014 ns as well, was another pin (lane 1's depth macro 1, ``B_ADDR[6]``).

The signal fit of flow/rc.tcl comes from the nets of the worst setup paths.
Written out with ``estimate_parasitics -placement -spef_file`` on the ECO's
round 1 database and compared net by net with its extraction (46,950 nets
matched by name, fast corner), it gives more capacitance than the
extraction on most nets:

.. list-table:: Estimated over extracted capacitance, by extracted net
   capacitance
   :header-rows: 1
   :widths: 24 12 12 12 12 12 12

   * - extracted
     - nets
     - 10%
     - 25%
     - median
     - 75%
     - 90%
   * - 0.5 to 5 fF
     - 26,649
     - 0.861
     - 1.016
     - 1.217
     - 1.455
     - 1.712
   * - 5 to 20 fF
     - 9,276
     - 0.985
     - 1.086
     - 1.216
     - 1.367
     - 1.578
   * - 20 to 50 fF
     - 3,653
     - 0.977
     - 1.083
     - 1.189
     - 1.338
     - 1.543
   * - 50 to 100 fF
     - 1,475
     - 0.878
     - 0.995
     - 1.132
     - 1.305
     - 1.524
   * - 100 fF and more
     - 805
     - 0.512
     - 0.729
     - 0.980
     - 1.160
     - 1.320

An estimate over the extraction is optimistic for hold. The ECO's fast
corner times hold alone, so the ECO now scales that corner's estimated
signal capacitance by 1/1.22, the median above, and a net that the repair
changes is then as likely to read fast as slow. The scatter stays wide, so
the ECO also judges the SRAM inputs on its own extraction after each
reroute: a round that leaves any SRAM input under 0.07 ns, at either corner
with the test controls low or free, counts ``sram_hold`` as a failing check,
and the next round repairs that pin on the extracted wires. 0.07 ns is the
project's bound of 0.05 ns plus 0.02 ns for rev B's reroute: rev B read
2 ps less than rev A at the worst pin in R30, and a rerun of rev B's ECO on
R30's rev A (two threads) rerouted none of the 1,130 nets into an SRAM
input, so that loss comes from coupling to the rerouted nets beside them.

The project's check (``make review-checks``, part ``sram_hold``) now holds
every SRAM input to +0.05 ns at the slow, typical and fast corners in func
and shift mode. Run on R30's layout it fails, as it must (its lines, with
those for each macro left out)::

   review_checks: sram_hold func slow PASS (SRAM input hold func slow: worst 0.150 ns over 592 timed pins, 2800 tied)
   review_checks: sram_hold func typ PASS (SRAM input hold func typ: worst 0.166 ns over 592 timed pins, 2800 tied)
   review_checks: miss: hold 0.014 ns at gen_lane[1].u_lane.gen_bank[0].gen_depth[0].u_depth.u_macro/B_DIN[11]
   review_checks: miss: hold 0.042 ns at gen_lane[1].u_lane.gen_bank[0].gen_depth[1].u_depth.u_macro/B_DIN[2]
   review_checks: sram_hold func fast FAIL (SRAM input hold func fast: worst 0.014 ns over 592 timed pins, 2800 tied; 2 misses)
   review_checks: sram_hold shift slow PASS (SRAM input hold shift slow: worst 0.150 ns over 592 timed pins, 2800 tied)
   review_checks: sram_hold shift typ PASS (SRAM input hold shift typ: worst 0.166 ns over 592 timed pins, 2800 tied)
   review_checks: miss: hold 0.014 ns at gen_lane[1].u_lane.gen_bank[0].gen_depth[0].u_depth.u_macro/B_DIN[11]
   review_checks: miss: hold 0.042 ns at gen_lane[1].u_lane.gen_bank[0].gen_depth[1].u_depth.u_macro/B_DIN[2]
   review_checks: sram_hold shift fast FAIL (SRAM input hold shift fast: worst 0.014 ns over 592 timed pins, 2800 tied; 2 misses)

The changed ECO on R30's routed database
----------------------------------------

f4400c6's ``flow/eco.tcl`` ran on R30's routed database before the ECO
(``5_route_drt.odb``) in a scratch folder, at four threads, beside the
extra-rule DRC runs of release 1.1 (R32, four to eight KLayout processes), from
23:33 to 01:00. Thread count and load differ from a build, so its routes are
not those of a build at six threads; it judges the method.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (ECO extraction)
     - round 0
     - round 1
     - round 2 (kept)
     - R30's ECO, round 1
   * - setup, slow
     - -0.207 ns
     - +0.196 ns
     - +0.183 ns
     - +0.198 ns
   * - hold, fast
     - +0.014 ns
     - +0.041 ns
     - +0.076 ns
     - +0.014 ns
   * - hold, slow
     - +0.118 ns
     - +0.158 ns
     - +0.241 ns
     - +0.150 ns
   * - least SRAM input hold
     - +0.014 ns (19 pins under 0.07)
     - +0.041 ns (1 pin)
     - +0.079 ns (none)
     - +0.014 ns
   * - cells new or moved
     - 
     - 79
     - 4
     - 75
   * - bank leads, slow
     - 0.100 to 0.275 ns
     - 0.102 to 0.273 ns
     - 0.102 to 0.273 ns
     - 0.102 to 0.273 ns

Round 1 fixed ``B_DIN[11]`` (a hold buffer in front of ``wire10858``) and
left one pin, lane 1's depth macro 1 ``B_DIN[2]``, at +0.041 ns. Its repair
had read +0.084 ns there: the flop ``load_depth_data[34]`` drives that pin
through two buffers, the repair changed the flop's output net, and timed it
at 0.098 pF on the scaled estimate against 0.064 pF extracted. Round 2 found
four endpoints under 0.08 ns on round 1's extraction, added four hold
buffers, and its extraction left every SRAM input at +0.079 ns or more.
Each round's detailed route took 14 to 16 minutes and its two antenna passes
12 to 14 more, so the second round adds about half an hour to the ECO.
