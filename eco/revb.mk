# Revision B on a patched copy of rev A

# The copy holds every folder that the bench, synthesis and sign-off read. The patch changes only design.json,
# rtl/, tb/ and model/, and the rev B cases are written into the copy's tests/cases by its own generator.
REVB_WORK := build/revb
REVB_TREE := $(REVB_WORK)/tree
REVB_PATHS := design.json rtl tb model tests constraints flow doc signoff
REVB_SOURCES := $(shell find $(REVB_PATHS) -type f -not -path '*/__pycache__/*' 2>/dev/null)
REVB_BENCH_TESTS = $(BENCH_TESTS) revision_b

.PHONY: revb-tree revb-bench revb-synth revb-mutants

revb-tree: $(REVB_TREE)/.patched

# Copy rev A, apply the patch with exact context and write the rev B cases
$(REVB_TREE)/.patched: eco/revb.patch $(REVB_SOURCES) $(wildcard runs/revb_signoff.csv)
	@echo "revb: patching a copy of rev A in $(REVB_TREE)"
	rm -rf $(REVB_TREE)
	mkdir -p $(REVB_TREE)/runs
	cp -r $(REVB_PATHS) $(REVB_TREE)/
	if [ -f runs/revb_signoff.csv ]; then cp runs/revb_signoff.csv $(REVB_TREE)/runs/signoff.csv; fi
	patch -d $(REVB_TREE) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < eco/revb.patch
	cd $(REVB_TREE) && PYTHONDONTWRITEBYTECODE=1 python3 model/zsu_cases_revb.py --out tests/cases
	touch $@

# Run the rev B bench in the copy
revb-bench: revb-tree
	@echo "revb: bench on the patched copy"
	$(MAKE) --no-print-directory -C $(REVB_TREE) -f tb/bench.mk bench \
	    BENCH_BUILD=$(CURDIR)/$(REVB_WORK)/bench BENCH_TESTS="$(REVB_BENCH_TESTS)"

# Synthesize the copy with the rev A flow, for the equivalence check of the rev B layout
# The copy's flow works in build/revb/flow and writes build/revb/zsu/synth.v, so rev A's build/flow stays as
# it is.
revb-synth: revb-tree
	@echo "revb: synthesis of the patched copy"
	$(MAKE) --no-print-directory -C $(REVB_TREE) -f flow/flow.mk synth FLOW_WORK=../flow FLOW_OUT=../zsu \
	    NUM_CORES=$(NUM_CORES)

# Draw mutants from the rev B logic, with the modules that the patch leaves alone kept whole
revb-mutants: revb-tree
	cd $(REVB_TREE) && signoff run signoff/zsu_revb_function.toml --only design,bench,mutants -j $(NUM_CORES) \
	    --out $(CURDIR)/$(REVB_WORK)/signoff/function

ci: revb-bench
