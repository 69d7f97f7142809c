# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout (run R16)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets, revision B), the design plan with floorplan and clocking,
the review table, the protocol models and the integration notes.

## Status

Both revisions are signed off on run R16, but **release 1.0 is not
declared**, because no single `make release` has run from an empty build
folder to the end (runs/r15_tie_reserve.rst).

- Rev A of R16 ended **SIGNOFF PASS** with `--record` (29 passed) and with
  `--release` (30 passed). Worst setup is +0.115 ns at the slow corner and
  worst hold +0.054 ns at the fast one.
- Rev B of R16 (R16B) ended **SIGNOFF PASS** with `--record` (29 passed)
  and with `--release` (30 passed). Its base-layer XOR, path check and
  project checks passed, and it uses 8 spare cells for the zero stop and 23
  for the tie option.
- `make check-project` in the release run failed on `check-loop-slack`,
  whose tie-site projection paired the required time of one edge with the
  arrival of the other (1.071 ns). The check now projects each edge on its
  own (d1f183e), and `make check-project` at that commit passed on R16's
  database with 1.317 ns at the worst tie site.
- R16 is `make release` at c1344ae, with the empty pending list of
  70e6598, on a copy of R14's build folder. Its stages up to detailed
  routing are R14's, which were built from an empty folder with the same
  inputs, and were reused by their stamps. The routed ECO, the final
  stage, both sign-offs and both sets of views ran in R16.
- The signoff/pending list is empty.

**RTL freeze** was declared on the RTL of 51d1626. Two changes followed it,
both for sign-off misses of R8 (597b400): each lane keeps its own copy of
the sample positions, and the loop keeps its increment and decrement apart
from their select. The outline is frozen: a die of 2,370 by 1,580 um
(3.745 mm2) around a core of 2,289.12 by 1,493.10 um.

**Rev B** (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco)
on a copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`), with its base-layer XOR, spare map, path
timing and sign-off configuration (signoff/zsu_revb.toml). On R16 it uses 8
spare cells for the zero stop and 23 for the tie option.

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | rev A (R16) | rev B (R16B) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.115 ns slow, +1.557 ns typical, +2.170 ns fast. Shift: +2.318 ns slow | func: +0.113 ns slow, +1.557 ns typical, +2.170 ns fast. Shift: +2.318 ns slow |
| Hold | 0 ns | +0.143 ns slow, +0.131 ns typical, +0.054 ns fast (func; shift within 1 ps) | +0.139 ns slow, +0.131 ns typical, +0.054 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53% | 56.4% of the core in the final layout (850,776 um2 of cells) | no cell added, removed, resized or moved (goals) |
| Same-pixel loop slack | at least 1.2 ns | +3.038 ns at the loop registers, +1.317 ns projected at the worst tie site and +1.669 ns at the worst zero stop (`check-loop-slack` at d1f183e) | +0.934 ns through the tie option (0.383 ns of the reserve used), +1.907 ns through the zero stop (`make revb-paths`) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.496 ns, 0.482 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | 0.157 to 0.259 ns slow, 0.098 to 0.156 ns typical, 0.074 to 0.111 ns fast | rev A's tree |
| Clock-pin slew | 150 ps at the typical corner | 83 ps | 83 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.046% (0.557 mV on VDD, 0.513 mV on VSS), fed at the 400 strap crossings | 0.046% |
| DRC, LVS | no marker | no marker (main deck), LVS clean | no marker (main deck), LVS clean |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.66% placed and 4.08% final, every cell within 100 um | rev A's groups; 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Power | not limited | 59.3 mW at the typical corner, bench workload | 59.1 mW |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20 control mutants); the survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Rev A figures come from `make signoff` on R16's database (runs/signoff.csv
holds its recorded figures) and from the project checks on it. Rev B
figures come from `make signoff-revb` on R16B (runs/revb_signoff.csv),
`make revb-xor`, `make revb-paths` and `make check-project-revb`. All of
them were run by `make release` at c1344ae (R16), except the loop-slack
figures, which come from `make check-project` at d1f183e on the same
database. `make check-project-revb` runs the project checks on rev B's
layout and patched RTL: four-state outputs, the clock tree, clock slew,
spares, TopMetal2, scan shift and the SRAM input hold. It leaves out the
loop-slack check, whose projected reserve `revb-paths` measures on rev B's
real paths, and the placed-floorplan check, whose database rev B shares with
rev A.

## Tools

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, Python 3, and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
is signed off. The protocol models need the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the rev B bench, synthesis to placement, early sign-off on the placed database, and the floorplan check with its failing case |
| `make bench` | the testbench runs in Verilator |
| `make bench-lanes1` | the LANES = 1 testbench |
| `make prove-loop-valid` | the SBY proof that the loop register's valid-bit reset shows at no port |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make final` | clock tree, route, routed ECO, final database, GDS and parasitics |
| `make signoff` | everything above, the complete `signoff run`, the project checks and the hand-off views |
| `make handoff` | rev A's GDS, abstract LEF, Liberty at three corners, scan netlist, SPEF and the SDC of both modes |
| `make revb-bench` | the bench on the rev B copy of the RTL (build/revb/tree) |
| `make revb-layout` | the rev B metal-only ECO on rev A's routed database, its GDS and parasitics |
| `make revb-xor`, `revb-paths`, `revb-spare-map` | the base-layer XOR against rev A, timing through the new gates, the spare-cell map |
| `make handoff-revb`, `signoff-revb` | rev B's hand-off views and its sign-off from the patched copy |
| `make release` | both revisions rebuilt and signed off with `--record`, `--release` on both, the project checks of both, the XOR and every view |
| `make check-project`, `check-project-revb` | the project's own checks that `signoff` does not make, on rev A and on rev B |
| `make check-scripts-selftest` | each project check run on a damaged input, where it must fail |
| `make area-by-kind` | cell area by kind after placement, clock tree and routing |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which is not committed. Each flow stage
depends on a stamp of its committed inputs' content, so a fresh checkout
reuses a build folder whose inputs have not changed.

## Known weaknesses and open items

- R16's rev A reached the 1.2 ns tie-site reserve only in the routed ECO,
  which holds the sites to it with path delay targets that sign-off does
  not see (flow/tie_reserve.tcl), and the ECO took four rounds. Since
  c5e665d the clock tree stage repairs toward the same targets. On one
  placement that raised the worst tie site at the clock tree from 1.033 to
  1.541 ns (estimated parasitics), with setup unchanged at +0.040 ns, but
  no run to GDS has used it yet, and R16 was made without it. Placement
  does not know the targets.
- The rev B ECO chooses the sites that get a spare driver by the earliest
  required time of either edge against the latest arrival of either, which
  is more cautious than `check-loop-slack` (lane 0, sample 2 of R16: 1.071
  against 1.317 ns). It then adds a driver only where a site is under
  0.8 ns, and none was on R16.
- The routed ECO holds, for the rest of a round, every net on which a
  repair stops with RSZ-0074 (a global route that misses a pin after a
  resize), and its setup repairs run without buffer removal, which ignores
  dont_touch. No net was held in R14's second try or in R16. repair_design
  runs ahead of the setup repair for the same reason.
- `make release` has not run in one piece from an empty build folder to
  the end. R14 built the stages up to detailed routing from an empty folder,
  R14's second try and R16 continued from them by their stamps, and R16's
  project checks were run again after a correction of the loop-slack check.
- Placement does not repeat. A clean rebuild at 7fedd07 in a second clone
  (R17, not yet recorded) placed R14's netlist with +0.10 ns of estimated
  setup slack where R14 had +0.23 ns, and `make place` run again in R14's
  own clone with the same netlist gave +0.12 ns. Both logs part at the
  global placer's first conjugate-gradient iteration (residual 0.00209
  against 0.00163). Two more runs of `make place NUM_CORES=1` in two clones
  also parted there and placed with +0.24 and +0.06 ns, so one thread does
  not cure it. A rebuild therefore gives a database of its own, which must
  be signed off again, and its view checksums differ from those in
  doc/integration.rst.
- R13's database came from an ECO that was resumed three times from its
  last written round, with the ECO script changed in between (runs/
  r13_fanout_and_reserve.rst), so the committed flow does not rebuild it.
- The ECO's wire check counts no changed net after a pin swap or a resize
  in place. The incremental router rerouted those nets in R13 and in R16's
  fourth round (LVS and the routing check pass), but the ECO leaves pin
  swaps out of its first repair for that reason.
- Rev B can add no diode. Nets that rev B reroutes between distant gates
  can break the antenna rule in a later route, because the router chooses
  the layers, and rev B then takes a spare inverter's input as gate area at
  the failing pin.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as
  at a release of this size, because they ran past 90 minutes on this die.
  The sign-off DRC does not check density.
- The crossings check takes the raw `ahb_hresetn` on the address-phase flops
  on its listed reason (the fabric releases it in step with `ahb_hclk`), and
  the SDC times that reset by `set_max_delay` alone.
- The flow's own repair after global routing is off: its incremental route
  ended in congestion in R11. The repair before detailed routing does that
  work and routes the design again.
- The flow holds the rev B borrows and the equality nets to path delay
  targets (flow/loop_reserve.tcl, flow/tie_reserve.tcl) that sign-off does
  not see. OpenSTA warns that their driver pins are not valid endpoints
  (STA-1551), but times them as internal path ends and repairs them.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- `make model` needs the Debian package `rumur` (`apt-get install rumur`),
  which the project does not install; the model runner fails with an
  install hint when it is missing.
