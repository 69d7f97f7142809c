# Synthesis

# Read the elaborated design
# ORFS has already read the sources with read_slang (1_1_yosys_canonicalize), with the SRAMs as black boxes.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each lane apart until mapping
# Both lanes take the same pair index and face plane, so flat optimization merges their equal pipeline
# registers and the east bank is then fed from the west lane across the corridor. The lanes stay modules
# of their own through mapping and are flattened last.
setattr -mod -set keep_hierarchy 1 zsu_lane*

# Flatten and optimize the word-level design
synth -flatten -top $::env(DESIGN_NAME) -run :fine

# Map operators to gates
synth -top $::env(DESIGN_NAME) -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flop after its register
yosys rename -wire t:*DFF*
opt -purge

# Gate pipeline enables
# Registers that share an enable and hold at least eight bits get one clock gate. The test enable is
# tied low here and moved to scan_en when scan is inserted.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic and flatten the lanes
abc {*}$abc_args
setattr -mod -unset keep_hierarchy zsu_lane*
flatten
hierarchy -top $::env(DESIGN_NAME)
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
