Rev B: the metal-only respin
============================

Rev B adds the zero stop and the TIE_FAIL bit (Dracaenite-ZSU interface,
section "Revision B") as a script on rev A's routed database,
``eco/revb.tcl`` (``make revb-layout``). Its function is the patch
eco/revb.patch on a copy of the RTL, model and bench (``make revb-tree``).

Function
--------

On the patched copy the bench passes 12 of 12 runs (``make revb-bench``,
which CI runs too), the LANES = 1 bench passes, and every mutant drawn on a
rev B line is caught (``make revb-mutants``). Fifteen hand-made faults of
the rev B logic (no zero stop at one sample, no working copy, no read-back,
CTRL bit 1 reset to 1 and others) each fail the rev B bench.

R8B: the ECO on R8's routed database
------------------------------------

The script ran end to end on a copy of R8's database, with the RTL patch of
the per-lane sample positions:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - result
   * - spare cells
     - zero stop 8, tie option 17 (limit 30 each); 25 cells in 20 of 150
       groups
   * - router violations, antennas
     - 0 and 0; 113 nets touched
   * - base-layer XOR (``make revb-xor``)
     - PASS on all 8 layers below Metal1 (Activ, GatPoly, Cont, pSD,
       DigiBnd, SRAM, NWell, Recog); revb_base_xor.txt. With one
       ``sg13g2_inv_1`` moved by 0.48 um it fails on Activ, GatPoly, Cont and
       pSD (``make revb-xor-selftest``)
   * - slowest path through a new gate (slow corner, func)
     - zero stop +0.774 ns, 1.391 ns below rev A's slack at that endpoint;
       tie option +0.627 ns, 1.089 ns below rev A's
   * - signoff/zsu_revb.toml, placement, macros, grid, routing, antenna,
       frozen and equiv
     - 7 of 7 PASS; frozen counts 0 cells added, removed, resized or moved
   * - other sign-off checks of rev B
     - not run

The zero stop uses a MUX2 per site, not an AND2, because the decrement
register has no inverted output. The tie option needed two buffers more than
the plan's 15: one buffer per lane at the sites broke the antenna rule at
the end of a 1 mm wire (375 against 200), and one beside the working copy
drove 0.335 pF. One OR2 for each pair of sites, 120 um from the working
copy, served. spare_map.png showed the groups after R8B, used ones in red.
It and revb_base_xor.txt now hold R20's rev B (runs/README.rst).

R12: the ECO on the closing database
------------------------------------

On R12 the CTRL address decode that the read-back needs was split by
synthesis over three nets, and the script stopped (``found 3 CTRL decode
nets``). It now joins them with spare AND2 gates (c901502), which brings the
tie option to 19 cells. The second attempt picked 8 and 19 spare cells and
routed to 0 router violations, but two of the tie bit's long nets broke the
antenna rule at their AO21 inputs::

   Net: revb_tie_fail_0_1      Cumulative area ratio: 319.62 (limit 200)
   Net: revb_tie_fail_1_0      Cumulative area ratio: 214.30 (limit 200)

Rev B cannot add a diode, so the script stopped as it must.

The antenna report shows the cause. The router had put a short Metal5 step
on both nets (a 1.44 um jog on ``revb_tie_fail_0_1``, the first 177 um out
of the OR2 on ``revb_tie_fail_1_0``), and the Metal3 and Metal4 beyond it,
about 340 um, hung on one AO21 input (0.21 um2) until Metal5 was made:

.. list-table:: Antenna ratios at the AO21 inputs, R12, limit 200
   :header-rows: 1

   * - net
     - Metal3
     - Metal4, cumulative
   * - ``revb_tie_fail_0_1``
     - 190.4
     - 319.6
   * - ``revb_tie_fail_1_0``
     - 120.5
     - 214.3

Each long wire now ends on a spare MUX2 beside its pair of sites, with A0,
A1 and S on the wire (0.86 um2 of gate at the far end), and an OR2 buffer
more than 180 um from the working copy takes the bit on both inputs
(114cf89). The tie option then takes 23 spare cells. With the repeaters
alone a rerouted rev A hook net (``revb_depth_equal[2]`` of lane 1, its far
AND2 255 um from the driver) reached 206 on Metal3, and with both changes it
stayed at 146.9. On a copy of R12's database the ECO then rerouted 130 nets
with 0 router and 0 antenna violations, left all 447,812 instances
unchanged, passed the base-layer XOR on all eight layers, and kept positive
slack through every new gate (``make revb-paths``: +1.115 ns through the
tie option's AO21, +1.337 ns through the zero stop's MUX2). A sign-off of
that rev B database (rev A R12 as ``[frozen]`` start) failed only on the
fanout of rev A's 16 clock buffers, and on ``record`` for want of a rev B
row. Every other check passed, drc, lvs, equiv, rtl, frozen, gatesim, slack
and goals among them (``lock`` is not applicable in the patched copy).

The nets that rev B reroutes between distant gates can still break the rule
in a later route, because the router chooses the layers and rev B cannot add
a diode. The worst ratios on R12 were 163.7 (the working copy's output at its
nearest OR2) and 146.9.

R13: the ECO on the closing database
------------------------------------

On R13's database the ECO took 8 and 23 spare cells and rerouted 130 nets
with 0 router violations, but one rev A net that it reroutes broke the
antenna rule: ``_00374_``, the load enable of the sample-position copies,
which the tie option's hold mux joins, reached 205.96 against 200 at the
GATE pin of a clock gate (``_48655_``). On R12 the same net had reached
115.2. The ECO now shields such a net: the free spare inverter nearest the
failing pin takes the net on its input, which adds gate area at that end,
the net is routed again, and the shield is counted with the change whose
spare cells the net joins. At most two such rounds run before the ECO
stops.

With the shield (R13B), the second route left 0 router and 0 antenna
violations: ``spare_k39_inv1`` took ``_00374_`` beside the clock gate
``_64465__channel2_east``, where the report now placed the failing pin. All
447,698 instances are unchanged. The zero stop takes 8 spare cells and the
tie option 24 (limit 30 each).

.. list-table:: Rev B on R13, project checks
   :header-rows: 1
   :widths: 28 72

   * - check
     - result
   * - ``make revb-xor``
     - PASS, all eight layers below Metal1 equal to rev A's
       (revb_base_xor.txt)
   * - ``make revb-paths``
     - PASS. Tie option: worst setup slack +0.744 ns at
       ``decrement_5[0]`` of lane 0 through ``spare_k50_ao21``, 1.522 ns
       less than rev A there. Zero stop: +1.766 ns at ``result_count[14]``
       of lane 0 through ``spare_k15_mux2``, 1.327 ns less than rev A there,
       and at most 2.445 ns less at any endpoint. The shield inverter drives
       nothing and is listed as a load only
   * - ``make revb-spare-map``
     - spare_map.png, used groups in red

Both changes take more than the 1.2 ns reserve at some endpoints, because
rev A's slack at those endpoints was higher than the reserve; every path
through a rev B gate keeps positive slack. The check that makes these
figures now names a gate's real output pin and times a gate that drives
nothing only as a load, because the shield inverter (output Y, no load) had
stopped it with STA-0511.
