# Dracaenite-ZSU flow settings

export DESIGN_NAME = zsu
export PLATFORM = ihp-sg13g2
export ZSU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export ZSU_FLOW := $(ZSU_ROOT)/flow
export OPENROAD_EXE ?= $(shell command -v openroad)

# Wire parasitics
# Every estimate uses wire RC fitted to the extraction of a routed database (runs/r20_rc_calibration.rst)
# in place of the platform's setRC.tcl, whose values left global-route timing 1.3 ns above the extracted.
export LAYER_PARASITICS_FILE := $(ZSU_FLOW)/rc.tcl
export YOSYS_EXE ?= $(shell command -v yosys)

# Sources
export LANES ?= 2
export VERILOG_FILES := $(addprefix $(ZSU_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ZSU_ROOT)/design.json))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE := $(ZSU_ROOT)/constraints/zsu.sdc

# Macros
# The two-port SRAMs come from the kit's own SRAM library, which the platform does not list.
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS := $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS := $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS := $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS := $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps at the slow corner, and OpenROAD loads the slow and the fast corner together.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT := $(ZSU_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA ?= 1
export SYNTH_MEMORY_MAX_BITS = 2048

# Drop the source locations from the netlist
# They hold the path of the checkout, so that two clones of one commit would write different netlists.
export SYNTH_REPEATABLE_BUILD = 1

# Outline
# The die is a 3:2 rectangle around a core of ZSU_CORE_HEIGHT with ZSU_MARGIN all round. The core corner
# sits on the site grid (0.48 um) in x and on the row grid (3.78 um) in y, as initialize_floorplan wants,
# and the core holds whole sites and rows.
export ZSU_CORE_HEIGHT ?= 1500
export ZSU_MARGIN ?= 40
ZSU_OUTLINE := $(shell awk -v core=$(ZSU_CORE_HEIGHT) -v margin=$(ZSU_MARGIN) 'BEGIN { \
    die_y = core + 2 * margin; die_x = 1.5 * die_y; \
    x0 = 0.48 * int(margin / 0.48 + 0.999); y0 = 3.78 * int(margin / 3.78 + 0.999); \
    width = 0.48 * int((die_x - 2 * x0) / 0.48); height = 3.78 * int((die_y - 2 * y0) / 3.78); \
    printf "%.2f %.2f %.2f %.2f %.2f %.2f", die_x, die_y, x0, y0, x0 + width, y0 + height }')
export DIE_AREA := 0 0 $(wordlist 1,2,$(ZSU_OUTLINE))
export CORE_AREA := $(wordlist 3,6,$(ZSU_OUTLINE))

# Floorplan
# The footprint script places the pins, so that ORFS leaves them where they are.
export LOAD_ADDITIONAL_FILES = 0
export PRE_FLOORPLAN_TCL := $(ZSU_FLOW)/revb_hooks.tcl
export FOOTPRINT_TCL := $(ZSU_FLOW)/pins.tcl
export MAKE_TRACKS := $(ZSU_FLOW)/tracks.tcl
export MACRO_PLACEMENT_TCL := $(ZSU_FLOW)/floorplan.tcl
export PDN_TCL := $(ZSU_FLOW)/pdn.tcl
export POST_PDN_TCL := $(ZSU_FLOW)/check_supplies.tcl
export REMOVE_ABC_BUFFERS ?= 1

# Scan
# Flops become scan flops at the end of the floorplan step, ahead of the power grid. Spare groups are added
# after global placement, and the chains are stitched by location with the spare flops on them.
export POST_FLOORPLAN_TCL := $(ZSU_FLOW)/scan_replace.tcl

# Placement
# Both placer modes are off. The routability mode reported 28% of its tiles overflowed for every
# placement, even with 6% of the core in cells, while global routing of its result had no overflow. The
# timing mode's repair passes took five minutes. Setup is repaired after resizing instead.
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 0
export PRE_RESIZE_TCL := $(ZSU_FLOW)/place_release.tcl
export POST_RESIZE_TCL := $(ZSU_FLOW)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL := $(ZSU_FLOW)/place_insert.tcl
export POST_DETAIL_PLACE_TCL := $(ZSU_FLOW)/place_finish.tcl
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# The trunk hook builds the trunk up the corridor to a tap on each side of each channel, splits the clock
# gates by tap and appends -clk_nets to CTS_ARGS, so that the tree builder works only below the taps. The
# kit's fanout limit of 8 binds the tree too, so leaves take at most eight sinks. CTS_ARGS replaces the
# flow's own arguments, so all of them are given. Timing repair runs in the finish hook, after the groups
# below the taps and the banks are balanced and the constraints are read again with the tree built.
export PRE_CTS_TCL := $(ZSU_FLOW)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
    -sink_clustering_size 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL := $(ZSU_FLOW)/cts_finish.tcl
export ZSU_SDC := $(SDC_FILE)
export SETUP_SLACK_MARGIN ?= 0.0
export HOLD_SLACK_MARGIN ?= 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL := $(ZSU_FLOW)/route_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT ?= 3

# Repair on global-route wires
# The flow's repair after global routing works now that the SDC times scan data inputs at the shift period,
# but the incremental route after it ended in congestion (GRT-0116) in run R11, where the full route had no
# overflow. The pre-route repair in route_fill.tcl does that work and routes the whole design again after
# it. Design rules are repaired with a margin, because the slow corner's extracted capacitance lies about
# 12% above the global-route estimate, and R8 left 57 slew and 17 capacitance misses.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL := $(ZSU_FLOW)/route_fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
