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

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cmd_op[*]_reg", "u_ring.cmd_row[*]_reg", "u_ring.zone[*]_reg", "u_ring.scale[*]_reg",
          "u_ring.g_target[*].word_q[*]_reg", "u_ring.g_stage[*].word_q[*]_reg"]
reason = "command, zone, scale, target and staging registers hold while the node is busy; det_clk takes them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_coef.row_q[*]_reg"]
reason = "the read-back row holds while the acknowledge is high; ring_clk copies it only under the synchronized acknowledge"
