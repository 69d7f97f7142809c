# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels that the tile memory hub loads, takes
volume faces from the rasterizer two pixels at a time, and returns updated
stencil counts to the hub and per-sample shadow masks to the shading block.
It is one flat block, `zsu`, in IHP SG13G2 at 133.3 MHz with twelve two-port
SRAMs (two lanes of six).

![Routed layout of release 1.3 (R37)](runs/r37_routed.png)

The specification and integration notes are in [doc/](doc), and the run
records and [release history](runs/history.rst) in [runs/](runs).

## Targets and results

| target | limit | rev A, release 1.3 (R37) | rev B, release 1.3 (R37) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.060 ns slow, +1.697 ns typical, +2.240 ns fast. Shift: +2.983 ns slow | func: +0.055 ns slow, +1.697 ns typical, +2.240 ns fast. Shift: +2.986 ns slow |
| Hold | 0 ns | +0.247 ns slow, +0.149 ns typical, +0.080 ns fast (func and shift) | +0.246 ns slow, +0.149 ns typical, +0.080 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53%, which set the outline at RTL freeze | the frozen outline was sized for 53.0% at placement (R7, doc/plan.rst). The final layout fills 54.39% (cells and the twelve macros, sign-off's placement figure) | no cell added, removed, resized or moved (goals) |
| Standard-cell area (sign-off goal) | 790,000 um2 | 781,417 um2 | rev A's cells, unchanged |
| Power (sign-off goal) | 46.0 mW | 45.35 mW at the typical corner, bench workload | 45.13 mW |
| Same-pixel loop slack | at least 1.2 ns | +3.086 ns at the loop registers, +1.707 ns projected at the worst tie site and +1.886 ns at the worst zero stop (`check-loop-slack`) | +1.340 ns through the tie option (0.368 ns of rev A's slack used), +2.052 ns through the zero stop (`make revb-paths`) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.560 ns, 0.461 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | 0.105 to 0.275 ns slow, 0.053 to 0.163 ns typical, 0.025 to 0.101 ns fast | rev A's tree |
| Clock-pin slew | 150 ps at the typical corner | 76.5 ps | 76.4 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.039% (0.470 mV on VDD), fed at the 400 strap crossings | 0.039% |
| DRC, LVS | no marker | no marker: main deck and the kit's extra rules, LU.c and LU.c1 included (`PASS drc`, 862 rules, in the `--record` run). LVS clean | no marker: main deck and extra rules. LVS clean |
| Antenna ratio with the macros' metal and gates, a diode counting from the layer that joins it (project check `check-antenna-strict`) | 200 (up to 220 stands) | PASS: 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules | PASS: 0 report items, 0 gates at or over 200, 0 over 220, 0 items of other rules |
| SRAM input hold (project check `review-checks`) | 0.05 ns at every corner and mode | +0.247, +0.182 and +0.081 ns at the slow, typical and fast corners (func; shift the same) | +0.246, +0.182 and +0.081 ns (func; shift the same) |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.86% placed and 4.53% final, every cell within 100 um | rev A's groups. 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Mutants | 85% and 70% | 100% and 95% (19 of 20 control mutants). The survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Every figure except the outline's sizing comes from `make release` at
5985dc1 (R37, runs/r37_release.rst), which built the layout from an empty
build folder and signed off both revisions. Sign-off's recorded figures are
in runs/signoff.csv and runs/revb_signoff.csv, and the power and area by
kind of cell in runs/r37_power_breakdown.txt.

## Status

**Release 1.3 (commit 5985dc1) is the signed-off release.** Run R37,
`make release` at 5985dc1 from an empty build folder, built rev A and rev B
and signed off both, each with `SIGNOFF PASS` under `--record` and
`--release`, and ended `release: PASS` (runs/r37_release.rst). Each
`--record` run judged the kit's extra DRC rules with no marker. Every
project check passed on both revisions, `check-antenna-strict` among them,
and signoff/pending is empty. Later commits change only documents and run
records; the pending list is again as at 5985dc1.

Release 1.3 puts an antenna diode in front of every SRAM signal input and
beside every gate that an SRAM output drives (flow/macro_diodes.tcl,
doc/plan.rst), and the project check `check-antenna-strict` judges each
revision's GDS with the SRAMs' own metal and gates counted and a driver or
diode protecting a gate only from the metal layer that joins it. The diodes
add cells below Metal1, so release 1.3 replaces release 1.2 as a pair.
Release 1.2's layout breaks that rule at ten SRAM inputs; the integration
notes keep its checksums, and those of releases 1.1 and 1.0.1, for chips
built on them, and runs/history.rst tells each release.

The outline is frozen since RTL freeze (the RTL of 51d1626): a die of 2,370
by 1,580 um (3.745 mm2) around a core of 2,289.12 by 1,493.10 um. No release
since 1.0.1 changed the RTL.

Rev B (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco) on a
copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`) with its own sign-off (signoff/zsu_revb.toml).

## Building a release

Clone the repository, so that the build folder is empty, and run this on an
otherwise idle machine at the Makefile's thread count of 6:

```
git checkout 5985dc1
make release
```

`make release` builds rev A's layout (`make final`: 1 h 22 min in R37), makes
rev B on it, signs off both revisions with `--record` and `--release`, runs
their checks and writes their views to build/zsu/handoff and
build/zsu_revb/handoff. It must end with `release: PASS`. R37 took
5 h 31 min from an empty build folder, of which the extra DRC rules in
the two `--record` runs took 3 h 24 min and 3 h 31 min side by side.
A fresh checkout of the same commit reuses a build folder whose stage inputs
have not changed, so a layout built in one session can be signed off in the
next. For release 1.2, check out 2c852a1; for release 1.1, e82ca10; for
release 1.0.1, 0f9a119.

Two clones of 5985dc1 built the same files at 6 threads in R37 from the
placed database to the GDS and SPEF (`make compare-build` PASS). Their
synthesized netlists held the same lines, but two buffer cells stood in
another order in one of them. A CI rehearsal of the same stage inputs
placed the same database at 8 threads. Past placement, builds with another
thread count or environment were not compared. Run a
release on an otherwise idle machine: in R25 a release run failed
`signoff`'s RTL comparison under load and passed when run again alone.

## Tools

The project needs the tools installed on an IHP SG13G2 design machine:
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, Python 3, and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
is signed off. `zsu` has no hardened partition, so sign-off times it whole
from its own parasitics and needs no flat-timing script across a hierarchy.
`make model` needs the Debian package `rumur` (`apt-get install rumur`),
which the project does not install, and fails with an install hint without it.

## Use

The test command is `make ci`, which CI runs on every landing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (`signoff run --only lock,design,bench,coverage,mutants`), the rev B bench, synthesis to placement, early sign-off on the placed database, the floorplan check with its failing case, and the antenna check's selftest |
| `make bench` | the testbench runs in Verilator |
| `make bench-lanes1` | the LANES = 1 testbench |
| `make prove-loop-valid` | the SBY proof that the loop register's valid-bit reset shows at no port |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement |
| `make final` | clock tree, route, routed ECO, final database, GDS and parasitics |
| `make signoff` | everything above, the complete `signoff run` (about 4 hours with the kit's extra DRC rules), the project checks and the hand-off views |
| `make handoff` | rev A's GDS, abstract LEF, Liberty at three corners, scan netlist, SPEF and the SDC of both modes |
| `make revb-bench` | the bench on the rev B copy of the RTL (build/revb/tree) |
| `make revb-layout` | the rev B metal-only ECO on rev A's routed database, its GDS and parasitics |
| `make revb-xor`, `revb-paths`, `revb-spare-map` | the base-layer XOR against rev A, timing through the new gates, the spare-cell map |
| `make handoff-revb`, `signoff-revb` | rev B's hand-off views and its sign-off from the patched copy |
| `make release` | both revisions rebuilt and signed off with `--record`, `--release` on both, the project checks of both, the XOR and every view |
| `make check-project`, `check-project-revb` | the project's own checks that `signoff` does not make, on rev A and on rev B. Rev B's leave out the loop-slack check, which `revb-paths` replaces on its real paths, and the placed-floorplan check, whose database it shares with rev A |
| `make check-antenna-strict` | antenna ratios of the final GDS with the macros' metal and gates, a driver or diode counting only from the metal layer that joins it (a copy of the kit's antenna deck made at run time, about 20 minutes at 4 threads); part of `check-project`, with its selftest `make -f scripts/signoff/signoff.mk selftest-antenna-strict` |
| `make check-scripts-selftest` | each project check run on a damaged input, where it must fail |
| `make area-by-kind` | cell area by kind after placement, clock tree and routing |
| `make power-breakdown` | power and area by kind of cell (trunk, tree below the taps, balance cells, gates, flops, macros, spares, ties, other logic) from sign-off's power table of the final layout, with its selftest `make power-breakdown-selftest`; `make signoff` runs it |
| `make clock-power` | power of the clock network on the clock tree database, every clock pin toggling, to compare tree designs before routing |
| `make compare-build OTHER=DIR` | the final DEF, GDS and SPEF files against another checkout's build of the same commit, with an XOR on every layer where the GDS files differ |
| `make model` | the Murphi models (outside CI) |

Do not dry-run these targets with `make -n`, because make still runs every
recipe line that calls `$(MAKE)`, and the release and sign-off recipes start
sign-off runs on such lines. Build results go to `build/`. Each flow stage
depends on a stamp of its committed inputs' content, so a fresh checkout
reuses a build folder whose inputs have not changed.

## Open items

- In release 1.3, 35 SRAM pins near the middle of a pin edge have their
  nearest diode 30 to 57 um away, because the rows in front of them are
  full (R36, the same layout as R37). `check-antenna-strict` finds no gate
  at or over 200 there, but a diode that far joins the pin on whatever
  layers the router picks, and each routed ECO round adds another diode for
  each such pin.
- `check-antenna-strict` lets a ratio from 200 up to 220 stand, as the
  requirements' antenna rule allows; release 1.3 has no gate at or over 200.
- The routed ECO times the nets that it changes on a placement estimate
  whose spread is wide (R33: a changed net read 0.098 pF against 0.064 pF
  extracted), so a second round may stay needed (about 20 minutes).
- With the extra DRC rules on, `make signoff` takes about 3.5 hours and
  `make release` from an empty folder 5 h 31 min (R37), most of it in
  the kit's latch-up rules LU.c and LU.c1, which sign-off runs flat on one
  thread.
- The bank balance at the clock tree stage can leave a copy up to one stage
  over its 0.18 ns target (0.275 ns in R37, review row CR-7), and its
  slew repair stops at `sg13g2_buf_16` (two branch inputs at 0.134 ns in a
  trial, CR-6). Neither broke a limit in R37.
- The power goal of 46.0 mW is met with 0.65 mW to spare
  (45.35 mW in R37). The flip-flops draw 14.407 mW of it
  (runs/r37_power_breakdown.txt), and no RTL clock gating was added.
- The routed ECO trims a bank copy that leads by more than 0.28 ns, but it
  cannot lengthen a short lead nor trim a copy whose least lead is under
  0.15 ns. The trim has acted only in a trial (R18T).
- The tie-site reserve and the rev B borrows are held by path delay targets
  (flow/tie_reserve.tcl, flow/loop_reserve.tcl) that neither sign-off nor
  the global placer sees.
- Rev B can add no diode. On an antenna miss it takes a spare inverter's
  input as gate area at the failing pin, but the router decides whether that
  input joins the failing metal, and the ECO stops when a violation stays.
- The wire RC of flow/rc.tcl was fitted on R20's routed database alone, and
  at single endpoints the estimate still lies 0.75 ns under to 0.62 ns over
  the extracted slack. The routed ECO uses `est::set_parasitics_src`, which
  OpenROAD's manual does not describe.
- The evaluator fan-out trees cover the capture and Booth digit nets only.
  Other wide nets, such as one behind a decode gate (R23), are still split
  into serial chains of small buffers.
- The sign-off DRC does not check density, because the block carries no
  fill (doc/integration.rst).
- The crossings check takes the raw `ahb_hresetn` on the address-phase
  flops because the fabric releases it in step with `ahb_hclk`, and the SDC
  times that reset by `set_max_delay` alone.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- Synthesis does not always write its netlist in one order: in R37 one of
  two clones of one commit wrote two `sg13g2_buf_1` cells of lane 1's
  count nets in another order (the same lines when sorted). Both clones
  placed the same database, and every later file was the same. The cause
  was not traced.
- In scan shift, a release of `core_rst_n` within 0.94 ns after a
  `core_clk` edge can leave some reset flops at that edge and others at the
  next (slow corner, `make reset-window`, R37); the interface's "Resets"
  section gives the window.
- Shift-mode setup at the slow corner is +2.983 ns in release 1.3's
  rev A, against +3.240 ns in release 1.2 and +3.994 ns in release 1.1. The
  worst path is the 7.5 ns maximum-delay check from `core_rst_n` through the
  scan bypass of the core reset synchronizer, where three `sg13g2_buf_1`
  fan-out stages take 3.12 ns (R37).

[runs/history.rst](runs/history.rst) gives each item in full with its runs.
