# Dracaenite-ZSU project checks

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS := scripts/signoff
CHECKS_WORK ?= build/checks
CHECKS_THREADS ?= 1
CHECKS_OPENROAD := ZSU_THREADS=$(CHECKS_THREADS) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

# Layouts and netlists
PLACED_ODB ?= build/zsu/placed.odb
CTS_ODB ?= build/zsu/cts.odb
FINAL_ODB ?= build/zsu/final.odb
FINAL_GDS ?= build/zsu/final.gds
FINAL_SPEF ?= build/zsu/final.spef_
SCAN_NETLIST ?= build/zsu/scan.v
SPARE_MAP ?= build/zsu/spare_cells.csv
FOUR_STATE_ROOT ?= .
REVIEW_PARTS ?= sram_hold tie_spares

# The clock checks read the final layout, or CTS_ODB with estimated wires when CLOCK_ODB=$(CTS_ODB)
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(FINAL_SPEF)

PROJECT_CHECKS := check-four-state check-clock-tree check-clock-slew check-spares check-loop-slack \
    check-topmetal check-antenna-strict check-scan-shift check-placed-floorplan review-checks
CHECK_SELFTESTS := selftest-four-state selftest-clock-tree selftest-clock-slew selftest-spares \
    selftest-loop-slack selftest-topmetal selftest-antenna-strict selftest-scan-shift selftest-review-checks

# KLayout threads of the antenna check
ANTENNA_THREADS ?= 4

.PHONY: check-project check-scripts-selftest check-antenna-strict selftest-antenna-strict reset-window area-by-kind power-breakdown power-breakdown-selftest clock-power \
    $(PROJECT_CHECKS) $(CHECK_SELFTESTS)

# Run every check and count the verdicts
check-project:
	@failed=""; \
	for target in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-project: FAIL:$$failed"; exit 1; fi; \
	echo "check-project: PASS"

# Control outputs known after reset, in Icarus
check-four-state:
	$(CHECKS)/four_state.sh $(FOUR_STATE_ROOT) $(CHECKS_WORK)/four_state

# Insertion delay, skew and bank lead of core_clk at each corner
check-clock-tree:
	ZSU_ODB=$(CLOCK_ODB) ZSU_SPEF_STEM=$(CLOCK_SPEF) $(CHECKS_OPENROAD) $(CHECKS)/clock_tree.tcl

# Clock-path slew, where the SDC limits it
check-clock-slew:
	ZSU_ODB=$(CLOCK_ODB) ZSU_SPEF_STEM=$(CLOCK_SPEF) $(CHECKS_OPENROAD) $(CHECKS)/clock_slew.tcl

# Spare groups on the placed and the final database, and the spare-cell map
check-spares:
	@status=0; \
	ZSU_ODB=$(PLACED_ODB) ZSU_SPARE_MAP=$(CHECKS_WORK)/spares/placed_spare_cells.csv \
	    $(CHECKS_OPENROAD) $(CHECKS)/spares.tcl || status=1; \
	ZSU_ODB=$(FINAL_ODB) ZSU_SPARE_MAP=$(SPARE_MAP) $(CHECKS_OPENROAD) $(CHECKS)/spares.tcl || status=1; \
	exit $$status

# Rev B reserve on the same-pixel loop and the tie sites
check-loop-slack:
	ZSU_ODB=$(FINAL_ODB) ZSU_SPEF=$(FINAL_SPEF)slow ZSU_REPORT=$(CHECKS_WORK)/loop_slack/worst_path.txt \
	    $(CHECKS_OPENROAD) $(CHECKS)/loop_slack.tcl

# SRAM input hold of at least 0.05 ns at every corner and mode, and the spares for the rev B tie bit
review-checks:
	@mkdir -p $(CHECKS_WORK)
	{ ZSU_ODB=$(FINAL_ODB) ZSU_SPEF_STEM=$(FINAL_SPEF) ZSU_REVIEW_PARTS="$(REVIEW_PARTS)" \
	    $(CHECKS_OPENROAD) scripts/review_checks.tcl 2>&1; \
	    echo $$? > $(CHECKS_WORK)/review_checks.status; } | tee $(CHECKS_WORK)/review_checks.txt
	@test "$$(cat $(CHECKS_WORK)/review_checks.status)" -eq 0

# Scan-shift release window of core_rst_n at each corner, for the interface's "Resets" section
reset-window:
	@mkdir -p $(CHECKS_WORK)
	ZSU_ODB=$(FINAL_ODB) ZSU_SPEF_STEM=$(FINAL_SPEF) $(CHECKS_OPENROAD) scripts/reset_window.tcl \
	    | tee $(CHECKS_WORK)/reset_window.txt; test $${PIPESTATUS[0]} -eq 0

# Cell area by kind after placement, clock tree and routing
area-by-kind:
	@mkdir -p $(CHECKS_WORK)
	ZSU_ODBS="placed=$(PLACED_ODB) cts=$(CTS_ODB) final=$(FINAL_ODB)" ZSU_REPORT=$(CHECKS_WORK)/area_by_kind.txt \
	    $(CHECKS_OPENROAD) scripts/area_by_kind.tcl

# Power and area by kind of cell, from sign-off's power table of the final layout
POWER_TSV ?= build/signoff/zsu/power/instances.tsv
POWER_ODB ?= $(FINAL_ODB)
CLOCK_POWER_ODB ?= $(CTS_ODB)
POWER_REPORTS ?= build/zsu/reports
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads 2

power-breakdown:
	ZSU_POWER_TSV=$(POWER_TSV) ZSU_ODB=$(POWER_ODB) ZSU_REPORT=$(POWER_REPORTS)/power_breakdown.txt \
	    $(POWER_OPENROAD) scripts/power_breakdown.tcl

# Clock network power of a clock tree database, to compare tree designs before routing
clock-power:
	ZSU_ODB=$(CLOCK_POWER_ODB) ZSU_REPORT=$(POWER_REPORTS)/clock_power.txt $(POWER_OPENROAD) scripts/clock_power.tcl

# A power table with a cut line, and one with a cell that the layout lacks
power-breakdown-selftest:
	$(call expect_failure,power_bad_line,ZSU_POWER_TSV=tests/cases/power_bad_line.tsv ZSU_ODB=$(POWER_ODB) \
	    $(POWER_OPENROAD) scripts/power_breakdown.tcl,FAIL .line 3 of .* cannot be read)
	$(call expect_failure,power_unknown_instance,ZSU_POWER_TSV=tests/cases/power_unknown_instance.tsv \
	    ZSU_ODB=$(POWER_ODB) $(POWER_OPENROAD) scripts/power_breakdown.tcl,FAIL .instance clktrunk_riser_9 .* is not in the database)

# No TopMetal2, and TM2.bR
check-topmetal:
	$(PYTHON_EXE) $(CHECKS)/topmetal.py $(FINAL_GDS) zsu

# Antenna ratios with the metal and gates inside the macros, a diode counting from the layer that joins it
check-antenna-strict:
	$(PYTHON_EXE) $(CHECKS)/antenna_strict.py $(FINAL_GDS) zsu $(CHECKS_WORK)/antenna_strict $(ANTENNA_THREADS)

# Utilization, keep-outs, pin sides, macros and chains of the placed design
check-placed-floorplan:
	ZSU_ODB=$(PLACED_ODB) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

# Shift through every scan chain
check-scan-shift:
	$(CHECKS)/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan_shift

# Each check must fail on a bad input made from the current one
SELFTEST := $(CHECKS_WORK)/selftest

check-scripts-selftest:
	@failed=""; \
	for target in $(CHECK_SELFTESTS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-scripts-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "check-scripts-selftest: PASS"

# Run a check that must fail, and find the failure that the bad input should cause
# Arguments: name, command, pattern in its output
define expect_failure
	@mkdir -p $(SELFTEST)
	@echo "selftest: $(1) on a bad input"
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	    echo "selftest: $(1) FAIL (the check passed a bad input, see $(SELFTEST)/$(1).log)"; exit 1; \
	fi
	@grep -q -E '$(3)' $(SELFTEST)/$(1).log || { \
	    grep -E '(PASS|FAIL)' $(SELFTEST)/$(1).log | tail -3; \
	    echo "selftest: $(1) FAIL (the check failed without '$(3)')"; exit 1; }
	@echo "selftest: $(1) PASS (failed with: $$(grep -m1 -E '$(3)' $(SELFTEST)/$(1).log))"
endef

# RTL whose rast_ready resets to X
selftest-four-state:
	rm -rf $(SELFTEST)/four_state_rtl
	mkdir -p $(SELFTEST)/four_state_rtl
	cp -r rtl design.json $(SELFTEST)/four_state_rtl/
	sed -i "s/rast_ready <= 1'b0;/rast_ready <= 1'bx;/" $(SELFTEST)/four_state_rtl/rtl/zsu_input_queue.sv
	grep -q "rast_ready <= 1'bx;" $(SELFTEST)/four_state_rtl/rtl/zsu_input_queue.sv
	$(call expect_failure,four_state,$(CHECKS)/four_state.sh $(SELFTEST)/four_state_rtl $(SELFTEST)/four_state,rast_ready is x)

# A macro clock pin behind four delay cells
selftest-clock-tree:
	ZSU_ODB=$(CLOCK_ODB) ZSU_TARGET='*u_stencil.u_macro/A_CLK' ZSU_DAMAGED=$(SELFTEST)/late_macro_clock.odb \
	    $(CHECKS_OPENROAD) $(CHECKS)/selftest/insert_delay.tcl
	$(call expect_failure,clock_tree,ZSU_CORNER=slow ZSU_ODB=$(SELFTEST)/late_macro_clock.odb ZSU_SPEF_STEM=$(CLOCK_SPEF) \
	    $(CHECKS_OPENROAD) $(CHECKS)/clock_tree.tcl,late sink .*u_stencil.u_macro/A_CLK)

# An SDC with a 50 ps clock-path limit
selftest-clock-slew:
	mkdir -p $(SELFTEST)
	cp constraints/zsu.sdc $(SELFTEST)/tight_clock_slew.sdc
	printf '\n# Clock-path slew\nset_max_transition -clock_path 0.05 [all_clocks]\n' >> $(SELFTEST)/tight_clock_slew.sdc
	$(call expect_failure,clock_slew,ZSU_CORNER=slow ZSU_SLEW_MODE=func ZSU_SDC=$(SELFTEST)/tight_clock_slew.sdc \
	    ZSU_ODB=$(CLOCK_ODB) ZSU_SPEF_STEM=$(CLOCK_SPEF) $(CHECKS_OPENROAD) $(CHECKS)/clock_slew.tcl,slew .* over 0.050 ns)

# The final database without its most central spare group
selftest-spares:
	mkdir -p $(SELFTEST)
	ZSU_ODB=$(FINAL_ODB) ZSU_DAMAGED=$(SELFTEST)/spare_group_removed.odb \
	    $(CHECKS_OPENROAD) $(CHECKS)/selftest/remove_spare_group.tcl
	$(call expect_failure,spares,ZSU_ODB=$(SELFTEST)/spare_group_removed.odb ZSU_SPARE_MAP=$(SELFTEST)/spare_cells.csv \
	    $(CHECKS_OPENROAD) $(CHECKS)/spares.tcl,cells beyond 100 um)

# A loop register behind eight delay cells, a borrow and an equality net behind four, and a missing zero-stop hook
selftest-loop-slack:
	mkdir -p $(SELFTEST)
	ZSU_ODB=$(FINAL_ODB) ZSU_TARGET='*u_update*result_count*/D' ZSU_DELAY_CELLS=8 \
	    ZSU_DAMAGED=$(SELFTEST)/slow_loop.odb $(CHECKS_OPENROAD) $(CHECKS)/selftest/insert_delay.tcl
	$(call expect_failure,loop_slack,ZSU_ODB=$(SELFTEST)/slow_loop.odb ZSU_SPEF=$(FINAL_SPEF)slow \
	    $(CHECKS_OPENROAD) $(CHECKS)/loop_slack.tcl,under 1.2 ns: loop register .*result_count)
	ZSU_ODB=$(FINAL_ODB) ZSU_HOOK='gen_lane[0].u_lane.u_update.revb_count_zero[2]' ZSU_DAMAGE=delay \
	    ZSU_DAMAGED=$(SELFTEST)/late_borrow.odb $(CHECKS_OPENROAD) $(CHECKS)/selftest/damage_hook.tcl
	$(call expect_failure,loop_slack_borrow,ZSU_ODB=$(SELFTEST)/late_borrow.odb ZSU_SPEF=$(FINAL_SPEF)slow \
	    $(CHECKS_OPENROAD) $(CHECKS)/loop_slack.tcl,under 1.2 ns: zero stop gen_lane.0..u_lane.u_update.revb_count_zero.2.)
	ZSU_ODB=$(FINAL_ODB) ZSU_HOOK='gen_lane[0].u_lane.revb_depth_equal[1]' ZSU_DAMAGE=delay \
	    ZSU_DAMAGED=$(SELFTEST)/late_equality.odb $(CHECKS_OPENROAD) $(CHECKS)/selftest/damage_hook.tcl
	$(call expect_failure,loop_slack_equality,ZSU_ODB=$(SELFTEST)/late_equality.odb ZSU_SPEF=$(FINAL_SPEF)slow \
	    $(CHECKS_OPENROAD) $(CHECKS)/loop_slack.tcl,under 1.2 ns: tie site gen_lane.0..u_lane.revb_depth_equal.1.)
	ZSU_ODB=$(FINAL_ODB) ZSU_HOOK='gen_lane[1].u_lane.u_update.revb_count_zero[3]' ZSU_DAMAGE=remove \
	    ZSU_DAMAGED=$(SELFTEST)/missing_hook.odb $(CHECKS_OPENROAD) $(CHECKS)/selftest/damage_hook.tcl
	$(call expect_failure,loop_slack_hook,ZSU_ODB=$(SELFTEST)/missing_hook.odb ZSU_SPEF=$(FINAL_SPEF)slow \
	    $(CHECKS_OPENROAD) $(CHECKS)/loop_slack.tcl,found 7 revb_count_zero nets. not 8)

# A database without one depth-equal site, and SRAM hold held to 0.5 ns at the fast corner
selftest-review-checks:
	mkdir -p $(SELFTEST)
	ZSU_ODB=$(FINAL_ODB) ZSU_HOOK='gen_lane[1].u_lane.revb_depth_equal[2]' ZSU_DAMAGE=remove \
	    ZSU_DAMAGED=$(SELFTEST)/missing_site.odb $(CHECKS_OPENROAD) $(CHECKS)/selftest/damage_hook.tcl
	$(call expect_failure,review_sites,ZSU_REVIEW=tie_spares ZSU_ODB=$(SELFTEST)/missing_site.odb \
	    $(CHECKS_OPENROAD) scripts/review_checks.tcl,found 4. 3 depth-equal sites)
	$(call expect_failure,review_hold,ZSU_REVIEW=sram_hold ZSU_MODE=func ZSU_CORNER=fast ZSU_MIN_HOLD=0.5 \
	    ZSU_ODB=$(FINAL_ODB) ZSU_SPEF_STEM=$(FINAL_SPEF) $(CHECKS_OPENROAD) scripts/review_checks.tcl,miss: hold 0.[0-4])

# TopMetal2 lines, one pair too close
selftest-topmetal:
	mkdir -p $(SELFTEST)
	$(PYTHON_EXE) $(CHECKS)/selftest/add_topmetal2.py $(FINAL_GDS) $(SELFTEST)/topmetal2.gds
	$(call expect_failure,topmetal,$(PYTHON_EXE) $(CHECKS)/topmetal.py $(SELFTEST)/topmetal2.gds zsu,TM2.bR: 1 violations)

# A gate whose diode joins it only through Metal3 must fail, and one whose diode joins through Metal2 pass
selftest-antenna-strict:
	mkdir -p $(SELFTEST)
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(SELFTEST)/antenna_late_diode.gds $(SELFTEST)/antenna_early_diode.gds
	$(call expect_failure,antenna_strict,$(PYTHON_EXE) $(CHECKS)/antenna_strict.py $(SELFTEST)/antenna_late_diode.gds \
	    top $(SELFTEST)/antenna_late 1,over gate at .* 254 up to Metal2)
	$(PYTHON_EXE) $(CHECKS)/antenna_strict.py $(SELFTEST)/antenna_early_diode.gds top $(SELFTEST)/antenna_early 1

# A scan netlist with one chain cut
selftest-scan-shift:
	mkdir -p $(SELFTEST)
	$(PYTHON_EXE) $(CHECKS)/selftest/break_chain.py $(SCAN_NETLIST) $(SELFTEST)/broken_chain.v
	$(call expect_failure,scan_shift,$(CHECKS)/scan_shift.sh $(SELFTEST)/broken_chain.v $(SELFTEST)/scan_shift,never reached)
