include = "signoff/wcb_eco.limits.toml"
design = "build/wcb_eco/src/design.json"

# about 140,000 cells after the clock tree: the tools get three times their time
patience = 3

# the changed layout, and the frozen base that it starts from
[vars]
layout = "build/wcb_eco"
base = "build/wcb"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the late changes stitch their new flops into chains of their domain"

# Both changes are scripts on the routed base with its clock tree frozen. Their new cells are no change to the
# kept items. Three spare flops of the register block become the new registers, which counts as a removal from the
# placement and, with the flops on their leaves, as a change to the clock tree.
[frozen]
start = "$base/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_u_regs_sdfhx1_0", "spare_u_regs_sdfhx1_1", "spare_u_regs_clk_sdfhx1_0", "u_regs.ctrl_fence*", "u_regs.config_shadow[32]*", "u_regs.rg_fence*", "u_promotion.pm_promoting$_DFF_P_", "hold70797"]
reason = "ctrl_fence and config_shadow[32] take the first two hclk spare flops of the register block, and rg_fence its first clk spare flop, each renamed as synthesis names the register and moved to a leaf that clocks register block flops of its domain; the fence gates its next value at u_promotion.pm_promoting, where legalization shifts that flop by 0.16 um along its row; the setup stage after both changes resizes the hold buffer hold70797 to a BUFx2, which legalization shifts by 0.05 um"

# activity from the sustained store stream; the grid is fed over the block's M9 supply pins
[power]
mode = "func"
workload = "test=workload,registers,seed=16"

# inputs that the registers do not read
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which a single-beat register slave treats alike, and no register field lies above bit 15 of HWDATA"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input meets its own two-flop synchronizer, u_core_reset_sync and u_fabric_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop wcb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_shadow*", "u_regs.status_snapshot*"]
reason = "held data, taken only after the request has passed its synchronizer and stable until the acknowledge returns; the fence bit is bit 32 of the configuration word"

# coverage exclusions
[[coverage.exclude]]
module = "wcb_promotion"
text = ["default: begin"]
reason = "the state register is only ever loaded with the thirteen named states, each of which has its own case item, so no input reaches the default arm"

[[coverage.exclude]]
module = "wcb_regs"
text = ["reset_hold == 2'd3"]
reason = "AHB-Lite keeps HTRANS at IDLE while hresetn is low, so a data phase meets at most the two cycles of the synchronizer's tail, and only a power-up value of the unreset data phase flag lasts three"

[[coverage.exclude]]
module = "wcb_store_buffer"
text = ["starve_count == 3'd7"]
reason = "a count of 3 stops the probe pipeline's advance in the next cycle, which removes the probe read two cycles later, so the count never exceeds 6 while a probe read holds the port and the hold at 7 is never reached"
