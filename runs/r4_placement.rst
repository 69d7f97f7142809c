R4: placement with scan and spares on the resized core
======================================================

The tree of commit f693a1f was run through ``make ci`` in a fresh folder with
4 threads. It differs from R2 in three ways:

* the plane evaluator adds in 6-bit blocks at A+3 and resolves the carries
  with a lookahead at A+4, which removes the ripple-carry path of R2,
* flops are scan flops and spare groups are placed after global placement,
  with twelve chains stitched by location,
* the core height is 1,480 um (core 2,259.4 by 1,474.2 um).

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
   * - func setup WNS, core_clk
     - -0.29 ns
     - +0.05 ns
   * - func setup TNS, core_clk
     - -0.56 ns
     - 0.00 ns
   * - hold WNS before repair, core_clk
     - -0.32 ns (45 endpoints)
     - -0.10 ns (15 endpoints)
   * - endpoints on core_clk
     - 5,677
     - 10,933
   * - standard-cell area
     - 606,919 um2
     - 731,753 um2
   * - utilization
     - 59.9%
     - 54.3%

From the report::

   func  setup core_clk       wns   0.050 ns  tns     0.000 ns  failing     0 of 10933 endpoints
   func  hold  core_clk       wns  -0.100 ns  tns    -0.680 ns  failing    15 of 10933 endpoints
   shift setup core_clk       wns  25.950 ns  tns     0.000 ns  failing     0 of 10933 endpoints

The floorplan check passed, with eleven chains of 475 or 476 flops on
``core_clk`` and one of 108 flops on ``ahb_hclk`` (chain 11). Early sign-off passed ``sdc``, ``constrained`` and
``exceptions`` in both modes. The hold misses are SRAM inputs, repaired after
the clock tree. Clock tree, routing and the complete sign-off were not part
of this run.
