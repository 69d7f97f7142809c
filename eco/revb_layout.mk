# Rev B layout

# Rev B starts from rev A's routed database and never changes it. The ECO writes its database as
# 6_1_fill.odb of the ORFS variant revb, whose final report and GDS merge then run as in rev A.
REVB_THREADS ?= 4
REVB_BASE ?= $(FLOW_FINAL)
REVB_BASE_GDS ?= $(FLOW_OUT)/final.gds
REVB_BASE_SPEF ?= $(FLOW_OUT)/final.spef_slow
REVB_OUT ?= build/zsu_revb
REVB_FLOW_WORK ?= $(REVB_OUT)/flow
REVB_RESULTS = $(REVB_FLOW_WORK)/results/ihp-sg13g2/zsu/revb
REVB_FINAL = $(REVB_OUT)/final.odb
REVB_OPENROAD = openroad -no_init -no_splash -exit -threads $(REVB_THREADS)
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(REVB_FLOW_WORK)) FLOW_VARIANT=revb NUM_CORES=$(REVB_THREADS) LANES=$(LANES)

.PHONY: revb-layout revb-xor revb-xor-selftest revb-spare-map revb-paths revb-paths-selftest check-project-revb

# Database, GDS, parasitics and netlist
revb-layout: $(REVB_FINAL)

$(REVB_FINAL): $(REVB_BASE) $(REVB_BASE_SPEF) eco/revb.tcl flow/route_setup.tcl flow/timing_procs.tcl flow/final.tcl \
    flow/gds_undated.py scripts/signoff/common.tcl constraints/zsu.sdc
	@echo "revb: metal-only ECO on $(REVB_BASE)"
	mkdir -p $(REVB_OUT) $(REVB_RESULTS)
	rm -f $(REVB_RESULTS)/6_* $@
	ZSU_REVB_INPUT=$(REVB_BASE) ZSU_REVB_SPEF=$(REVB_BASE_SPEF) ZSU_REVB_OUTPUT=$(REVB_RESULTS)/6_1_fill.odb \
	    ZSU_REVB_REPORTS=$(REVB_OUT) \
	    $(REVB_OPENROAD) eco/revb.tcl 2>&1 | tee $(REVB_OUT)/revb.log; test $${PIPESTATUS[0]} -eq 0
	cp constraints/zsu.sdc $(REVB_RESULTS)/6_1_fill.sdc
	@echo "revb: final database and GDS"
	$(REVB_ORFS) do-6_report do-gds
	$(PYTHON_EXE) flow/gds_undated.py $(REVB_RESULTS)/6_final.gds $(REVB_OUT)/final.gds
	cp $(REVB_RESULTS)/6_final.def $(REVB_OUT)/final.def
	ZSU_ODB=$(REVB_RESULTS)/6_final.odb ZSU_OUT=$(REVB_OUT) $(REVB_OPENROAD) flow/final.tcl
	cp $(REVB_RESULTS)/6_final.odb $@

# Compare every layer below Metal1 with rev A
revb-xor: $(REVB_FINAL)
	$(PYTHON_EXE) scripts/base_xor.py $(REVB_BASE_GDS) $(REVB_OUT)/final.gds $(REVB_OUT)/base_xor.txt

# The comparison must fail on a copy of rev B with one cell moved by one site
revb-xor-selftest: $(REVB_FINAL)
	@echo "revb: base-layer XOR on a GDS with one moved cell, which must fail"
	mkdir -p $(REVB_OUT)/xor_selftest
	$(PYTHON_EXE) tests/cases/move_cell.py $(REVB_OUT)/final.gds $(REVB_OUT)/xor_selftest/moved.gds \
	    > $(REVB_OUT)/xor_selftest/moved.txt
	cat $(REVB_OUT)/xor_selftest/moved.txt
	! $(PYTHON_EXE) scripts/base_xor.py $(REVB_BASE_GDS) $(REVB_OUT)/xor_selftest/moved.gds \
	    $(REVB_OUT)/xor_selftest/base_xor.txt > $(REVB_OUT)/xor_selftest/base_xor.log 2>&1
	grep "^base_xor: Activ .* differs" $(REVB_OUT)/xor_selftest/base_xor.log
	grep "^base_xor: FAIL" $(REVB_OUT)/xor_selftest/base_xor.log
	@echo "revb: the moved cell failed the comparison as it should"

# Spare groups with their state after rev B, as a table and a picture
revb-spare-map: $(REVB_FINAL)
	ZSU_ODB=$(REVB_FINAL) ZSU_SPARE_MAP=$(REVB_OUT)/spare_map.csv ZSU_SPARE_PNG=$(REVB_OUT)/spare_map.png \
	    $(REVB_OPENROAD) scripts/spare_map.tcl

# Setup slack through the rev B gates, and the reserve that each change used
revb-paths: $(REVB_FINAL)
	ZSU_ODB=$(REVB_FINAL) ZSU_SPEF=$(REVB_OUT)/final.spef_slow ZSU_REVA_ODB=$(REVB_BASE) \
	    ZSU_REVA_SPEF=$(REVB_BASE_SPEF) ZSU_REPORT=$(REVB_OUT)/revb_paths.txt \
	    $(REVB_OPENROAD) scripts/revb_paths.tcl

# The path check must fail with the core clock cut from 7.5 to 6.5 ns
revb-paths-selftest: $(REVB_FINAL)
	@echo "revb: rev B paths at a 6.5 ns core clock, which must fail"
	mkdir -p $(REVB_OUT)/paths_selftest
	sed 's/? 40.0 : 7.5}/? 40.0 : 6.5}/' constraints/zsu.sdc > $(REVB_OUT)/paths_selftest/fast.sdc
	! grep -q ': 7.5}' $(REVB_OUT)/paths_selftest/fast.sdc
	! ZSU_ODB=$(REVB_FINAL) ZSU_SPEF=$(REVB_OUT)/final.spef_slow ZSU_REVA_ODB=$(REVB_BASE) \
	    ZSU_REVA_SPEF=$(REVB_BASE_SPEF) ZSU_SDC=$(REVB_OUT)/paths_selftest/fast.sdc \
	    ZSU_REPORT=$(REVB_OUT)/paths_selftest/revb_paths.txt \
	    $(REVB_OPENROAD) scripts/revb_paths.tcl > $(REVB_OUT)/paths_selftest/revb_paths.log 2>&1
	grep "^revb_paths: FAIL (.* spare cells on paths with negative setup slack" $(REVB_OUT)/paths_selftest/revb_paths.log
	@echo "revb: the cut clock failed the path check as it should"

# Hand-off views of rev B, written as rev A's from its own database
handoff-revb: $(REVB_FINAL)
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(REVB_FINAL) HANDOFF_INPUTS=$(REVB_OUT) \
	    HANDOFF_OUT=$(REVB_OUT)/handoff

# Sign off rev B from the patched copy, whose paths reach the build folder as ../..
# Rev B's record lives in runs/revb_signoff.csv, which the copy holds as its runs/signoff.csv. A run with
# --record writes it back. The copy already holds that record, so its stamp is renewed rather than the copy
# patched again under a release run that may be reading it.
signoff-revb: $(REVB_FINAL) revb-synth
	@status=0; \
	(cd $(REVB_TREE) && signoff run signoff/zsu_revb.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) \
	    --out $(CURDIR)/build/signoff/zsu_revb) || status=1; \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	    cp $(REVB_TREE)/runs/signoff.csv runs/revb_signoff.csv && touch $(REVB_TREE)/.patched; \
	fi; \
	exit $$status

# Project checks on the rev B layout
# The loop-slack check projects rev A's reserve, which revb-paths measures on rev B's real paths instead.
# The placed-floorplan check reads the placed database, which rev B shares with rev A.
REVB_CHECKS := check-four-state check-clock-tree check-clock-slew check-spares check-topmetal check-antenna-strict check-scan-shift \
    review-checks

check-project-revb: $(REVB_FINAL) revb-tree
	$(MAKE) --no-print-directory -f scripts/signoff/signoff.mk check-project PROJECT_CHECKS="$(REVB_CHECKS)" \
	    CHECKS_WORK=build/checks_revb FOUR_STATE_ROOT=$(REVB_TREE) FINAL_ODB=$(REVB_FINAL) \
	    FINAL_GDS=$(REVB_OUT)/final.gds FINAL_SPEF=$(REVB_OUT)/final.spef_ SCAN_NETLIST=$(REVB_OUT)/scan.v \
	    SPARE_MAP=$(REVB_OUT)/spare_cells.csv REVIEW_PARTS=sram_hold
