# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout (run R13)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets, revision B), the design plan with floorplan and clocking,
the review table, the protocol models and the integration notes.

## Status

Rev A of run R13 (flow of commit 6fa4e2b) ended **SIGNOFF PASS** in
`make signoff` (`signoff run signoff/zsu.toml --record`, both modes, every
check), and every project check passed on it (`make check-project`).
signoff/pending is empty. R13 reran the flow from the clock tree with a
fanout split below the cloned clock gates and a flow-only target on the rev B
borrows, then took five rounds of routed ECO (runs/r13_fanout_and_reserve.rst).

- Closed in R13: setup and hold in both modes at all three corners (worst
  setup +0.062 ns at the slow corner, worst hold +0.054 ns at the
  fast one), slew, capacitance and fanout, DRC and LVS, the clock tree
  (skew 0.455 ns at the slow corner, against 0.563 ns in R12), IR drop,
  equivalence, crossings, antennas, routing, the bench on RTL and netlists,
  and the rev B loop reserve (zero stops 1.641 ns, tie sites 2.146 ns, both
  projected with the spare gate, against 1.2 ns).
- The R12 misses are gone: no clock buffer drives more than 8 loads, and no
  rev B site is short of its reserve.

**RTL freeze** was declared on the RTL of 51d1626. Two changes followed it,
both for sign-off misses of R8 (597b400): each lane keeps its own copy of
the sample positions, and the loop keeps its increment and decrement apart
from their select. The outline is frozen: a die of 2,370 by 1,580 um
(3.745 mm2) around a core of 2,289.12 by 1,493.10 um.

**Rev B** (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco)
on a copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`), with its base-layer XOR, spare map, path
timing and sign-off configuration (signoff/zsu_revb.toml). Rev B of R13
(R13B, ECO script of dec72d2 on R13's database) ended
**SIGNOFF PASS** in `make signoff-revb` with `--record` (29 passed, every
instance, the clock tree and the base layers as in rev A), and its
base-layer XOR and path checks pass. It uses 8 spare cells for the zero stop
and 24 for the tie option, one of them a spare inverter whose input shields
a rerouted net against the antenna rule (runs/revb.rst).

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | rev A (R13) | rev B (R13B) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.062 ns slow, +1.478 ns typical, +2.123 ns fast. Shift: +2.657 ns slow | func: +0.062 ns slow, +1.478 ns typical, +2.123 ns fast. Shift: +2.637 ns slow. Through the new gates: +0.744 ns (tie option), +1.766 ns (zero stop) |
| Hold | 0 ns | +0.174 ns slow, +0.112 ns typical, +0.054 ns fast, in both modes | +0.174 ns slow, +0.112 ns typical, +0.054 ns fast, in both modes |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53% | 53.2% placed; 56.4% of the core in the final layout (849,195 um2 of cells) | no cell added, removed, resized or moved (goals) |
| Same-pixel loop slack | at least 1.2 ns | +3.049 ns at the loop registers; projected with one spare gate, +2.146 ns at the tie sites and +1.641 ns at the zero stops | spent by the new gates; every path through them keeps positive slack (at most 1.522 ns used by the tie option, 2.445 ns by the zero stop) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.474 ns, 0.455 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | 0.152 to 0.217 ns slow, 0.091 to 0.129 ns typical, 0.068 to 0.100 ns fast | rev A's tree |
| Clock-pin slew | 150 ps at the typical corner | 51 ps, no pin over | 51 ps, no pin over |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.054% (0.647 mV on VSS, 0.571 mV on VDD), fed at the 400 strap crossings | 0.054% (0.647 mV on VSS, 0.559 mV on VDD) |
| DRC, LVS | no marker | no marker (main deck), LVS clean | no marker (main deck), LVS clean |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.66% placed and 4.08% final, every cell within 100 um | rev A's groups; 32 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 24 (23 and one antenna shield) |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Power | not limited | 58.9 mW at the typical corner, bench workload | 58.7 mW at the typical corner, bench workload |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20 control mutants); the survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% (30 of 30) and 100% (20 of 20 control mutants) |

Rev A figures come from `make signoff` on R13's database (runs/signoff.csv
holds its recorded figures) and from the project checks on it. Rev B figures
come from `make signoff-revb` on R13B, the rev B ECO on R13's database
(runs/revb_signoff.csv), from `make revb-xor` and `make revb-paths`, and
from `make check-project-revb`, which passed on R13B. That target runs the
project checks on rev B's layout and patched RTL: four-state outputs, the
clock tree, clock slew, spares, TopMetal2, scan shift and the SRAM input
hold. It leaves out the loop-slack check, whose projected reserve
`revb-paths` measures on rev B's real paths, and the placed-floorplan check,
whose database rev B shares with rev A.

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

- R13's database came from an ECO that was resumed three times from its
  last written round, with the ECO script changed in between (runs/
  r13_fanout_and_reserve.rst). A rebuild from scratch runs all rounds with
  the committed script in one session and will give a different database.
  No rebuild from an empty build folder was run for R13.
- Release 1.0 is not declared. `make release`, which rebuilds both
  revisions from an empty build folder, has not been run. `signoff run
  signoff/zsu.toml --release` on R13's rev A database ended `SIGNOFF PASS zsu:
  30 passed`, and `signoff run signoff/zsu_revb.toml --release` on R13B (from
  the patched copy) ended `SIGNOFF PASS zsu_revb: 30 passed` (lock is not
  applicable in the copy).
- The ECO's wire check counts no changed net after a pin swap or a resize
  in place. The incremental router rerouted those nets in R13 (LVS and the
  routing check pass), but the ECO leaves pin swaps out of its first
  repair for that reason.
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
- The flow holds the rev B borrows to a path delay target (flow/
  loop_reserve.tcl) that sign-off does not see. OpenSTA warns that their
  driver pins are not valid endpoints (STA-1551), but times them as
  internal path ends and repairs them.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- `make model` needs the Debian package `rumur` (`apt-get install rumur`),
  which the project does not install; the model runner fails with an
  install hint when it is missing.
