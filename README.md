# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout (run R8)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets), the design plan with floorplan and clocking, the review
table, the protocol models and the integration notes.

## Status

The block is **not signed off**. The first full pass runs from RTL to GDS,
and the complete sign-off (`make signoff`, both modes, every check) has run
on it once (run R8, flow of commit bab6574), and `make handoff` wrote all
eleven hand-off views from it. It ended `SIGNOFF FAIL` on
setup and hold slack, slew and capacitance, two DRC markers and the missing
record, and the project's clock check fails on skew and bank lead. Every
miss stands in [signoff/pending](signoff/pending) with its figure, and a
second complete run on the same database with `--record` wrote
runs/signoff.csv. With the pending list, the slack, electrical and record
checks were run again and end OPEN or PASS; the DRC row was not rerun. LVS,
routing, antennas, IR drop, equivalence, crossings, gate-level simulation,
power and the rest pass.

**RTL freeze** is declared. The frozen RTL is that of commit 51d1626, which
has not changed since. The frozen outline is a die of 2,370 by
1,580 um (3.745 mm2) around a core of 2,289.12 by 1,493.10 um, where the
placed cells and macros fill 53.0% (run R7). Revision B does not exist yet.

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: -1.146 ns slow (22 endpoints miss), +1.545 ns typical, +2.162 ns fast. Shift: +2.047 ns slow | R8, bab6574 |
| Hold | 0 ns | +0.140 ns slow, +0.108 ns typical, -0.006 ns fast (one SRAM pin), in both modes | R8, bab6574 |
| Fabric clock | 20 ns | func setup +5.48 ns at the slow corner (OpenSTA on the ECO's extraction, capacitance scaled by 1.12) | R8, bab6574 |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | R8 sign-off bench |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | make bench, make bench-lanes1, 51d1626 |
| Size | about 31,000 cells (limit 62,000) | 37,738 cells after synthesis, 57,077 placed after routing | R8 |
| Utilization | 53% | 53.0% placed (freeze sizing rule); 58.1% of the core in the final layout | R7, R8 |
| Same-pixel loop slack | at least 1.2 ns | +2.072 ns (loop registers), +2.022 ns projected at the tie sites | R8, check-loop-slack |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.732 ns, 0.782 ns at the slow corner (skew misses) | R8, check-clock-tree |
| Bank clock lead | 0 to 0.3 ns | -0.051 to 0.306 ns slow, -0.067 to 0.147 ns fast (misses) | R8, check-clock-tree |
| Clock-pin slew | 150 ps at the typical corner | every register clock pin within the limit | R8, signoff clocks |
| Static IR drop | 3% | 0.14% (1.68 mV), fed at the 150 um strap crossings | R8, signoff ir |
| DRC, LVS | no marker | 2 NW.b1 markers; LVS clean | R8 |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.70% placed and 3.81% final, every cell within 100 um | R8, check-spares |
| TopMetal2 | none drawn | no shape | R8, check-topmetal |
| Power | not limited | 67.5 mW at the typical corner, bench workload | R8, signoff power |
| Bench coverage | 90% lines and branches | 99.7% lines, 99.0% branches | R8 |
| Mutants | 85% and 70% | 96.7% (29 of 30), 85% (17 of 20) | R8 |

Figures name the run in [runs/](runs) that made them. The R8 figures come
from `make signoff` on the R8 database: `signoff run signoff/zsu.toml` and
the project checks after it.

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
| `make final` | clock tree, route, routed ECO, final database, GDS and parasitics |
| `make signoff` | everything above, the complete `signoff run`, the project checks and the hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, scan netlist, SPEF and the SDC of both modes |
| `make check-project` | the project's own checks that `signoff` does not make |
| `make check-scripts-selftest` | each project check run on a damaged input, where it must fail |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which is not committed. Each flow stage
depends on a stamp of its committed inputs' content, so a fresh checkout
reuses a build folder whose inputs have not changed.

## Known weaknesses and open items

The sign-off misses of R8 are in [signoff/pending](signoff/pending). In short:

- Setup misses by 1.146 ns at the slow corner on 22 endpoints, all behind
  weak fanout buffers on long nets (the worst a `sg13g2_buf_1` driving
  591 fF). The same nets make the 57 slew and 17 capacitance misses. The
  routed ECO repairs design rules with footprint matching, which cannot
  upsize them. Hold misses by 6 ps at one SRAM input at the fast corner.
- Two DRC markers of NW.b1 sit at the top corners of the two depth2 macros,
  where corridor cells stand in the row 2.1 um above the macro edge. The
  2 um macro halo is probably too small there; a wider one is not yet tried.
- The clock tree is the tool's own with project steps; the planned trunk up
  the corridor is not built. Its skew is 0.782 ns at the slow corner (limit
  0.6 ns), because the flops spread from 1.951 to 2.732 ns, and the bank
  lead is -0.051 to 0.306 ns (window 0 to 0.3 ns).
- Four mutants survive the bench (29 of 30 and 17 of 20 are caught, above
  the bars). Two in the register file (`bus_state` in the `core_lost` logic,
  and the acknowledge synchronizer in the release step) change only the
  HRDATA of an ERROR response or the number of wait states, which the
  interface leaves open, and their proofs did not finish. One holds the
  `test_mode` bypass of the core reset synchronizer at 0, which shows only
  in scan mode, and no mutant run was made with the scan shift check. One
  removes the reset of the loop register's valid bit, which
  shows at no port with `scan_en` at 0, even with the clock stopped during
  the reset. No test was added for them, because each would test a
  behaviour that the specification does not fix.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as
  at a release of this size, because they ran past 90 minutes on this die.
  The sign-off DRC does not check density.
- The crossings check takes the raw `ahb_hresetn` on the address-phase flops
  on its listed reason (the fabric releases it in step with `ahb_hclk`), and
  the SDC times that reset by `set_max_delay` alone.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- `make model` needs the Debian package `rumur`, which the project does not
  install; the model runner fails with an install hint when it is missing.
- Revision B is not started.
