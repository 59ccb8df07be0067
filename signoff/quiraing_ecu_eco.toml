include = ["signoff/quiraing_ecu.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"
patience = 4

# the ECO's build folder, and the base build folder that holds its start
[vars]
eco = "build/eco_flow"
base = "build/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# floorplan, macros, placement (but for the cells named below), pins and clock
# tree stay as routed in the base, and
# so do the layers that carry only the power grid; the grid's shapes on the other
# layers are compared by the project's own supply grid check
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["place37797", "place37798"]
reason = "On the eleventh layout the ECO's repair stage resized these two buffers of bank 2's collision loop (sg13g2_buf_1 to sg13g2_buf_4), and the legaliser shifted each by 1.92 um in its row, since its neighbours left no room at its origin. The specification counts resized and moved standard cells in the ECO's budget of 200 and freezes the floorplan, macros, power grid and clock tree, which this check still holds whole."

# change budget of the ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the platform's copy of this view gives its outputs a max capacitance of 6.4e-14 pF,
# which stops repair_design, so the kit's own views are named
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# scan ports in functional mode take the start/done budget of the decoder side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan shift runs at 20 MHz from the tester, which gets 20 of the 50 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through reset_sync in each own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossings.config_ack_fabric", "u_crossings.status_ack_fabric", "u_frame_ctrl.busy", "u_frame_ctrl.config_req", "u_frame_ctrl.status_req"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes, and the busy level, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.status"]
to = ["u_crossings.fabric_status"]
reason = "the core loads the status word by a single-flop enable, which a reset can only clear, raises the request with it and holds it until the acknowledge returns, and the fabric side loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_crossings.held_config"]
reason = "the fabric side loads the committed configuration by a single-flop enable, which a reset can only clear, raises the acknowledge one edge later and holds the set until the request falls, and the core loads it on the synchronised acknowledge"

# fixed fields of the AXI4 ports: single 16-byte writes, 64-byte read bursts on 64-byte boundaries
[[allow]]
what = "constant_output"
names = ["pix_awburst", "pix_awsize", "pix_awlen", "pix_wstrb", "pix_wlast", "pix_awaddr[0]", "pix_awaddr[1]", "pix_awaddr[2]", "pix_awaddr[3]",
         "ref_arburst", "ref_arsize", "ref_arlen", "ref_araddr[0]", "ref_araddr[1]", "ref_araddr[2]", "ref_araddr[3]", "ref_araddr[4]", "ref_araddr[5]",
         "vec_arburst", "vec_arsize", "vec_arlen[4]", "vec_arlen[5]", "vec_arlen[6]", "vec_arlen[7]",
         "vec_araddr[0]", "vec_araddr[1]", "vec_araddr[2]", "vec_araddr[3]", "vec_araddr[4]", "vec_araddr[5]"]
reason = "the write port issues single 16-byte beats with every strobe set; both read ports issue INCR bursts of 8-byte (vector) and 16-byte (reference) beats aligned to 64 bytes"

# AHB-Lite and AXI4 fields that the block does not act on
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hmastlock", "htrans[0]", "vec_rresp[0]", "ref_rresp[0]", "pix_bresp[0]"]
reason = "registers are whole words, every transfer is taken as a single access, IDLE and BUSY are told from NONSEQ and SEQ by htrans[1], and only the error bit of a response is acted on"
