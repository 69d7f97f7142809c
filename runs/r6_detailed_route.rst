R6: detailed route, stopped
===========================

Detailed routing of the R5 global route (commit f693a1f flow, 8 threads)
was stopped after 28 minutes, during its fourth pass, because it could not
finish within the session. The router's own counts::

   [INFO DRT-0199]   Number of violations = 13865.
   [INFO DRT-0199]   Number of violations = 3279.
   [INFO DRT-0199]   Number of violations = 2805.

The count fell by a factor of four in the first pass and by only 15% in the
second, so the run was not converging quickly. Which rules and places the
2,805 markers sit on was not read. No final database, GDS, SPEF or final DRC
count exists, so the complete sign-off was not run.

Other findings of R5 and R6
---------------------------

* Global routing first stalled in setup repair: over 380 passes on one scan
  data input at -0.083 ns, a path that only the flow's combined mode times
  (the sign-off modes hold ``scan_en`` by case analysis). The run was
  repeated with ``SKIP_INCREMENTAL_REPAIR = 1``, so no repair ran on global
  route wires. Antenna repair took the violations from 194 to 0 with 944
  diodes at the macro pins.
* Standard-cell area grew from 731,753 um2 placed to 862,662 um2 after global
  route (58.3% utilization) with about 1,670 tree buffers, 1,386 skew
  buffers and 1,426 hold cells, so the floorplan check's 53% rule fails on
  the routed stages. The outline must be sized on this figure at RTL
  freeze.
* The spare check passed on the placed database (136 groups, 4.28% of cell
  area) and failed on the clock tree database (3.63%): hold repair put delay
  cells into the scan hops of spare flops, which the check does not trace,
  and four hold cells near (1090, 43) lie 100.5 to 103.6 um from a group.
* The scan shift check passed on the scan netlist written from the global
  route database: 12 chains, 5,337 flops, the longest 476.
* The clock tree is the tool's own. The planned trunk up the corridor was not
  built. Delay buffers ahead of early leaves and bank gates moved up their
  branches brought it from 3.09 ns insertion and 0.72 ns skew to the R5
  figures.

``global_route.png`` shows the design at global route.
