# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels: the tile memory hub loads each tile's
depth planes, modes and stencil counts, the rasterizer sends volume faces two
pixels at a time, and the unit returns the updated counts to the hub and a
per-sample shadow mask to the shading block. It is one flat block, `zsu`, in
IHP SG13G2 at 133.3 MHz with twelve two-port SRAMs (two lanes of six).

![Routed layout of release 1.0.1 (run R24, signed off in R26)](runs/routed.png)

The specification is in [doc/](doc): the interface (ports, formats,
registers, resets, revision B), the design plan with floorplan and clocking,
the review table, the protocol models and the integration notes.

## Status

**Release 1.0.1 is commit 0f9a119.** Run R26, `make release` at 0f9a119
in the first clone of R24, signed off the rev A layout that `make final`
built at 487e83d from an empty build folder (R24), and the rev B that
R25's release run made on it, and ended `release: PASS`
(runs/r26_release.rst). Between 487e83d and 0f9a119 only the release rule
of the Makefile, a comparison target and the records changed; R26 compared
every stage's input stamp and rebuilt nothing.

- Rev A ended **SIGNOFF PASS** with `--record` (29 passed) and with
  `--release` (30 passed). Worst setup is +0.193 ns at the slow corner and
  worst hold +0.029 ns at the fast one. Every project check passed.
- Rev B ended **SIGNOFF PASS** with `--record` (29 passed) and with
  `--release` (30 passed). Its base-layer XOR, path check and project checks
  passed, and it uses 8 spare cells for the zero stop and 23 for the tie
  option.
- Both revisions' hand-off views were written, and their checksums are in
  doc/integration.rst.
- The signoff/pending list is empty. Every target of the specification is
  met in R26, including the bank lead (0.169 to 0.274 ns at the slow
  corner), which `signoff` does not measure.
- The layout repeats: in R24, `make final` at 487e83d in two clones at
  different paths gave the same databases, DEF and netlists, file for file,
  and a GDS XOR empty on all 34 layers (runs/r24_two_clone_builds.rst).

Release 1.0.1 replaces release 1.0 (commit 3ab4c78, run R20) and its rev B
as a pair. Release 1.0's layout was signed off in R20, but a clean rebuild
of its flow, R21 at 4eb36f3, ended `SIGNOFF FAIL` on setup (-0.863 ns)
and on the record comparison (runs/r21_clean_rebuild.rst). The flow
changed for release 1.0.1:

- The capture and Booth digit nets of the plane evaluators are built as
  buffer trees at their load clusters after global placement
  (flow/evaluator_fanout.tcl).
- Every estimate uses wire RC fitted to the extraction (flow/rc.tcl,
  runs/r20_rc_calibration.rst), and placement holds the tie-site and borrow
  targets.
- The routed ECO keeps its best round and times the nets that it changes on
  an estimate of their own wire.
- Placement repeats between clones (runs/r22_repeatable_placement.rst), and
  the thread count is pinned at 6 in the Makefile.

With these changes the routed database missed setup before the ECO by
0.013 ns on the ECO's extraction (R24), where R20 and R21 were 1.56 and
1.45 ns short, and the ECO ended in one round (runs/r23_closure_trial.rst,
runs/r24_two_clone_builds.rst). R25, the first `make release` on R24's
layout at 487e83d, ended FAIL: its rev A release run failed the RTL
comparison on the netlist that its sign-off run had passed, while an
unrelated run loaded the machine, and passed when run again alone. R26 is
the release run that passed in one piece.

**RTL freeze** was declared on the RTL of 51d1626. Two changes followed it,
both for sign-off misses of R8 (597b400): each lane keeps its own copy of
the sample positions, and the loop keeps its increment and decrement apart
from their select. The outline is frozen: a die of 2,370 by 1,580 um
(3.745 mm2) around a core of 2,289.12 by 1,493.10 um.

**Rev B** (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco)
on a copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`), with its base-layer XOR, spare map, path
timing and sign-off configuration (signoff/zsu_revb.toml). In R20 and in R26 it
uses 8 spare cells for the zero stop and 23 for the tie option.

`zsu` is one flat block with no hardened partition, so sign-off times it
whole from its own extracted parasitics, and no flat-timing script across
a hierarchy is needed.

## Targets and results

| target | limit | rev A (R26) | rev B (R26) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.193 ns slow, +1.672 ns typical, +2.232 ns fast. Shift: +3.889 ns slow | func: +0.194 ns slow, +1.672 ns typical, +2.232 ns fast. Shift: +3.420 ns slow |
| Hold | 0 ns | +0.138 ns slow, +0.145 ns typical, +0.029 ns fast (func; shift within 1 ps) | +0.137 ns slow, +0.146 ns typical, +0.029 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53%, which set the outline at RTL freeze | the frozen outline was sized for 53.0% at placement (R7, doc/plan.rst). R26 fills 56.75% in the final layout, after the clock tree, hold repair and diodes (cells and the twelve macros, sign-off's placement figure; 862,029 um2 of standard cells) | no cell added, removed, resized or moved (goals) |
| Same-pixel loop slack | at least 1.2 ns | +3.074 ns at the loop registers, +1.862 ns projected at the worst tie site and +1.758 ns at the worst zero stop (`check-loop-slack`) | +1.442 ns through the tie option (0.420 ns of rev A's slack used), +1.869 ns through the zero stop (`make revb-paths`) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.510 ns, 0.487 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`): 2.513 ns, 0.489 ns |
| Bank clock lead | 0 to 0.3 ns | 0.169 to 0.274 ns slow, 0.086 to 0.170 ns typical, 0.053 to 0.123 ns fast | 0.171 to 0.274 ns slow |
| Clock-pin slew | 150 ps at the typical corner | 63 ps | 63 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.058% (0.699 mV on VDD, 0.497 mV on VSS), fed at the 400 strap crossings | 0.058% |
| DRC, LVS | no marker | no marker (main deck), LVS clean | no marker (main deck), LVS clean |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.59% placed and 4.02% final, every cell within 100 um | rev A's groups; 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Power | not limited | 59.5 mW at the typical corner, bench workload | 59.3 mW |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20 control mutants); the survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Every figure except the outline's sizing comes from `make release` at
0f9a119 (R26) on the layout that `make final` built at 487e83d from an
empty build folder (R24). Rev A figures come from its `make signoff`
(runs/signoff.csv holds the recorded figures) and the project checks on
its database, rev B figures from `make signoff-revb`
(runs/revb_signoff.csv), `make revb-xor`, `make revb-paths` and `make
check-project-revb`. `make check-project-revb`
runs the project checks on rev B's layout and patched RTL: four-state
outputs, the clock tree, clock slew, spares, TopMetal2, scan shift and the
SRAM input hold. It leaves out the loop-slack check, whose projected reserve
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

Do not dry-run these targets with `make -n`: make still runs every recipe
line that calls `$(MAKE)`, and the release and sign-off recipes start their
sign-off runs on such lines.

Build results go to `build/`, which is not committed. Each flow stage
depends on a stamp of its committed inputs' content, so a fresh checkout
reuses a build folder whose inputs have not changed.

## Known weaknesses and open items

- The routed ECO trims a bank copy that leads by more than 0.28 ns with one
  delay buffer per round. It cannot lengthen a lead that is too short (a
  macro clocked after its capture flops), nor trim a copy whose least lead
  is under 0.15 ns. The trim has acted only in R18T, a
  trial on R18's final database, where it took the worst lead from 0.308 to
  0.269 ns and the fast hold from +0.050 to +0.034 ns. R18T passed every
  sign-off check except the comparison with R20's record, and every project
  check, but it is not a release run. In R20 and R24 no bank copy was over, so the
  trim did not act.
- The tie-site reserve is held by path delay targets that sign-off does
  not see (flow/tie_reserve.tcl), in placement (since ed9f40a), in the
  clock tree stage and in the routed ECO. In R20 the routed wires put lane
  1's equality net `_46845_/Y` 1.563 ns behind its target before the ECO,
  which spent its first round on it. The global placer does not see the
  targets, only the repairs after it.
- The rev B ECO chooses the sites that get a spare driver by the earliest
  required time of either edge against the latest arrival of either, which
  is more cautious than `check-loop-slack` (lane 0, sample 2 of R16: 1.071
  against 1.317 ns). It then adds a driver only where a site is under
  0.8 ns, and none was on R16, R18, R20 or R24 (R26).
- The routed ECO holds, for the rest of a round, every net on which a
  repair stops with RSZ-0074 (a global route that misses a pin after a
  resize), and its setup repairs run without buffer removal, which ignores
  dont_touch. No net was held in R14's second try, R16, R18, R20 or R24.
  repair_design runs ahead of the setup repair for the same reason.
- `make release` has passed in one piece from an empty build folder once
  (R20 at 3ab4c78, 3 h 17 min). Release 1.0.1's run, R26, passed in one
  piece on a build folder whose stages R24 had built from empty at
  487e83d (`make final`, 2 h 38 min), and took 1 h 27 min. The run before
  it, R25 on the same layout, ended FAIL: rev A's release run, beside its
  sign-off run and rev B's and, by mistake, two sign-off runs of another
  checkout, failed `signoff`'s RTL comparison after it had taken a second
  way in (an optimised read of the RTL) on a netlist that the other run had
  passed. A time-out of the first way under that load is the likely cause,
  but it was not shown. Run the release on an otherwise idle machine.
- The fast hold margin of release 1.0.1 is small: +0.029 ns in R26, at
  lane 0's depth macro 0 (`B_DIN[2]`, from
  `u_tile_engine.load_depth_data[2]`), against +0.056 ns in R20. In R24
  the routed ECO found +0.023 ns before its round and repaired hold to its
  0.05 ns margin (+0.059 ns on its estimate, with 4 hold buffers), and the
  extraction after the reroute read +0.029 ns.
- The rev B ECO's antenna shield puts a spare inverter on a failing net near
  the failing pin, but the router decides whether it joins the failing
  metal piece. On R18's first try it did not, in two rounds. The ECO now
  picks the spare flops' reset net so that the case is less likely, and
  still stops when a violation stays.
- Builds repeat between clones since 487e83d at the pinned thread count.
  Before 2b16fcf the scan replacement removed its tie cells in an order set
  by memory addresses, which changed the ids of later cells and nets and so
  the global placer's order (runs/r22_repeatable_placement.rst). The last
  `optimize_mirroring` took nets of equal length in an order set by memory
  addresses inside OpenROAD, and it moved one cell's orientation in one of
  three builds of R22 when it ran inside the detailed placement step. It
  now runs in an openroad session of its own (de82579). In R24 two clones
  wrote the same file at every stage to the final DEF, and a CI clone
  placed with 8 threads wrote the same placed database. Past placement,
  builds with another thread count, or whose environment differs in other
  ways than its path, were not compared.
- R13's database came from an ECO that was resumed three times from its
  last written round, with the ECO script changed in between (runs/
  r13_fanout_and_reserve.rst), so the committed flow does not rebuild it.
- The routed ECO times the nets that a round changes or makes on a
  placement estimate with the fitted wire RC. It makes the estimator the
  parasitics source with `est::set_parasitics_src placement`, a command of
  OpenROAD's Tcl namespace that its manual does not describe. Nets that
  the round leaves alone keep their extracted wires.
- The wire RC of flow/rc.tcl was fitted on one routed database (R20). At
  single endpoints the global-route estimate still lies between 0.75 ns
  under and 0.62 ns over the extracted slack, because coupling varies from
  net to net (runs/r20_rc_calibration.rst).
- The evaluator fan-out trees cover the capture and Booth digit nets and
  their inverted copies only. They do not reach a net behind a decode
  gate: R23's worst block-sum path ran from a nor2 through a chain of
  buf_1 cells.
  Other wide nets are still split by repair_design into serial chains of
  small buffers. On R20's global placement, with the trees built and the
  kit's wire RC, `load_word_valid`'s fan-out to a bank's collision flop
  passed eight buffers in a row, 5.1 ns to the last one, and that path kept
  +0.33 ns with ideal clocks.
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
- Two pieces of code are repeated: flow/eco_round.tcl and
  scripts/rc_compare.tcl load the Liberty views in the same way, and
  flow/evaluator_fanout.tcl collects a cluster's members in two places.
  They were left so that the flow files of release 1.0.1 stay those of
  487e83d.
- `make model` needs the Debian package `rumur` (`apt-get install rumur`),
  which the project does not install; the model runner fails with an
  install hint when it is missing.
