# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout (run R18)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets, revision B), the design plan with floorplan and clocking,
the review table, the protocol models and the integration notes.

## Status

**Release 1.0 is not declared.** Run R18, `make release` at daeb7cf from an
empty build folder, signed off both revisions, but it ended FAIL on two
items, and rev B had to be made again (runs/r18_release.rst).

- Rev A of R18 ended **SIGNOFF PASS** with `--record` (29 passed) and with
  `--release` (30 passed). Worst setup is +0.048 ns at the slow corner and
  worst hold +0.050 ns at the fast one.
- Rev A's project checks passed except `check-clock-tree`. At the slow
  corner two depth macros lead their capture flops by 0.308 ns, 8 ps over
  the specification's bank lead of 0 to 0.3 ns. The routed ECO does not
  measure the leads, and no fix has been run.
- The release run's rev B stopped on an antenna violation in the metal-only
  ECO. The ECO now takes the spare flops' reset from the reset net of least
  span (d7aed41), and `make release-revb` at d7aed41 made rev B again on
  R18's rev A (R18B). Rev B ended **SIGNOFF PASS** with `--record` (29
  passed) and with `--release` (30 passed), its base-layer XOR and path
  check passed, and it uses 8 spare cells for the zero stop and 23 for the
  tie option. Its project checks fail on the same bank lead, because rev B
  keeps rev A's clock tree.
- R16, an earlier release run that continued from R14's routed database,
  passed both sign-offs and, at d1f183e, every project check. Placement does not repeat,
  so R18 is a database of its own.
- The signoff/pending list is empty. The bank lead is a target of the
  specification that `signoff` does not measure, so it is not in the
  locked limits.

**RTL freeze** was declared on the RTL of 51d1626. Two changes followed it,
both for sign-off misses of R8 (597b400): each lane keeps its own copy of
the sample positions, and the loop keeps its increment and decrement apart
from their select. The outline is frozen: a die of 2,370 by 1,580 um
(3.745 mm2) around a core of 2,289.12 by 1,493.10 um.

**Rev B** (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco)
on a copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`), with its base-layer XOR, spare map, path
timing and sign-off configuration (signoff/zsu_revb.toml). On R18B it uses
8 spare cells for the zero stop and 23 for the tie option.

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | rev A (R18) | rev B (R18B) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.048 ns slow, +1.661 ns typical, +2.237 ns fast. Shift: +2.917 ns slow | func: +0.049 ns slow, +1.660 ns typical, +2.237 ns fast. Shift: +2.916 ns slow |
| Hold | 0 ns | +0.197 ns slow, +0.136 ns typical, +0.050 ns fast (func; shift within 1 ps) | +0.197 ns slow, +0.136 ns typical, +0.050 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53% | 56.5% of the core in the final layout (853,341 um2 of cells) | no cell added, removed, resized or moved (goals) |
| Same-pixel loop slack | at least 1.2 ns | +2.663 ns at the loop registers, +1.526 ns projected at the worst tie site and +1.611 ns at the worst zero stop (`check-loop-slack`) | +1.194 ns through the tie option (0.860 ns of rev A's slack used), +1.835 ns through the zero stop (`make revb-paths`) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.596 ns, 0.520 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | **missed at the slow corner: 0.148 to 0.308 ns**. 0.086 to 0.186 ns typical, 0.062 to 0.134 ns fast | rev A's tree, the same miss |
| Clock-pin slew | 150 ps at the typical corner | 106 ps | 106 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.048% (0.512 mV on VDD, 0.580 mV on VSS), fed at the 400 strap crossings | 0.048% |
| DRC, LVS | no marker | no marker (main deck), LVS clean | no marker (main deck), LVS clean |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.66% placed and 4.06% final, every cell within 100 um | rev A's groups; 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Power | not limited | 60.3 mW at the typical corner, bench workload | 60.1 mW |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20 control mutants); the survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Rev A figures come from `make release` at daeb7cf from an empty build
folder (R18): its `make signoff` (runs/signoff.csv holds the recorded
figures) and the project checks on its database. Rev B figures come from
`make release-revb` at d7aed41 on R18's rev A (R18B): `make signoff-revb`
(runs/revb_signoff.csv), `make revb-xor`, `make revb-paths` and `make
check-project-revb`. `make check-project-revb` runs the project checks on
rev B's layout and patched RTL: four-state outputs, the clock tree, clock
slew, spares, TopMetal2, scan shift and the SRAM input hold. It failed only
on the clock tree, which is rev A's. It leaves out the loop-slack check,
whose projected reserve `revb-paths` measures on rev B's real paths, and
the placed-floorplan check, whose database rev B shares with rev A.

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

- The bank lead is measured only by the clock tree stage, on estimated
  wires, and by `check-clock-tree` on the final database. In R18 one bank
  copy left the clock tree stage at 0.237 ns and ended at 0.308 ns. The
  routed ECO neither measures nor trims it.
- The tie-site reserve is held by path delay targets that sign-off does
  not see (flow/tie_reserve.tcl), in the clock tree stage (since c5e665d)
  and in the routed ECO. In R18 the routed wires still put lane 0, sample 2
  1.218 ns behind its target before the ECO, which spent its first round on
  it. Placement does not know the targets.
- The rev B ECO chooses the sites that get a spare driver by the earliest
  required time of either edge against the latest arrival of either, which
  is more cautious than `check-loop-slack` (lane 0, sample 2 of R16: 1.071
  against 1.317 ns). It then adds a driver only where a site is under
  0.8 ns, and none was on R16 or R18.
- The routed ECO holds, for the rest of a round, every net on which a
  repair stops with RSZ-0074 (a global route that misses a pin after a
  resize), and its setup repairs run without buffer removal, which ignores
  dont_touch. No net was held in R14's second try, R16 or R18. repair_design
  runs ahead of the setup repair for the same reason.
- `make release` ran in one piece from an empty build folder once (R18 at
  daeb7cf) and ended FAIL, on the bank lead and on rev B's antenna stop.
  Rev B was made again by `make release-revb` at d7aed41, so no single
  make command has yet produced both revisions with every check passing.
- The rev B ECO's antenna shield puts a spare inverter on a failing net near
  the failing pin, but the router decides whether it joins the failing
  metal piece. On R18's first try it did not, in two rounds. The ECO now
  picks the spare flops' reset net so that the case is less likely, and
  still stops when a violation stays.
- Placement does not repeat. A clean rebuild at 7fedd07 in a second clone
  (R17, stopped in its routed ECO) placed R14's netlist with +0.10 ns of
  estimated setup slack where R14 had +0.23 ns, R18 placed it with
  -0.00 ns, and `make place` run again in R14's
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
