# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Placed layout (run R4)](runs/placed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets), the design plan with floorplan and clocking, the review
table, the protocol models and the integration notes.

## Status

The RTL, reference model, testbench and protocol models are complete, and the
flow runs from synthesis to placement on the planned floorplan, with full
scan and spare groups, and on through the clock tree and global routing.
Detailed routing was stopped at 2,805 markers after three passes (run R6),
so GDS and the complete sign-off run are not done yet, and the block is
**not signed off**. RTL freeze has not been declared. Revision B does not
exist yet.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| Core clock | 7.5 ns (133.3 MHz) | placed WNS +0.05 ns, TNS 0 (placement target -0.375 ns) | R4, f693a1f |
| Fabric clock | 20 ns | placed WNS +9.72 ns | R4, f693a1f |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | signoff bench in make ci, f693a1f |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | make bench, make bench-lanes1, 51d1626 |
| Size | about 31,000 cells (limit 62,000) | 37,161 cells after synthesis | R1, a1e94fa |
| Utilization | 53% | 54.3% placed with scan and spares (core height 1,480 um); 58.3% after global route | R4, R6 |
| Same-pixel loop slack | at least 1.2 ns | +4.26 ns placed, not yet routed | R2, aa58583 |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.738 ns, 0.643 ns at the slow corner, estimated wires (skew misses) | R5, f693a1f |
| Setup and hold after global route | 0 ns | core_clk setup 0.000 ns (slow), hold +0.020 ns (fast), estimated | R5, f693a1f |
| Static IR drop | 3% | not measured | |
| Spare cells | 3% of cell area, 100 um | 136 groups, 4.28% placed (check passes); 3.63% after the clock tree, 4 cells at up to 103.6 um (check fails) | R4, R6 |
| Bench coverage | 90% lines and branches | 99.7% lines, 99.0% branches | signoff coverage,mutants, d3810ba |
| Mutants | 85% and 70% | 96.7% (29 of 30), 85% (17 of 20) | signoff coverage,mutants, d3810ba |

Figures name the run in [runs/](runs) that made them. `signoff` figures come
from `signoff run signoff/zsu.toml --only ...` on the named commit.

## Tools

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, Python 3, and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
is signed off. The protocol models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), synthesis to placement, early sign-off on the placed database, and the floorplan check with its failing case |
| `make bench` | the eleven testbench runs in Verilator |
| `make bench-lanes1` | the LANES = 1 testbench |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make check-project` | the project's own checks that `signoff` does not make |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which is not committed.

## Known weaknesses and open items

- Four mutants survive the bench (29 of 30 and 17 of 20 are caught, above
  the bars), and each still needs a better test or a proof. Two in the
  register file (`bus_state` stuck in the `core_lost` logic, and the
  acknowledge synchronizer stuck in the release step) change only wait
  states that the interface leaves open, and their proofs did not finish.
  One holds the AHB reset synchronizer's `test_mode` bypass at 0, which only
  delays a release in scan mode, and the bench never sets `test_mode`. One
  removes the reset of the loop register's valid bit, which takes the
  cleared operation valid one clock into any reset, so it differs only if
  the clock stops during a reset.
- The clock tree measured on estimated wires has 0.643 ns of skew at the
  slow corner (limit 0.6 ns), and two banks run up to 0.032 ns behind their
  capture flops at the fast corner (run R5).
- Gate-level simulation, equivalence, crossings, routing, power, IR drop,
  DRC and LVS have not been run, because no routed database exists yet.
  The sign-off configuration has no `[[crossing]]` entries yet, so the
  crossings check will fail until the synchronizers and the AHB reset are
  listed.
- After the clock tree and hold repair the cells fill 58.3% of the core
  (run R6), so the 53% outline must be sized again at RTL freeze.
- The spare check fails on the clock tree database: hold repair put delay
  cells into the scan hops of spare flops, and four hold cells lie up to
  103.6 um from a group (run R6).
- The clock tree is the tool's own with project hooks; the planned trunk up
  the corridor is not built.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- `make model` needs the Debian package `rumur`, which the project does not
  install; the model runner fails with an install hint when it is missing.
