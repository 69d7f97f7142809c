# Routed database ECO

# The ECO sits between detailed routing and the final stage. It keeps the router's database as
# 5_route_drt.odb and writes the repaired one as 5_route.odb, which ORFS's finish stage reads. Where
# nothing fails, 5_route.odb is a copy of 5_route_drt.odb.
ECO_WORK := $(FLOW_OUT)/eco
ECO_DONE := $(ECO_WORK)/eco.done
ECO_DRT := $(FLOW_RESULTS)/5_route_drt.odb
ECO_INPUTS := flow/eco.tcl flow/eco_round.tcl flow/macro_diodes.tcl flow/setup.tcl flow/rc.tcl flow/clock_procs.tcl flow/route_setup.tcl flow/check_supplies.tcl flow/loop_reserve.tcl flow/tie_reserve.tcl flow/timing_procs.tcl \
    constraints/zsu.sdc
ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)

INPUTS_eco = $(ECO_INPUTS)

.PHONY: eco

eco: $(ECO_DONE)

# Run the ECO ahead of the final stage
$(FLOW_FINAL): $(ECO_DONE)

# Keep the router's database, then repair a copy of it
# A 5_route.odb newer than the last ECO comes from the router, so it becomes the ECO's input. Otherwise it
# is the last ECO's output, and the ECO starts again from 5_route_drt.odb. The route result is replaced
# only when the ECO passes, so a failed ECO leaves the router's database in place.
$(ECO_DONE): $(FLOW_RESULTS)/5_route.odb $(call FLOW_STAMP,eco)
	@echo "flow: routed database ECO"
	mkdir -p $(ECO_WORK)
	if [ ! -f $@ ] || [ $(FLOW_RESULTS)/5_route.odb -nt $@ ]; then \
	    cp -p $(FLOW_RESULTS)/5_route.odb $(ECO_DRT); \
	fi
	rm -f $(ECO_WORK)/5_route_eco.odb
	ZSU_ECO_INPUT=$(ECO_DRT) ZSU_ECO_OUTPUT=$(ECO_WORK)/5_route_eco.odb ZSU_ECO_WORK=$(ECO_WORK) \
	    ZSU_SDC=constraints/zsu.sdc FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_WORK)/eco.log; test $${PIPESTATUS[0]} -eq 0
	mv $(ECO_WORK)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb
	touch $@
