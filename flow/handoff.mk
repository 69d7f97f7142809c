# Dracaenite-ZSU hand-off views

HANDOFF_ODB ?= $(FLOW_FINAL)
HANDOFF_INPUTS ?= $(FLOW_OUT)
HANDOFF_OUT ?= $(FLOW_OUT)/handoff
HANDOFF_VIEWS := zsu.gds zsu.lef zsu.v $(foreach corner,slow typ fast,zsu_$(corner).lib zsu_$(corner).spef) \
    zsu_func.sdc zsu_shift.sdc

.PHONY: handoff

# Write the views for chip integration from the final database
handoff: $(HANDOFF_ODB)
	@echo "handoff: views of $(HANDOFF_ODB) in $(HANDOFF_OUT)"
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)

	@echo "handoff: GDS"
	cp $(HANDOFF_INPUTS)/final.gds $(HANDOFF_OUT)/zsu.gds

	@echo "handoff: scan netlist"
	cp $(HANDOFF_INPUTS)/scan.v $(HANDOFF_OUT)/zsu.v

	@echo "handoff: parasitics"
	for corner in slow typ fast; do \
	    cp $(HANDOFF_INPUTS)/final.spef_$$corner $(HANDOFF_OUT)/zsu_$$corner.spef || exit 1; \
	done

	@echo "handoff: abstract"
	ZSU_ODB=$(HANDOFF_ODB) ZSU_OUT=$(HANDOFF_OUT) $(FLOW_OPENROAD) flow/handoff_lef.tcl

	for corner in slow typ fast; do \
	    echo "handoff: timing model at the $$corner corner"; \
	    ZSU_ODB=$(HANDOFF_ODB) ZSU_OUT=$(HANDOFF_OUT) ZSU_CORNER=$$corner ZSU_SPEF=$(HANDOFF_OUT)/zsu_$$corner.spef \
	        $(FLOW_OPENROAD) flow/handoff_liberty.tcl || exit 1; \
	done

	for mode in func shift; do \
	    echo "handoff: constraints in $$mode mode"; \
	    ZSU_ODB=$(HANDOFF_ODB) ZSU_OUT=$(HANDOFF_OUT) ZSU_MODE=$$mode ZSU_SPEF=$(HANDOFF_OUT)/zsu_slow.spef \
	        $(FLOW_OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done

	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	    if [ ! -s $(HANDOFF_OUT)/$$view ]; then echo "handoff: $$view is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT)"
