R36: diodes at the SRAM pins
============================

R36 rebuilt rev A's layout with the SRAM pin diodes of 14927e4, from the
clock tree database onwards, and ran the project's antenna check
(``check-antenna-strict``) on it and on a rebuild of release 1.2's layout.
It is not a release run.

How it was run
--------------

* **Release 1.2's layout, again.** ``make final`` at 9bd9e23 in a fresh
  clone (6 threads), from the synthesis, floorplan, placement and clock tree
  databases of the build below, which are release 1.2's files (``placed.odb``
  ``3c1011c5f898e747``, as in R34 and R35). It wrote release 1.2's
  ``final.gds`` again, byte for byte (sha256 ``878103d71216a44e``, as in
  R35).
* **R36.** ``make final`` with 14927e4's flow files (6 threads, beside the
  build above), from 11:46 to 12:45: global route, pre-route repair and
  detailed route, the routed ECO in two rounds, the final database and
  views. ``final.gds`` sha256 ``651fac212829e0e1``, ``final.odb``
  ``ca86b4d28b98eff6``.
* The antenna check on both GDS files at once, 4 KLayout threads each, about
  20 minutes each: ``scripts/signoff/antenna_strict.py build/zsu/final.gds
  zsu DIR 4``, the command behind ``make check-antenna-strict``.

While the check ran, a comment in flow/route_setup.tcl was reworded (the
sentence on diodes for the macro nets). The route stage's stamp then no
longer matched, and a ``make revb-layout`` started the route stage again and
removed the route stage's ORFS results before it was stopped. R36's
``build/zsu`` files were not touched, and rev B was then built with
``make revb-layout -o build/zsu/final.odb -o build/zsu/final.spef_slow``.
The files of 14927e4 differ from the ones that R36 ran in that comment
alone.

The antenna check
-----------------

The check runs a copy of the kit's antenna deck in which diffusion (a driver
or a diode) protects a gate only from the metal layer that joins it to the
gate, and the ratio for unprotected gates, 200, applies to all. It lists
every gate at or over 200 and fails above 220.

Release 1.2's layout (9bd9e23, the same GDS as R35): ``FAIL 116 report
items, 24 gates at or over 200, 20 over 220, 0 items of other rules``. Every
SRAM input has two gates of the same ratio, so one line of each pair is
shown::

   over gate at (2117.93, 126.53) in RM_IHPSG13_2P_256x16_c2_bm_bist at (2329.44, 178.55): 268 up to Metal3, against 200
   over gate at (275.80, 129.17) in RM_IHPSG13_2P_256x16_c2_bm_bist at (40.32, 178.55): 264 up to Metal3, against 200
   over gate at (1952.53, 948.69) in RM_IHPSG13_2P_256x32_c2_bm_bist at (2329.44, 896.68): 254 up to Metal3, against 200
   over gate at (251.82, 124.72) in RM_IHPSG13_2P_256x16_c2_bm_bist at (40.32, 178.55): 243 up to Metal4, against 200
   over gate at (1952.53, 1133.05) in RM_IHPSG13_2P_256x32_c2_bm_bist at (2329.44, 1180.62): 240 up to Metal2, against 200
   over gate at (2093.97, 124.72) in RM_IHPSG13_2P_256x16_c2_bm_bist at (2329.44, 178.55): 233 up to Metal3, against 200
   over gate at (264.57, 137.57) in RM_IHPSG13_2P_256x16_c2_bm_bist at (40.32, 178.55): 231 up to Metal4, against 200
   over gate at (2003.53, 625.75) in RM_IHPSG13_2P_256x32_c2_bm_bist at (2329.44, 679.59): 226 up to Metal4, against 200
   over gate at (275.80, 126.53) in RM_IHPSG13_2P_256x16_c2_bm_bist at (40.32, 178.55): 225 up to Metal4, against 200
   over gate at (2093.97, 129.17) in RM_IHPSG13_2P_256x16_c2_bm_bist at (2329.44, 178.55): 224 up to Metal3, against 200
   stands gate at (733.43, 1168.79) in RM_IHPSG13_2P_256x32_c2_bm_bist at (40.32, 1180.62): 211 up to Metal2, against 200
   stands gate at (849.36, 1094.98) in sg13g2_sdfrbpq_2 at (847.20, 1092.42): 201 up to Metal4, against 200

Ten SRAM inputs are over 220: seven in the two mode macros and three in
lane 1's depth macros 1, 2 and 3, up to Metal2, Metal3 or Metal4. One more SRAM input (211)
and one flop input (201) lie between 200 and 220. The gates' places were not
traced to pin names here.

R36: ``PASS 0 report items, 0 gates at or over 200, 0 over 220, 0 items of
other rules``.

The diodes
----------

``flow/macro_diodes.tcl`` reported, in R36's route and ECO logs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - diodes added
   * - ahead of the pre-route repairs
     - 2,945
   * - after them
     - 28
   * - routed ECO round 1
     - 29
   * - routed ECO round 2
     - 26

That is 3,028 diodes for 3,768 pins (3,440 SRAM inputs and 328 gates on SRAM
outputs). The final database holds 3,386 ``sg13g2_antennanp`` cells, against
360 in release 1.2. After the last legalization, 35 pins have their nearest
diode more than 30 um away, up to 57.1 um, all near the address and control
pins in the middle of an SRAM's pin edge where the rows in front of the pins
are full. Each ECO round added a diode for each of them, which legalization
again put beyond 30 um. Every pin has a diode on its net.

The routed ECO's own figures, on its extraction: round 0 (the routed
database) -0.078 ns of slow setup, 16 ``check_antennas`` violations and 15
SRAM inputs under its 0.07 ns hold target; round 2, the one written,
+0.060 ns of slow setup, +0.081 ns of fast hold, SRAM inputs +0.081 ns at
worst, no antenna, slew or capacitance miss.

Rev B and sign-off
------------------

``make revb-layout`` on R36's rev A (with ``-o`` on rev A's final database
and SPEF, see above): router violations 0, ``check_antennas`` 0, no SRAM
input net rerouted; ``final.gds`` sha256 ``8c02a89e7eaec413``.
``make revb-xor``: ``base_xor: PASS (8 base layers match)``. The antenna
check on rev B's GDS: ``PASS 0 report items, 0 gates at or over 200, 0
over 220, 0 items of other rules``. Rev B's sign-off and its other project
checks were not run.

``signoff run signoff/zsu.toml -j 6 --release`` on R36's rev A, about 25
minutes::

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 7.8142e+05, recorded as 7.6604e+05 (within 1.53e+04)
           fail excepted_endpoints: 1434, recorded as 1436 (within 0.02)
   figures: ... cell_area_um2=7.8142e+05 ... power_mw=45.352 period_ns=7.5 setup_slack_ns=0.060426 hold_slack_ns=0.079904 ...
   SIGNOFF FAIL zsu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is release 1.2's (runs/signoff.csv), which only a ``--record``
run rewrites, and that run judges the kit's extra DRC rules (over 3 hours
in R35). The ``--release`` run left the extra rules out (its note). The
goals passed: 45.352 mW against 46.0 and 781,420 um2 against 790,000. An
earlier start of the same run was ended at its structure check when the
``make revb-layout`` above was stopped, which shared its process group.
