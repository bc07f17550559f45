# ============================================================================
# tdmr_det.toml: sign-off configuration of the detector block
# ============================================================================

include = "signoff/tdmr_det.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tdmr_det/1_synth.v"
odb   = "build/tdmr_det/6_final.odb"
gds   = "build/tdmr_det/6_final.gds"

# Macro models
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tdmr_det_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdmr_det_shift.sdc"]

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis and placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["det_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins are asynchronous; each passes a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cmd_req*"]
reason = "command request from ring_clk, synchronized on det_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef.cmd_ack*"]
reason = "command acknowledge from det_clk, synchronized on ring_clk"
