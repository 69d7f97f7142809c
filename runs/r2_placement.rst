R2 and R3: placement on the trial core
======================================

The flow of commit aa58583 placed the LANES = 2 netlist of R1 on the trial
core (2,079 by 1,353 um inside a 40 um margin), with 8 threads.

Placed timing
-------------

Worst setup slack is -0.29 ns (TNS -0.56 ns, 2 of 5,677 endpoints), within
the placement target of -0.375 ns. From the report::

   func  setup core_clk       wns  -0.290 ns  tns    -0.560 ns  failing     2 of  5677 endpoints
   func  hold  core_clk       wns  -0.320 ns  tns    -5.330 ns  failing    45 of  5677 endpoints

.. list-table:: Worst slack by pipeline stage
   :header-rows: 1

   * - stage
     - slack (ns)
   * - A+1 read address
     - +1.54
   * - A+2 SRAM read into the capture flops
     - +0.87
   * - A+3 and A+4 plane evaluation
     - -0.29
   * - A+5 test and select
     - +0.16
   * - A+6 same-pixel loop, loop register to loop register
     - +4.26
   * - A+6 through the forwarding select
     - +3.13
   * - A+7 SRAM write
     - +1.76

The two failing paths are the final add and clamp of ``zsu_plane_eval``
(edge A+4), where area mapping turned the adder into about 25 levels of
ripple carry. The next paths, at +0.00 ns, are the sample-offset products of
A+3. Both are being fixed in the RTL. The 45 hold misses are the SRAM inputs,
repaired after the clock tree.

Utilization was 59.9% (cells 606,919 um2, macros 1,077,707 um2, core
2,813,873 um2), above the 53% that the outline rule sets. The core height is
therefore raised to 1,480 um for the next run, which is expected to land near
53% once scan, spares and the clock tree are in.

Placer settings
---------------

The placer's routability mode reported about 28% of its tiles overflowed for
every placement, even on a netlist with 6% of the core in cells, while global
routing of the same placement had almost no overflow. Its timing mode added
five minutes of repair. Both modes are off, and setup is repaired after the
resize step instead.

Trial global route (R3)
-----------------------

A trial global route of the R2 placement left 2 overflows, both on Metal3 at
the west edge of the corridor near channel 2 (capacity 16, usage 17), and took
12 minutes 22 seconds::

   Metal3          313298        131822           42.08%             1 /  0 /  2
   Total          1390406        420548           30.25%             1 /  0 /  2

Timing after this global route was not read. Detailed routing was not run.
