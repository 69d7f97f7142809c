# Dracaenite-ZSU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 8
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

.PHONY: help ci check-function check-early signoff release lock

help:
	@echo "make ci          tests run on every landing (function checks, flow to global placement, early sign-off)"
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

ci: check-function check-early check-floorplan check-floorplan-test

# Rebuild to GDS and run the complete sign-off, then the project checks and the hand-off views
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory check-power-sources || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/zsu || status=1; \
	$(MAKE) --no-print-directory check-project || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Rebuild both revisions, sign them off with --record and --release, and write every hand-off view
# The rev A run with --record is make signoff's own.
release: SIGNOFF_FLAGS = --record
release: signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --release --out build/signoff/zsu_release || status=1; \
	$(MAKE) --no-print-directory revb-layout revb-xor revb-paths revb-spare-map handoff-revb || status=1; \
	$(MAKE) --no-print-directory signoff-revb SIGNOFF_FLAGS=--record || status=1; \
	(cd $(REVB_TREE) && signoff run signoff/zsu_revb.toml -j $(NUM_CORES) --release \
	    --out $(CURDIR)/build/signoff/zsu_revb_release) || status=1; \
	exit $$status
