# Dracaenite-ZSU

Dracaenite-ZSU is the multisample shadow-stencil unit of a flight-simulator
image generator. It runs the stencil pass of depth-fail shadow volumes on 4x
multisampled tiles of 32 by 16 pixels that the tile memory hub loads, takes
volume faces from the rasterizer two pixels at a time, and returns updated
stencil counts to the hub and per-sample shadow masks to the shading block.
It is one flat block, `zsu`, in IHP SG13G2 at 133.3 MHz with twelve two-port
SRAMs (two lanes of six).

![Routed layout of release 1.2 (built in R34 and R35, signed off in R35)](runs/r34_routed.png)

The specification and integration notes are in [doc/](doc), and the run
records and [release history](runs/history.rst) in [runs/](runs).

## Targets and results

| target | limit | rev A, release 1.2 (R35) | rev B, release 1.2 (R35) |
|---|---|---|---|
| Core clock, setup | 7.5 ns (133.3 MHz) | func: +0.183 ns slow, +1.599 ns typical, +2.189 ns fast. Shift: +3.240 ns slow | func: +0.184 ns slow, +1.599 ns typical, +2.189 ns fast. Shift: +3.241 ns slow |
| Hold | 0 ns | +0.241 ns slow, +0.150 ns typical, +0.079 ns fast (func and shift) | +0.243 ns slow, +0.152 ns typical, +0.081 ns fast |
| Throughput in a tile | 1,000 pairs per 1,000 cycles | 1,000 (`+test=workload`) | 1,000 (`+test=workload`) |
| Stencil write after acceptance | 8 cycles | at most 8 on every write, asserted in the bench (LANES = 2 and 1) | the same bench on the patched copy |
| Size | about 31,000 cells (limit 62,000) | 38,047 cells after synthesis | 38,151 cells after synthesis of the patched RTL |
| Utilization | 53%, which set the outline at RTL freeze | the frozen outline was sized for 53.0% at placement (R7, doc/plan.rst). The final layout fills 53.94% (cells and the twelve macros, sign-off's placement figure) | no cell added, removed, resized or moved (goals) |
| Standard-cell area (sign-off goal) | 790,000 um2 | 766,040 um2 (765,909 in release 1.1) | rev A's cells, unchanged |
| Power (sign-off goal) | 46.0 mW | 45.38 mW at the typical corner, bench workload (45.37 in release 1.1) | 45.16 mW |
| Same-pixel loop slack | at least 1.2 ns | +3.112 ns at the loop registers, +1.576 ns projected at the worst tie site and +1.892 ns at the worst zero stop (`check-loop-slack`) | +1.209 ns through the tie option (0.367 ns of rev A's slack used), +1.985 ns through the zero stop (`make revb-paths`) |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.548 ns, 0.436 ns at the slow corner | rev A's tree, unchanged (`[frozen] clock_tree`) |
| Bank clock lead | 0 to 0.3 ns | 0.102 to 0.273 ns slow, 0.051 to 0.160 ns typical, 0.024 to 0.097 ns fast | rev A's tree |
| Clock-pin slew | 150 ps at the typical corner | 78.8 ps | 78.8 ps |
| Slew, capacitance, fanout | Liberty's | no miss | no miss |
| Static IR drop | 3% | 0.039% (0.468 mV on VDD), fed at the 400 strap crossings | 0.039% |
| DRC, LVS | no marker | no marker: main deck and the kit's extra rules, LU.c and LU.c1 included (`PASS drc`, 862 rules, in the `--record` run). LVS clean | no marker: main deck and extra rules. LVS clean |
| SRAM input hold (project check `review-checks`) | 0.05 ns at every corner and mode | +0.241, +0.168 and +0.079 ns at the slow, typical and fast corners (func; shift the same) | +0.243, +0.167 and +0.081 ns (func; shift +0.244 slow) |
| Spare cells | 3% of cell area, 100 um | 150 groups, 4.86% placed and 4.52% final, every cell within 100 um | rev A's groups. 31 cells used in rev B |
| Rev B spare gates | 30 per change | | zero stop 8, tie option 23 |
| Base layers | rev B equal to rev A below Metal1 | | equal on all 8 layers (`make revb-xor`) |
| TopMetal2 | none drawn | no shape | no shape |
| Antenna ratio with the macros' metal and gates, a diode counting from the layer that joins it (project check `check-antenna-strict`) | 200 (up to 220 stands) | **fails**: 10 SRAM inputs over 220, up to 268 on Metal3 (R36, on release 1.2's GDS). Main's layout (14927e4, R36): no gate at or over 200 | R36's rev B on main's layout: no gate at or over 200 |
| Mutants | 85% and 70% | 100% and 95% (19 of 20 control mutants). The survivor is the loop register's valid-bit reset, proved to show at no port (doc/models.rst) | 100% and 100% |

Every figure except the outline's sizing and the antenna row comes from
`make release` at 2c852a1 (R35, runs/r35_release.rst), which built the layout from an empty
build folder (the same files as R34's two clones at f4400c6) and signed off
both revisions. Sign-off's recorded figures are in runs/signoff.csv and
runs/revb_signoff.csv, and the power and area by kind of cell in
runs/r35_power_breakdown.txt. Release 1.1's figures are in
runs/r30_release.rst.

## Status

**Main's layout is ahead of release 1.2, and is not a release.** Release
1.2's layout breaks the kit's antenna rule at ten SRAM inputs when the
SRAMs' own metal and gates are counted and a driver or diode protects a gate
only from the metal layer that joins it: ratios of 224 to 268 against 200
(R36, runs/r36_macro_diodes.rst). `check_antennas` and sign-off's decks do
not show them. From 14927e4 the flow puts a diode in front of every SRAM
signal input and beside every gate that an SRAM output drives (3,028 in R36,
doc/plan.rst), and the project check `check-antenna-strict` judges the GDS
in that way, in rev A's and rev B's `check-project`. R36 built main's rev A
layout, and rev B on it, each with no gate at or over 200. A
`signoff run --release` on R36's rev A ended `SIGNOFF FAIL` on `record`
alone, whose figures are release 1.2's: 781,420 um2 of cells against
766,040 recorded (2% allowed) and 1,434 excepted endpoints against 1,436.
Its other 29 checks passed, the main DRC deck and LVS among them, with
+0.060 ns of setup, +0.080 ns of hold and 45.35 mW, within the goals of
46.0 mW and 790,000 um2. The kit's extra DRC rules, which the `--release`
run leaves out, were not run on it, nor rev B's sign-off. Release 1.2
(2c852a1) stays the signed-off release until `make release` passes on the
new layout. Until then signoff/pending lists the two `record` misses with
their figures, so `make signoff` on main ends `SIGNOFF OPEN` at best, which
is not a sign-off.

**Release 1.2 (commit 2c852a1) is the signed-off release.** Run R35,
`make release` at 2c852a1 from an empty build folder, built rev A and rev B
and signed off both, each with `SIGNOFF PASS` under `--record` and
`--release`, and ended `release: PASS` (runs/r35_release.rst). Each
`--record` run judged the kit's extra DRC rules (862 rules, no marker). Every
project check passed, and the signoff/pending list was empty at 2c852a1. Both revisions
meet the goals: 45.38 and 45.16 mW against 46.0 mW, and 766,040 um2 of
standard cells against 790,000 um2. The integration notes give both
revisions' view checksums. Later commits change documents, records and a
report script (`make reset-window`) that no stage reads.

Release 1.2 makes two changes to release 1.1 (e82ca10, R30):

- Both sign-off configurations run the kit's extra DRC rules
  (`extra_rules = true`), so `make signoff` and each revision's `--record`
  sign-off in `make release` judge them on every build. The `--release`
  runs leave them out at this size, so the `--record` run's drc line is the
  one for the release record.
- The project's SRAM input hold check fails below +0.05 ns at every corner
  and mode, in rev A and rev B. Release 1.1 reads +0.014 ns, so it fails the
  raised check. The cause (R33): the routed ECO's hold repair had timed the
  nets that it changed on a placement estimate that lay 33% over the
  extraction after the reroute, which is optimistic for hold. The ECO now
  times its fast corner's estimated wires at the extraction's median, judges
  every SRAM input on its own extraction after each reroute, and runs another
  round while one is under 0.07 ns. It took two rounds in R34 and R35.

Release 1.2's ECO adds hold buffers, so its base layers differ from release
1.1's, and it replaces release 1.1 as a pair. Releases 1.1 (e82ca10, R30)
and 1.0.1 (0f9a119, R26) and their checksums stay in doc/integration.rst for
chips built on them.

The outline is frozen since RTL freeze (the RTL of 51d1626): a die of 2,370
by 1,580 um (3.745 mm2) around a core of 2,289.12 by 1,493.10 um. Releases
1.1 and 1.2 changed no RTL. Release 1.1 rebuilt the clock tree below the
trunk's taps from small buffers sized for their own nets (21.7 mW of tree in
release 1.0.1, 9.4 mW in 1.1), hangs the bank clock gates from their taps,
clocks the skew-balance delays of gated groups behind their gates, and lets
one tie cell drive up to eight loads (7,480 tie cells down to 1,640).

Rev B (the zero stop and the TIE_FAIL bit) is a patch in [eco/](eco) on a
copy of the RTL and bench, and a metal-only ECO script on rev A's routed
database (`make revb-layout`) with its own sign-off (signoff/zsu_revb.toml).

## Building a release

Clone the repository, so that the build folder is empty, and run this on an
otherwise idle machine at the Makefile's thread count of 6:

```
git checkout 2c852a1
make release
```

`make release` builds rev A's layout (`make final`: 1 h 35 min in R35), makes
rev B on it, signs off both revisions with `--record` and `--release`, runs
their checks and writes their views to build/zsu/handoff and
build/zsu_revb/handoff. It must end with `release: PASS`. R35 took 5 h 27
min from an empty build folder, of which the extra DRC rules in the two
`--record` runs took 3 h 14 min and 3 h 19 min side by side. `make signoff`
alone takes about 3.5 hours after `make final`. A fresh checkout of the same
commit reuses a build folder whose stage inputs have not changed, so a
layout built in one session can be signed off in the next. For release 1.1,
check out e82ca10 (`make final` 1 h 53 min in R29 and `make release`, then
without the extra rules, 1 h 11 min in R30); for release 1.0.1, 0f9a119.

Two clones of 08a3bc2 built the same files at 6 threads in R29, two of
f4400c6 in R34 and a third from an empty folder on another machine in R35,
from the netlist to the GDS and SPEF, and a CI rehearsal placed the same
database at 8 threads. Past placement, builds with another thread count or
environment were not compared. In R25, release 1.0.1's rev A release run
failed `signoff`'s RTL comparison under load and passed when run again
alone, so run a release on an otherwise idle machine.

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

- Release 1.2's layout fails `check-antenna-strict` at ten SRAM inputs (up
  to 268 against 200, R36). Main's flow fixes this, but its layout (R36) has
  not been through `make release`: its `--release` sign-off fails
  `record` against release 1.2's figures (cell area +2.0%), and it has had
  no `--record` run with the kit's extra DRC rules, no hand-off views, and
  no rev B sign-off. Setup fell from +0.183 to +0.060 ns (R36).
- In R36, 35 SRAM pins near the middle of a pin edge have their nearest
  diode 30 to 57 um away, because the rows in front of them are full. The
  check found no gate at or over 200 there, but a diode that far joins the
  pin on whatever layers the router picks, and each ECO round adds another
  diode for each such pin.
- `check-antenna-strict` lets a ratio from 200 up to 220 stand; release
  1.2's layout has one SRAM input at 211 and one flop input at 201 (R36).
- The routed ECO times the nets that it changes on a placement estimate
  whose spread is wide (R33: a changed net read 0.098 pF against 0.064 pF
  extracted), so a second round may stay needed (about 20 minutes).
- With the extra DRC rules on, `make signoff` takes about 3.5 hours and
  `make release` from an empty folder 5.5 hours (R35), most of it in the
  kit's latch-up rules LU.c and LU.c1, which sign-off runs flat on one
  thread.
- The bank balance at the clock tree stage can leave a copy up to one stage
  over its 0.18 ns target (0.273 ns in R30 and R35, review row CR-7), and its
  slew repair stops at `sg13g2_buf_16` (two branch inputs at 0.134 ns in a
  trial, CR-6). Neither broke a limit in R30 or R35.
- The power goal of 46.0 mW is met with 0.6 mW to spare (45.38 mW in R35).
  The flops' clock pins draw 14.4 mW of it whatever the tree, and no RTL
  clock gating was added in release 1.1.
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
- The crossings check takes the raw `ahb_hresetn` on the address-phase flops
  because the fabric releases it in step with `ahb_hclk`, and the SDC times
  that reset by `set_max_delay` alone.
- The LANES = 1 setting is tested in RTL only. Its floorplan is not built.
- In scan shift, a release of `core_rst_n` within 0.97 ns after a `core_clk`
  edge can leave some reset flops at that edge and others at the next (slow
  corner, `make reset-window`, R35); the interface's "Resets" section gives
  the window.
- Shift-mode setup at the slow corner fell from +3.994 to +3.240 ns between
  releases 1.1 and 1.2 (rev A); the paths behind the change were not read.

[runs/history.rst](runs/history.rst) gives each item in full with its runs.
