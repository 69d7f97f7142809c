# Dracaenite-ZSU flow targets

FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
NUM_CORES ?= 8
LANES ?= 2
FLOW_WORK := build/flow
FLOW_VARIANT := lanes$(LANES)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/zsu/$(FLOW_VARIANT)
FLOW_OUT := build/zsu$(if $(filter 2,$(LANES)),,_lanes$(LANES))
FLOW_SYNTH := $(FLOW_OUT)/synth.v
FLOW_FLOORPLAN := $(FLOW_RESULTS)/2_floorplan.odb
FLOW_PLACED := $(FLOW_OUT)/placed.odb
FLOW_CTS := $(FLOW_OUT)/cts.odb
FLOW_FINAL := $(FLOW_OUT)/final.odb
FLOW_SETTINGS := flow/config.mk flow/rc.tcl constraints/zsu.sdc
SYNTH_INPUTS := $(wildcard rtl/*.sv) design.json flow/synth.tcl $(FLOW_SETTINGS)
FLOORPLAN_INPUTS := $(addprefix flow/,setup.tcl revb_hooks.tcl pins.tcl tracks.tcl floorplan.tcl pdn.tcl \
    check_supplies.tcl scan_replace.tcl)
PLACE_INPUTS := $(addprefix flow/,place_insert.tcl spares.tcl scan.tcl evaluator_fanout.tcl check_constraints.tcl place_release.tcl place_repair.tcl \
    place_finish.tcl place_mirror.tcl tie_merge.tcl loop_reserve.tcl tie_reserve.tcl timing_procs.tcl)
CTS_INPUTS := $(addprefix flow/,clock_trunk.tcl cts_finish.tcl clock_procs.tcl clock_skew.tcl clock_banks.tcl \
    loop_reserve.tcl tie_reserve.tcl timing_procs.tcl)
ROUTE_INPUTS := $(addprefix flow/,route_setup.tcl route_fill.tcl macro_diodes.tcl setup.tcl)
FINAL_INPUTS := $(addprefix flow/,final.tcl gds_undated.py image.tcl)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES)
FLOW_OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth floorplan place place-report placed-dump layout-image clock-image check-floorplan check-floorplan-test \
    cts route final compare-build compare-build-selftest stage-report clean-flow power-sources check-power-sources

# Stamp each stage's committed inputs by content
# A fresh checkout gives every file a new date, so each stage depends on a stamp that is rewritten only
# when the content of its inputs changes. A stage then reruns after a real change and not after a checkout.
# ORFS is called through its do- targets, which skip its own date checks: its place target would otherwise
# synthesize and floorplan again after a checkout.
# The new sums go to a file of the shell's own, since the release runs several makes side by side.
FLOW_STAMP = $(FLOW_OUT)/$(1).inputs

$(FLOW_OUT)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(INPUTS_$*) > $$new || exit 1; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $* changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(FLOW_SYNTH)

$(FLOW_SYNTH): $(call FLOW_STAMP,synth)
	@echo "flow: synthesis with LANES=$(LANES)"
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# Floorplan, pins, macros and power grid
floorplan: $(FLOW_FLOORPLAN)

$(FLOW_FLOORPLAN): $(FLOW_SYNTH) $(call FLOW_STAMP,floorplan)
	@echo "flow: floorplan"
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

# Global and detailed placement
place: $(FLOW_PLACED)

$(FLOW_PLACED): $(FLOW_FLOORPLAN) $(call FLOW_STAMP,place)
	@echo "flow: placement"
	$(ORFS) clean_place
	$(ORFS) do-place
	ZSU_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_OPENROAD) flow/place_mirror.tcl
	ZSU_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_OPENROAD) flow/tie_merge.tcl
	cp $(FLOW_RESULTS)/3_place.odb $@
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) place-report

# Placed timing at the slow corner in each mode
place-report:
	@for mode in func shift; do \
	    echo "flow: placed timing in $$mode mode"; \
	    ZSU_ODB=$(FLOW_PLACED) ZSU_MODE=$$mode ZSU_REPORTS=$(FLOW_OUT)/reports \
	        $(FLOW_OPENROAD) scripts/report_timing.tcl || exit 1; \
	done

# Dump of the placed database, to compare two builds with diff
# The .order file keeps the database order of cells and nets, in which the placers walk the design.
placed-dump: $(FLOW_PLACED)
	ZSU_ODB=$(FLOW_PLACED) ZSU_DUMP=$(FLOW_OUT)/placed.dump $(FLOW_OPENROAD) scripts/odb_dump.tcl

# Picture of the placed layout
layout-image: $(FLOW_PLACED)
	ZSU_ODB=$(FLOW_PLACED) ZSU_PNG=$(FLOW_OUT)/placed.png QT_QPA_PLATFORM=offscreen \
	    $(FLOW_OPENROAD) flow/image.tcl

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_PLACED)
	@echo "flow: floorplan checks on $(FLOW_PLACED)"
	ZSU_ODB=$(FLOW_PLACED) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a flipped macro, a moved pin and a broken chain
check-floorplan-test: $(FLOW_PLACED)
	@echo "flow: floorplan checks on a damaged database, which must fail"
	mkdir -p $(FLOW_WORK)/tests
	ZSU_ODB=$(FLOW_PLACED) ZSU_DAMAGED=$(FLOW_WORK)/tests/damaged.odb \
	    $(FLOW_OPENROAD) tests/cases/damage_floorplan.tcl
	! ZSU_ODB=$(FLOW_WORK)/tests/damaged.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_WORK)/tests/damaged.log 2>&1
	grep "FAIL macro .* faces" $(FLOW_WORK)/tests/damaged.log
	grep "FAIL port .* lies on the" $(FLOW_WORK)/tests/damaged.log
	grep "FAIL chain 3 branches or breaks" $(FLOW_WORK)/tests/damaged.log
	@echo "flow: the damaged database failed as it should"

# Clock tree, timing repair at both corners
# Each later stage restarts from the database that the stage before it saved.
cts: $(FLOW_CTS)

$(FLOW_CTS): $(FLOW_PLACED) $(call FLOW_STAMP,cts)
	@echo "flow: clock tree"
	cp $(FLOW_PLACED) $(FLOW_RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) stage-report STAGE_ODB=$@ STAGE=cts

# Picture of the clock tree over the macros
clock-image: $(FLOW_CTS)
	ZSU_ODB=$(FLOW_CTS) ZSU_PNG=$(FLOW_OUT)/clock_tree.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -threads $(NUM_CORES) flow/clock_image.tcl

# Global route, antenna repair, fill and detailed route
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_CTS) $(call FLOW_STAMP,route)
	@echo "flow: global route"
	cp $(FLOW_CTS) $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) stage-report STAGE_ODB=$(FLOW_RESULTS)/5_1_grt.odb STAGE=grt
	@echo "flow: detailed route"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics, GDS with the macros merged, netlists and spare-cell map
final: $(FLOW_FINAL)

$(FLOW_FINAL): $(FLOW_RESULTS)/5_route.odb $(call FLOW_STAMP,final)
	@echo "flow: final database and GDS"
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.odb $@
	$(PYTHON_EXE) flow/gds_undated.py $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/final.gds
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_OUT)/final.def
	ZSU_ODB=$@ ZSU_OUT=$(FLOW_OUT) $(FLOW_OPENROAD) flow/final.tcl
	ZSU_ODB=$@ ZSU_PNG=$(FLOW_OUT)/final.png QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl

# Compare the final layout with another build of the same commit
# OTHER is the other checkout. The routed DEF, the GDS and the three SPEF files must be the same files, and
# where the GDS files differ, an XOR on every layer shows where. A GDS or SPEF written before the flow left
# out their dates differs in those fields alone, so compare such a build by its DEF and the XOR instead.
compare-build: $(FLOW_FINAL)
	@test -n "$(OTHER)" || { echo "compare-build: give OTHER, the other checkout"; exit 1; }
	@echo "compare-build: $(FLOW_OUT) against $(OTHER)/$(FLOW_OUT)"
	cmp $(FLOW_OUT)/final.def $(OTHER)/$(FLOW_OUT)/final.def || \
	    { diff $(FLOW_OUT)/final.def $(OTHER)/$(FLOW_OUT)/final.def | head -20; exit 1; }
	cmp $(FLOW_OUT)/final.gds $(OTHER)/$(FLOW_OUT)/final.gds || \
	    { $(PYTHON_EXE) scripts/base_xor.py --every-layer $(FLOW_OUT)/final.gds $(OTHER)/$(FLOW_OUT)/final.gds \
	        $(FLOW_OUT)/build_xor.txt; exit 1; }
	for corner in slow typ fast; do \
	    cmp $(FLOW_OUT)/final.spef_$$corner $(OTHER)/$(FLOW_OUT)/final.spef_$$corner || \
	        { diff $(FLOW_OUT)/final.spef_$$corner $(OTHER)/$(FLOW_OUT)/final.spef_$$corner | head -20; exit 1; }; \
	done
	@echo "compare-build: PASS"

# The every-layer comparison must fail on a copy with one cell moved by one site
compare-build-selftest: $(FLOW_FINAL)
	mkdir -p $(FLOW_OUT)/xor_selftest
	$(PYTHON_EXE) tests/cases/move_cell.py $(FLOW_OUT)/final.gds $(FLOW_OUT)/xor_selftest/moved.gds
	! $(PYTHON_EXE) scripts/base_xor.py --every-layer $(FLOW_OUT)/final.gds $(FLOW_OUT)/xor_selftest/moved.gds \
	    $(FLOW_OUT)/xor_selftest/build_xor.txt > $(FLOW_OUT)/xor_selftest/build_xor.log 2>&1
	grep "^base_xor: Activ .* differs" $(FLOW_OUT)/xor_selftest/build_xor.log
	grep "^base_xor: FAIL" $(FLOW_OUT)/xor_selftest/build_xor.log
	@echo "compare-build: the moved cell failed the comparison as it should"

# Feed points of the static IR analysis, from the power grid of the floorplan
power-sources: $(FLOW_FLOORPLAN)
	ZSU_ODB=$(FLOW_FLOORPLAN) ZSU_POWER_TOML=signoff/zsu_power.toml $(FLOW_OPENROAD) flow/power_sources.tcl

# The committed feed points must match the final layout's grid
check-power-sources: $(FLOW_FINAL)
	ZSU_ODB=$(FLOW_FINAL) ZSU_POWER_TOML=$(FLOW_OUT)/zsu_power.toml $(FLOW_OPENROAD) flow/power_sources.tcl
	cmp $(FLOW_OUT)/zsu_power.toml signoff/zsu_power.toml

# Timing of a stage at each corner in each mode
stage-report:
	@for mode in func shift; do \
	    echo "flow: $(STAGE) timing in $$mode mode"; \
	    ZSU_ODB=$(STAGE_ODB) ZSU_MODE=$$mode ZSU_STAGE=$(STAGE) ZSU_REPORTS=$(FLOW_OUT)/reports \
	        $(FLOW_OPENROAD) flow/stage_report.tcl || exit 1; \
	done

clean-flow:
	rm -rf $(FLOW_WORK)
