include = "signoff/wcb.limits.toml"
design = "design.json"

[files]
synth = "build/wcb/synth.v"
def = "build/wcb/final.def"
gds = "build/wcb/final.gds"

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
reason = "scan flops are swapped in and the chains stitched after placement"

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
reason = "held data, taken only after the request has passed its synchronizer and stable until the acknowledge returns"
