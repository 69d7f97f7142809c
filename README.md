# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout (run R14)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets, revision B), the design plan with floorplan and clocking,
the review table, the protocol models and the integration notes.

## Status

**Release 1.0 is not declared.** The release run R14 (`make release` on a
clean clone with an empty build folder, commit de3c111) signed off rev A, and
rev B missed setup by 0.045 ns on two endpoints (runs/r14_release.rst).

- Rev A of R14 ended **SIGNOFF PASS** with `--record` (29 passed) and with
  `--release` (30 passed), and `make check-project` passed. Worst setup is
  +0.113 ns at the slow corner and worst hold +0.053 ns at the fast one.
- Rev B of R14 (R14B) ended **SIGNOFF FAIL** on the slack check alone
  (-0.045 ns at the slow corner, through the tie-option gate of lane 0,
  sample 2). Its XOR, path check, project checks, frozen layout and goals
  passed. signoff/pending lists the miss.
- The first try of R14 (3d42331) stopped in the routed ECO on RSZ-0074.
  The ECO was fixed (de3c111) and `make release` was run again in the same
  build folder, so the stages ahead of the ECO came from the first try by
  their stamps. No single run from an empty folder has reached the end.
- R13 and R13B, whose ECO was resumed by hand, are the last databases on
  which both revisions ended SIGNOFF PASS (rev A setup +0.062 ns, rev B
  +0.062 ns). The committed flow does not rebuild them. The hand-off
  checksums in doc/integration.rst are theirs.

**RTL freeze** was declared on the RTL of 51d1626. Two changes followed it,
both for sign-off misses of R8 (597b400): each lane keeps its own copy of
the sample positions, and the loop keeps its increment and decrement apart
from their select. The outline is frozen: a die of 2,370 by 1,580 um
(3.745 mm2) around a core of 2,289.12 by 1,493.10 um.

**Rev B** (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco)
on a copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`), with its base-layer XOR, spare map, path
timing and sign-off configuration (signoff/zsu_revb.toml). On R14 it uses 8
spare cells for the zero stop and 23 for the tie option.

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | rev A (R14) | rev B (R14B) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.113 ns slow, +1.557 ns typical, +2.170 ns fast. Shift: +2.318 ns slow | **missed**: func -0.045 ns slow on 2 endpoints, +1.557 ns typical, +2.170 ns fast. Shift: +2.318 ns slow |
| Hold | 0 ns | +0.138 ns slow, +0.131 ns typical, +0.053 ns fast, in both modes | +0.135 ns slow, +0.129 ns typical, +0.052 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53% | 56.4% of the core in the final layout (850,796 um2 of cells) | no cell added, removed, resized or moved (goals) |
| Same-pixel loop slack | at least 1.2 ns | +3.191 ns at the loop registers. The tie-site (+2.391 ns) and zero-stop (+1.845 ns) projections are optimistic (see below) | the tie option takes the lane 0 path to -0.045 ns; the project's path check read +0.474 ns there |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.439 ns, 0.473 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | 0.162 to 0.264 ns slow, 0.098 to 0.157 ns typical, 0.071 to 0.108 ns fast | rev A's tree |
| Clock-pin slew | 150 ps at the typical corner | 83 ps | 83 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.046% (0.557 mV on VDD, 0.524 mV on VSS), fed at the 400 strap crossings | 0.046% |
| DRC, LVS | no marker | no marker (main deck), LVS clean | no marker (main deck), LVS clean |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.66% placed and 4.08% final, every cell within 100 um | rev A's groups; 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Power | not limited | 59.3 mW at the typical corner, bench workload | 59.1 mW |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20 control mutants); the survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Rev A figures come from `make signoff` on R14's database (runs/signoff.csv
holds its recorded figures) and from the project checks on it. Rev B
figures come from `make signoff-revb` on R14B (runs/revb_signoff.csv, written
by that failing run), `make revb-xor`, `make revb-paths` and
`make check-project-revb`. All of them were run by `make release` at
de3c111. `make check-project-revb` runs the project checks on rev B's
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

- Rev B of R14 misses setup by 0.045 ns at the slow corner (two endpoints
  of `gen_lane[0].u_lane.decrement_5[2]`), through the tie-option AO21 and
  a rev A `o21ai_1` that drives 125 fF. No fix has been tried. A rev A
  repair that leaves more slack on the tie paths, or a rev B repeater from
  the spare groups on that wire, are the candidates.
- The project's loop and rev B path checks (`check-loop-slack`,
  `make revb-paths`) are optimistic. They read build/zsu/final.spef_slow,
  which `flow/final.tcl` extracts with the kit's nominal rules, while
  sign-off scales capacitance by 1.12 at the slow corner. On R14B the path
  check read +0.474 ns where sign-off read -0.045 ns. The loop check also
  projects a tie site's reserve from the register's required time, so the
  logic between the tie-site net and the register (about 2 ns on that path)
  counts as reserve. Neither check has been corrected, so their PASS does
  not show that the 1.2 ns reserve is met.
- The hand-off SPEF files and the Liberty models written from them carry
  the nominal parasitics at all three corners (doc/integration.rst).
- The routed ECO holds, for the rest of a round, every net on which a
  repair stops with RSZ-0074 (a global route that misses a pin after a
  resize), and its setup repairs run without buffer removal, which ignores
  dont_touch. No net was held in R14's second try. repair_design runs ahead of the setup
  repair for the same reason.
- R14's first try stopped in the ECO, and the second try reused the first
  try's stages up to detailed routing. `make release` has not run in one
  piece from an empty build folder to the end.
- R13's database came from an ECO that was resumed three times from its
  last written round, with the ECO script changed in between (runs/
  r13_fanout_and_reserve.rst), so the committed flow does not rebuild it.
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
