Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainties, in func mode unless a row says otherwise.
Placed figures use ideal clocks and estimated wires. Hold at placement is
shown before any hold repair, which happens after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 12 9 9 9 9 7 9

   * - run
     - commit
     - stage reached
     - outline (core height)
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - std-cell area (um2)
   * - R1
     - a1e94fa
     - synthesis, LANES = 2 and 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 552,880 (LANES = 2)
   * - R2
     - aa58583
     - detailed placement
     - 1,360 um
     - -0.29
     - -0.56
     - -0.32
     - n/a
     - n/a
     - 606,919
   * - R3
     - aa58583
     - trial global route
     - 1,360 um
     - not read
     - not read
     - not read
     - 2 (Metal3)
     - not run
     - 606,919
   * - R4
     - f693a1f
     - detailed placement with scan and spares
     - 1,480 um
     - +0.05
     - 0.00
     - -0.10
     - n/a
     - n/a
     - 731,753
   * - R5
     - f693a1f
     - global route (estimated parasitics)
     - 1,480 um
     - 0.000
     - 0.00
     - +0.02 (fast)
     - 0
     - not run
     - 862,662
   * - R6
     - f693a1f
     - detailed route, stopped in pass 4
     - 1,480 um
     - not read
     - not read
     - not read
     - 0
     - 2,805 after pass 3
     - 862,662
   * - R6a
     - f693a1f
     - R5 routed to the end, final, GDS, sign-off rehearsal
     - 1,480 um
     - -1.855 (extracted)
     - -40.33
     - -0.256 (slow), -0.140 (fast)
     - 0
     - 0 (router)
     - 862,662
   * - R7
     - 8f884e7
     - placement on the frozen outline, on to detailed route
     - 1,500 um
     - +0.14 placed, +0.03 at global route (estimated)
     - 0.00
     - +0.09 (fast, estimated)
     - 0
     - 0 (router)
     - 734,700 placed
   * - R8
     - bab6574
     - clock tree, route, ECO, GDS, complete sign-off (``make signoff``)
     - 1,500 um
     - -1.146 (extracted)
     - -4.96
     - -0.006 (fast)
     - 0
     - 2 (NW.b1), router 0
     - 909,455
   * - R9
     - 3bc55c5
     - placement with the per-lane sample positions; stopped for the loop
       change
     - 1,500 um
     - +0.10 placed
     - 0.00
     - not read
     - n/a
     - n/a
     - not read
   * - R10
     - 922fdde (ECO of 6781088 not run)
     - closure flow on the old tree: route, ECO round 1
     - 1,500 um
     - -1.194 before ECO, -0.134 after round 1 (extracted)
     - -22.35, -0.13
     - +0.044 (fast, after round 1)
     - 0
     - router 0
     - not read
   * - R11
     - 3f1c1d8
     - clock trunk; stopped at global route (GRT-0116) and on a netlist
       name clash
     - 1,500 um
     - 0.000 at the clock tree (estimated)
     - 0.00
     - +0.06 (fast, estimated)
     - GRT-0116 after the incremental repair
     - n/a
     - not read
   * - R12
     - ebc9ea9
     - clock trunk, route, two-round ECO, GDS, ``make signoff``
     - 1,500 um
     - +0.001 after the ECO (ECO's own extraction)
     - 0.00
     - +0.054 (fast)
     - 0
     - router 0
     - see r12_clock_trunk.rst
   * - R13
     - d8e1c02 to 6fa4e2b
     - clock tree with the fanout split, route, five-round ECO, GDS,
       ``make signoff``
     - 1,500 um
     - +0.062 after the ECO (ECO's own extraction)
     - 0.00
     - +0.054 (fast)
     - 0
     - router 0
     - see r13_fanout_and_reserve.rst
   * - R14
     - 3d42331, then de3c111 from the ECO on
     - ``make release`` from an empty build folder: synthesis to GDS,
       three-round ECO, both sign-offs; rev B fails setup
     - 1,500 um
     - +0.113 after the ECO (sign-off, rev A); -0.045 in rev B
     - 0.00 (rev A)
     - +0.053 (fast)
     - 0
     - router 0
     - 850,796
   * - R15
     - 874fe76
     - ``make release`` on R14's build: new final stage, rev B with spare
       drivers at three tie sites; rev A misses the corrected tie-site
       reserve
     - 1,500 um
     - +0.113 (rev A), +0.098 (rev B), sign-off
     - 0.00
     - +0.053 (fast)
     - 0
     - router 0
     - 850,796
   * - R16
     - c1344ae (pending list of 70e6598)
     - ``make release`` on a copy of R14's build: four-round ECO with the
       tie-site targets, final stage, both revisions signed off
     - 1,500 um
     - +0.115 (rev A), +0.113 (rev B), sign-off
     - 0.00
     - +0.054 (fast)
     - 0
     - router 0
     - 850,776
   * - R17
     - 7fedd07
     - ``make release`` from an empty build folder in a second clone:
       placed +0.10 ns (R14: +0.23 ns with the same netlist), ECO before
       -1.570 ns, round 1 -0.372 ns; stopped in the ECO's second detailed
       route
     - 1,500 um
     - -0.372 (ECO round 1, extracted)
     - -2.37
     - +0.007 (fast)
     - 0
     - not reached
     - not read
   * - R18
     - daeb7cf, rev B at d7aed41
     - ``make release`` from an empty build folder: three-round ECO, rev A
       signed off with a bank lead miss, rev B stopped on an antenna and
       made again by ``make release-revb``
     - 1,500 um
     - +0.048 (rev A), +0.049 (rev B), sign-off
     - 0.00
     - +0.050 (fast)
     - 0
     - router 0
     - 853,341
   * - R18T
     - 3ab4c78 (ECO), 5dd8a7b (sign-off)
     - one routed ECO round on R18's final database, trimming two bank
       copies; sign-off passed but for the record comparison, project
       checks passed
     - 1,500 um
     - +0.052 (sign-off)
     - 0.00
     - +0.034 (fast)
     - 0
     - router 0
     - n/a
   * - R20
     - 3ab4c78
     - ``make release`` from an empty build folder: release PASS, both
       revisions signed off with every project check; release 1.0
     - 1,500 um
     - +0.027 (rev A), +0.029 (rev B), sign-off
     - 0.00
     - +0.056 (fast)
     - 0
     - router 0
     - 850,435
   * - R21
     - 4eb36f3 (flow of 3ab4c78)
     - ``make signoff`` from an empty build folder in a fresh clone:
       five-round ECO ended worse than its fourth round, sign-off failed
       slack and record
     - 1,500 um
     - -0.863 (sign-off)
     - -7.00
     - +0.057 (fast)
     - not read
     - sign-off DRC passed
     - not read
   * - R22
     - 4eb36f3 and 0e10383
     - ``make place`` in two clones side by side, before and after the
       repeatability fix
     - 1,500 um
     - +0.10 and +0.29 before, +0.21 in both after (placed)
     - 0.00
     - -0.18 (placed, before repair)
     - n/a
     - n/a
     - 741,396 (placed, after)
   * - R23
     - ed9f40a (routed ECO of 09a039b)
     - trial of the changed flow in the development checkout: the routed
       database met timing before the ECO, and the ECO ended in one round
     - 1,500 um
     - +0.058 before the ECO, +0.074 after it (ECO extraction)
     - 0.00
     - +0.014 (fast, after the ECO)
     - 0
     - router 0
     - not read
   * - R24
     - 487e83d
     - ``make final`` in two clones at different paths, side by side: every
       database, the DEF and the netlists are the same file, and the GDS
       XOR is empty; routed ECO in one round
     - 1,500 um
     - -0.013 before the ECO, +0.193 after it (ECO extraction)
     - 0.00
     - +0.029 (fast, after the ECO)
     - 0
     - router 0
     - not read
   * - R25
     - 487e83d
     - ``make release`` on R24's first clone: rev A signed off with
       ``--record`` and every project check passed, rev B passed both
       sign-off runs; rev A's release run failed its RTL comparison and
       passed when run again alone
     - 1,500 um
     - +0.193 (sign-off)
     - 0.00
     - +0.029 (fast)
     - 0
     - sign-off DRC passed
     - 862,029
   * - R26
     - 0f9a119 (layout of R24, 487e83d)
     - ``make release`` on R24's first clone, no stage rebuilt: both
       revisions SIGNOFF PASS with ``--record`` and ``--release``, every
       project check, rev B's XOR and path check passed; ``release: PASS``,
       release 1.0.1
     - 1,500 um
     - +0.193 (sign-off)
     - 0.00
     - +0.029 (fast)
     - 0
     - sign-off DRC passed
     - 862,029

   * - R27
     - 37c8b47 (flow of 487e83d)
     - ``make signoff`` in a fresh clone from an empty build folder, 6
       threads, 1 h 30 min: routed ECO in one round, SIGNOFF PASS (30
       passed), every project check, 11 views; the LEF, Liberty, scan
       netlist and SDC views had R26's checksums, the GDS and SPEF files
       did not (dates)
     - 1,500 um
     - +0.193 (sign-off)
     - 0.00
     - +0.029 (fast)
     - 0
     - sign-off DRC passed
     - 862,029
   * - R28
     - 98077c0 to 08a3bc2
     - clock tree trials T1 to T13 on R24's and on the tie-merged
       placement, judged at the clock tree stage (r28_clock_tree_trials.rst)
     - 1,500 um
     - -0.02 (T13, placement estimate after the stage's repair)
     - -0.02
     - +0.06 (fast, T13)
     - n/a
     - n/a
     - 749,331 at the clock tree stage (T13; R24 846,338 at that stage)

   * - R29
     - 08a3bc2
     - ``make final`` in two clones side by side, one from an empty build
       folder: every netlist and database, the DEF, the GDS and the SPEF
       files are the same files; routed ECO in one round
     - 1,500 um
     - -0.207 before the ECO, +0.198 after it (ECO extraction)
     - 0.00
     - +0.014 (fast, after the ECO)
     - 0
     - router 0
     - 765,909
   * - R30
     - e82ca10 (layout of R29, 08a3bc2)
     - ``make release`` on R29's first clone, no stage rebuilt: both revisions SIGNOFF PASS with ``--record``
       and ``--release``, both goals met (45.37 mW, 765,909 um2), every project
       check, rev B's XOR and path check passed; ``release: PASS``, release
       1.1
     - 1,500 um
     - +0.198 (sign-off)
     - 0.00
     - +0.014 (fast)
     - 0
     - sign-off DRC passed
     - 765,909
   * - R31
     - c44b929
     - ``make signoff`` from a fresh clone with an empty build folder, 6
       threads, idle machine, 1 h 19 min, every rev A stage rebuilt: ``SIGNOFF
       PASS zsu: 30 passed`` (record check 16 of 16), ``check-project: PASS``,
       ``power_breakdown: PASS (45.371 mW, 765909.04 um2 of standard
       cells)``, ``handoff: 11 views``; the routed ECO's lines equal R29's,
       and all eleven rev A view checksums, GDS and SPEF included, equal
       release 1.1's in doc/integration.rst. Rev B was not rebuilt. The kit's
       extra DRC rules were then run once on its rev A GDS (``--only drc``,
       ``patience = 6``): five of the six groups ended with no marker, and the
       latch-up group LU.c/LU.c1 had no result after 171 minutes of CPU
     - 1,500 um
     - +0.198 (sign-off)
     - 0.00
     - +0.014 (fast)
     - 0
     - main deck passed; extra rules: LU.c/LU.c1 unfinished
     - 765,909
   * - R32
     - e82ca10 (R30's layout)
     - sign-off's drc with the kit's extra rules (``--only drc``) on both
       revisions of release 1.1, side by side on a loaded machine: ``PASS
       drc`` on both, 862 rules, no marker, rev A in 4 h 7 min and rev B in
       4 h 0 min; the latch-up group LU.c/LU.c1 took 4 h 0 min and 3 h 54 min
     - 1,500 um
     - n/a
     - n/a
     - n/a
     - n/a
     - extra rules: 0 markers
     - 765,909
   * - R33
     - f4400c6
     - the SRAM input hold gap of R30 read in the ECO's timer and in
       sign-off's, and the changed routed ECO on R30's routed database at 4
       threads: two rounds, every SRAM input at +0.079 ns or more on its
       extraction
     - 1,500 um
     - +0.183 (ECO extraction)
     - 0.00
     - +0.076 (fast, ECO extraction)
     - 0
     - router 0
     - n/a
   * - R34
     - f4400c6
     - ``make final`` in two clones side by side, one from an empty build
       folder: the same files, DEF, GDS and SPEF included; routed ECO in two
       rounds; sign-off timing (``--only timing``) and the SRAM input hold
       check on rev A and on rev B, made with ``make revb-layout``
     - 1,500 um
     - +0.183 (sign-off timing)
     - 0.00
     - +0.079 (fast, sign-off timing)
     - 0
     - router 0
     - 766,040
   * - R35
     - 2c852a1
     - ``make release`` from an empty build folder: the same files as R34,
       both revisions ``SIGNOFF PASS`` with ``--record`` (the kit's extra DRC
       rules included, no marker) and ``--release``, every project check,
       ``release: PASS``; release 1.2
     - 1,500 um
     - +0.183 (sign-off)
     - 0.00
     - +0.079 (fast, sign-off)
     - 0
     - 0 (main deck and extra rules)
     - 766,040
   * - R36
     - 14927e4
     - ``make final`` from the clock tree database with diodes at the SRAM
       pins, rev B on it, ``check-antenna-strict`` on both (PASS, no gate at
       or over 200) and on release 1.2's GDS (FAIL, ten SRAM inputs over
       220, up to 268); rev A's ``--release`` sign-off ``SIGNOFF FAIL`` on
       ``record`` alone (cell area +2.0% on release 1.2's record)
     - 1,500 um
     - +0.060 (sign-off)
     - 0.00
     - +0.080 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 781,420
   * - R37
     - 5985dc1
     - ``make release`` from an empty build folder, a second clone's
       ``make final`` beside it (``make compare-build`` PASS),
       both revisions ``SIGNOFF PASS`` with ``--record`` (the kit's extra DRC
       rules included, no marker) and ``--release``, every project check,
       ``check-antenna-strict`` among them, ``release: PASS``; release 1.3
     - 1,500 um
     - +0.060 (sign-off)
     - 0.00
     - +0.080 (fast, sign-off)
     - 0
     - 0 (main deck and extra rules)
     - 781,417

``history.rst`` tells the history of releases 1.0 (R20) and 1.0.1 (R21 to
R26) from these runs, and gives the open items of the README in full.

Records:

* ``r1_synthesis.rst`` (R1): cell counts for both lane settings and the
  merged-register fault of flat synthesis.
* ``r2_placement.rst`` (R2, R3): placed timing by pipeline stage, the placer
  settings and the trial global route.
* ``r4_placement.rst`` (R4): placement on the resized core with scan, spares
  and the shortened plane evaluator.
* ``r5_clock_and_global_route.rst`` (R5): slack at both corners after the
  clock tree and global route, and the clock tree's insertion, skew and bank
  lead.
* ``r6_detailed_route.rst`` (R6): the stopped detailed route and the findings
  of the late stages.
* ``r6a_route_and_rehearsal.rst`` (R6a): the same route taken to the end, and
  a sign-off rehearsal on it.
* ``r7_frozen_outline.rst`` (R7): placement on the frozen outline, the route,
  and the clock tree trials that led to R8.
* ``r8_first_signoff.rst`` (R8): the first full pass to GDS, the complete
  sign-off in both modes and the project checks.
* ``r10_closure_flow.rst`` (R9, R10, and the ECO trials on R8's database):
  the per-lane sample positions, the loop change, the repair and ECO
  changes, and what stopped each attempt.
* ``revb.rst`` (R8B, and rev B on R12): the rev B function, the ECO on R8's
  database with its XOR (revb_base_xor.txt) and spare map (spare_map.png),
  and the antenna stop on R12.
* ``r12_clock_trunk.rst`` (R11, R12): the clock trunk, its figures against
  R8's tree, the two faults that stopped R11, and R12 from the clock tree to
  sign-off.
* ``r13_fanout_and_reserve.rst`` (R13): the clock fanout split, the flow's
  target on the rev B borrows, the ECO rounds and the sign-off of both
  revisions.
* ``r14_release.rst`` (R14): the release run from an empty build folder, the
  ECO's stop on RSZ-0074 and its fix, rev A's sign-off and rev B's setup
  miss, with the two faults that it showed in the project's path checks.
* ``r15_tie_reserve.rst`` (R15, R16): the cause of R14B's miss, the
  corrected project checks and SPEF, the spare drivers of the rev B ECO, and
  the ECO targets that keep rev A's tie-site reserve, with the sign-off of
  both revisions.
* ``r18_release.rst`` (R18, R19): the release run from an empty build
  folder at daeb7cf, rev A's bank lead miss, the antenna stop of rev B and
  its fix, and rev B made again on R18's rev A.
* ``r20_release.rst`` (R18T, R20): the bank lead trim in the routed ECO, its
  trial on R18's database, and the release run of release 1.0 at 3ab4c78.
* ``r20_rc_calibration.rst`` (R20): the flow's wire estimates against the
  extraction of R20's routed database, and the fitted wire RC.
* ``r21_clean_rebuild.rst`` (R21): the clean rebuild of release 1.0's flow
  that failed sign-off, and its causes.
* ``r22_repeatable_placement.rst`` (R22): why two builds placed one netlist
  differently, the fix, and the mirroring step that can still differ.
* ``r23_closure_trial.rst`` (R23): the changed flow from synthesis to the
  routed ECO, stage by stage against R20 and R21, and the capture word's
  fan-out before and after.
* ``r24_two_clone_builds.rst`` (R24, R25): the same layout from two clones
  of one commit, file by file, and the release run on the first clone.
* ``r26_release.rst`` (R26): the release run of release 1.0.1, with R20,
  R21 and R26 side by side.
* ``r26_power_breakdown.txt`` (R26, and R27, which built the same layout):
  power and area by kind of cell, written by ``make power-breakdown`` from
  the sign-off power table of R26's ``--record`` run and copied here
  unchanged.
* ``r28_clock_tree_trials.rst`` (R28): the clock tree and tie cell trials
  of release 1.1 at the clock tree stage, and the power estimate that
  judged them.
* ``r29_two_clone_builds.rst`` (R29): release 1.1's layout from two clones,
  file by file, and its routed ECO.
* ``r30_release.rst`` (R30): the release run of release 1.1, with release
  1.0.1 (R26) beside it.
* ``r30_power_breakdown.txt`` (R30): power and area by kind of cell of
  release 1.1's rev A, written by ``make power-breakdown`` in R30's
  ``--record`` run and copied here unchanged.
* ``r32_extra_rules.rst`` (R32): the kit's extra DRC rules on both revisions
  of release 1.1, by group, with their times.
* ``r33_sram_input_hold.rst`` (R33): the cause of the SRAM input hold gap of
  R30, the project's raised bound failing on R30's layout, and the changed
  routed ECO's trial.
* ``r34_two_clone_builds.rst`` (R34): release 1.2's layout from two clones,
  file by file, its routed ECO, and the checks run on it before its release
  run.
* ``r35_release.rst`` (R35): the release run of release 1.2, with release
  1.1 beside it, and the scan-shift reset window.
* ``r35_power_breakdown.txt`` (R35): power and area by kind of cell of
  release 1.2's rev A, written by ``make power-breakdown`` in R35's
  ``--record`` run and copied here unchanged.
* ``r36_macro_diodes.rst`` (R36): the diodes at the SRAM pins, and the
  antenna check on main's layout and on release 1.2's.
* ``r37_release.rst`` (R37): the release run of release 1.3, its layout
  from two clones, and release 1.2 beside it.
* ``r37_power_breakdown.txt`` (R37): power and area by kind of cell of
  release 1.3's rev A, written by ``make power-breakdown`` in R37's
  ``--record`` run and copied here unchanged.

``revb_base_xor.txt`` and ``spare_map.png`` are rev B's base-layer XOR
summary and spare map of R30, written by ``make revb-xor`` and ``make
revb-spare-map`` and copied here unchanged. The versions of R8B, R13 and R20
are in the history of these files.

``r37_routed.png`` is the final layout of R37, release 1.3's layout,
written by ``make final`` as build/zsu/final.png and reduced the same way as
the pictures below. ``r34_routed.png`` is release 1.2's layout (R34's first
clone).

``placed.png`` is the placed layout and ``routed.png`` the final layout of
R29's first clone, the layout of release 1.1 (R30). ``make final`` wrote
the final picture as build/zsu/final.png, and ``make layout-image`` the
placed one; both were reduced for this folder with ImageMagick (``convert
final.png -resize 600x -colors 64 routed.png``). ``clock_tree.png`` is the
clock tree of the same build after the clock tree stage, written by ``make
clock-image`` and reduced the same way. ``global_route.png`` is older: it
was committed with the record of R6 (14fbd67).
