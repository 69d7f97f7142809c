# Rev B sign-off
# Run it from the patched copy that make revb-tree writes:
#   cd build/revb/tree && signoff run signoff/zsu_revb.toml
# Every path below counts from that folder, so the project's build folder is ../..
include = ["signoff/zsu.limits.toml", "signoff/zsu_power.toml"]
design = "design.json"
# The decks and the equivalence proof on a 2.4 by 1.6 mm die run past the stock time-outs
# Sign-off gives each KLayout run of this die 180 minutes times patience. The slowest, the kit's latch-up
# rules LU.c and LU.c1, took 4 h 0 min in R32 (release 1.1's rev A, both revisions side by side on a loaded
# machine), so patience = 3 leaves 9 h, 2.25 times that.
patience = 3

# Rev B layout, written by make revb-layout from rev A's routed database
# synth is the patched RTL synthesized by make revb-synth, which the equivalence check compares with the
# rev B netlist.
[vars]
database = "../../zsu_revb/final.odb"
gds = "../../zsu_revb/final.gds"
synth = "../zsu/synth.v"
revision_a = "../../zsu/final.odb"

# Run the kit's main DRC deck and its extra rules
# The extra rules add about 4 hours to a sign-off run: in R32 five of their six groups took 14 minutes to
# 2 hours, and LU.c with LU.c1 3 h 54 min to 4 h 0 min. The --release runs of over 10,000 cells leave them out, so the
# drc line of the --record run is the one that judges them in a release. Density is not checked, because
# the block carries no fill (doc/integration.rst).
[decks]
extra_rules = true

[files]
synth = "$synth"
odb = "$database"
gds = "$gds"

# Metal-only respin
# Rev B rewires spare cells that rev A placed, so every instance, the clock tree and the base layers stay
# as in rev A's routed database.
[frozen]
start = "$revision_a"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "Rev B changes only metal and via layers of rev A's routed database, using spare cells that rev A placed. The ECO routes signals on Metal2 to Metal5, so the TopMetal1 grid and its vias stay as in rev A."

# Power and area goals of rev A, which rev B keeps
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "cell_area_um2"
max = 790000

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/zsu.sdc"]
vars = { ZSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zsu.sdc"]
vars = { ZSU_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# Static IR at the bench's sustained workload
[power]
workload = "test=workload"

# Reserved bits of the links
[[allow]]
what = "constant_output"
names = ["hub_ul_data[48]", "hub_ul_data[49]", "hub_ul_data[50]", "hub_ul_data[51]", "hub_ul_data[52]",
    "hub_ul_data[53]", "hub_ul_data[54]", "hub_ul_data[55]", "hub_ul_data[56]", "hub_ul_data[57]",
    "hub_ul_data[58]", "hub_ul_data[59]", "hub_ul_data[60]", "hub_ul_data[61]", "hub_ul_data[62]",
    "hub_ul_data[63]", "hub_ul_data[112]", "hub_ul_data[113]", "hub_ul_data[114]", "hub_ul_data[115]",
    "hub_ul_data[116]", "hub_ul_data[117]", "hub_ul_data[118]", "hub_ul_data[119]", "hub_ul_data[120]",
    "hub_ul_data[121]", "hub_ul_data[122]", "hub_ul_data[123]", "hub_ul_data[124]", "hub_ul_data[125]",
    "hub_ul_data[126]", "hub_ul_data[127]"]
reason = "An unload beat has the layout of load beat 3p+2, with zeros in bits 63:48 and 127:112 between the mode words and the next field, as the interface specification states under Unload and mask beats."

[[allow]]
what = "unread_input"
names = ["rast_data[18]", "rast_data[19]", "rast_data[20]", "rast_data[21]", "rast_data[22]",
    "rast_data[23]", "rast_data[24]", "rast_data[25]", "rast_data[26]", "rast_data[27]", "rast_data[28]",
    "rast_data[29]", "rast_data[30]", "rast_data[31]", "rast_data[58]", "rast_data[59]", "rast_data[60]",
    "rast_data[61]", "rast_data[62]", "rast_data[63]", "rast_data[104]", "rast_data[105]",
    "rast_data[106]", "rast_data[107]", "rast_data[108]", "rast_data[109]", "rast_data[110]",
    "rast_data[111]", "rast_data[112]", "rast_data[113]", "rast_data[114]", "rast_data[115]",
    "rast_data[116]", "rast_data[117]", "rast_data[118]", "rast_data[119]", "rast_data[120]",
    "rast_data[121]", "rast_data[122]", "rast_data[123]", "rast_data[124]", "rast_data[125]",
    "rast_data[126]", "rast_data[127]"]
reason = "Bits 31:18, 63:58 and 127:104 of a face beat are reserved and ignored, as the interface specification's face beat table states."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "The interface specification (Registers) ignores address bits 1:0, since only word accesses are supported, and takes SEQ transfers like NONSEQ, so only HTRANS[1] is read."

# Register handshake, ahb_hclk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.request", "u_regfile.ack", "u_regfile.core_up"]
reason = "Request, ack and core_up are the levels of the four-phase register handshake. Each is a flop output that changes at most once per phase and then waits for the other side's answer, which makes a two-flop synchronizer (zsu_sync) in the receiving domain enough."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.request_offset", "u_regfile.request_write", "u_regfile.request_data"]
reason = "The held request is loaded at the ahb_hclk edge at which request rises and is not loaded again until ack_seen has risen and fallen, so it is stable whenever the core samples it. The core writes a register, or loads read_data, only on execute, which follows from request_seen out of u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data", "u_regfile.refused"]
reason = "The core loads read_data and refused at the edge at which ack rises and holds them until the next request, which cannot start before ack has fallen. The AHB side takes them into hrdata and refused_seen only in BUS_REQUEST with ack_seen high, which follows from u_ack_sync."

# Resets in functional mode
[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
to = ["u_regfile.bus_state", "u_regfile.hreadyout", "u_regfile.hresp", "u_regfile.access_offset", "u_regfile.access_write", "u_regfile.access_word"]
modes = ["func"]
reason = "The bus state, the response and the address-phase flops take ahb_hresetn directly, so that a transfer in the first cycle after the release is taken and its data phase waits with HREADYOUT low until u_ahb_reset_sync releases the rest of the slave. This is safe because the fabric releases ahb_hresetn synchronously to ahb_hclk, as AHB-Lite requires and the Dracaenite-ZSU interface states under Resets."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain (u_core_reset_sync, u_ahb_reset_sync)."

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_hresetn"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses both reset synchronizers, and each reset pin reaches the clear of every flop in its domain directly. Both resets are held high while shifting, so no reset edge meets a shift clock."
