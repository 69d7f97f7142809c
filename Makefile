# Dracaenite-ZSU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Pin the thread counts
# NUM_CORES is set here and not taken from the shell, and every tool gets it: OpenROAD by -threads, OpenMP
# code by OMP_NUM_THREADS and Yosys by YOSYS_MAX_THREADS. A tool left alone takes every core of the machine.
# Six leaves room for two builds side by side on a 15-core machine, and the release's sign-off runs take
# the same count.
NUM_CORES = 6
export NUM_CORES
export OMP_NUM_THREADS = $(NUM_CORES)
export YOSYS_MAX_THREADS = $(NUM_CORES)

SIGNOFF_CONFIG := signoff/zsu.toml
SIGNOFF_FLAGS ?=

include tb/bench.mk
include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include model/murphi/model.mk
include scripts/signoff/signoff.mk
include eco/revb.mk
include eco/revb_layout.mk

.PHONY: help ci check-function check-early signoff release release-revb lock

help:
	@echo "make ci          tests run on every landing (function checks, flow to global placement, early sign-off, antenna check selftest)"
	@echo "make bench       testbench runs in Verilator"
	@echo "make place       synthesis, floorplan and global placement"
	@echo "make signoff     full rebuild to GDS, the complete sign-off run, project checks and hand-off views"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration"
	@echo "make release     both revisions rebuilt and signed off with --record and --release, XOR and views"
	@echo "make model       protocol models (rumur), outside CI"

# Update the locked limits
lock:
	signoff lock

# Run the function checks
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# Hold the placed database to the constraints
check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

ci: check-function check-early check-floorplan check-floorplan-test selftest-antenna-strict

# Rebuild to GDS and run the complete sign-off, then the project checks and the hand-off views
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory check-power-sources || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/zsu || status=1; \
	$(MAKE) --no-print-directory check-project || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Rebuild both revisions, sign them off with --record and --release, and write every hand-off view
# Once rev A's final database stands, rev A and rev B run side by side, each with logs of its own in
# build/release. Each revision's release run follows its sign-off with --record, because the release run's
# record check compares the figures that the other run writes.
RELEASE_LOGS := build/release

release: final
	@mkdir -p $(RELEASE_LOGS)
	@echo "release: rev A sign-off then its release run, and rev B, side by side, logs in $(RELEASE_LOGS)"
	@status=0; \
	{ $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record NUM_CORES=6 > $(RELEASE_LOGS)/reva.log 2>&1; \
	  echo $$? > $(RELEASE_LOGS)/reva.status; \
	  signoff run $(SIGNOFF_CONFIG) -j 4 --release --out build/signoff/zsu_release \
	    > $(RELEASE_LOGS)/reva_release.log 2>&1; } & \
	reva=$$!; \
	$(MAKE) --no-print-directory release-revb > $(RELEASE_LOGS)/revb.log 2>&1 & \
	revb=$$!; \
	wait $$reva || { echo "release: rev A release run FAIL"; status=1; }; \
	test "$$(cat $(RELEASE_LOGS)/reva.status)" = 0 || { echo "release: rev A sign-off, checks or views FAIL"; status=1; }; \
	wait $$revb || { echo "release: rev B FAIL"; status=1; }; \
	grep -h -E "^(SIGNOFF |check-project|check-project-revb|handoff: [0-9]+ views|base_xor: |revb_paths: |release: )" \
	    $(RELEASE_LOGS)/reva.log $(RELEASE_LOGS)/reva_release.log $(RELEASE_LOGS)/revb.log; \
	if [ $$status -eq 0 ]; then echo "release: PASS"; else echo "release: FAIL"; fi; \
	exit $$status

# Rev B's layout, checks and views beside its sign-off with --record, which its release run follows
release-revb: $(REVB_FINAL) revb-synth
	@mkdir -p $(RELEASE_LOGS)
	@status=0; \
	{ $(MAKE) --no-print-directory signoff-revb SIGNOFF_FLAGS=--record NUM_CORES=6 \
	    > $(RELEASE_LOGS)/revb_signoff.log 2>&1; \
	  echo $$? > $(RELEASE_LOGS)/revb_signoff.status; \
	  cd $(REVB_TREE) && signoff run signoff/zsu_revb.toml -j 4 --release \
	    --out $(CURDIR)/build/signoff/zsu_revb_release > $(CURDIR)/$(RELEASE_LOGS)/revb_release.log 2>&1; } & \
	signoff=$$!; \
	for target in revb-xor revb-paths revb-spare-map handoff-revb check-project-revb; do \
	    $(MAKE) --no-print-directory $$target || { echo "release: $$target FAIL"; status=1; }; \
	done; \
	wait $$signoff || { echo "release: rev B release run FAIL"; status=1; }; \
	test "$$(cat $(RELEASE_LOGS)/revb_signoff.status)" = 0 || { echo "release: rev B sign-off FAIL"; status=1; }; \
	grep -h "^SIGNOFF " $(RELEASE_LOGS)/revb_signoff.log $(RELEASE_LOGS)/revb_release.log; \
	exit $$status
