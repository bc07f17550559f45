# ============================================================================
# tdmr_det.settings.toml: platform, modes and crossings of the detector block
# ============================================================================

patience = 4

# Seven-layer stack
# The technology LEF is the cut stack's, without M8, M9, V7 and V8.
[platform]
lef = ["build/platform/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Supply feed points
# The SoC's feed pattern on the M7 straps, as the grid script writes it
# (make feeds); make signoff stops if the two differ.
[power]
sources.VDD = [["M7", 3.536, 3.160], ["M7", 3.536, 44.120], ["M7", 3.536, 85.080], ["M7", 3.536, 126.040], ["M7", 3.536, 167.000], ["M7", 44.496, 3.160], ["M7", 44.496, 44.120], ["M7", 44.496, 85.080], ["M7", 44.496, 126.040], ["M7", 44.496, 167.000], ["M7", 85.456, 3.160], ["M7", 85.456, 44.120], ["M7", 85.456, 85.080], ["M7", 85.456, 126.040], ["M7", 85.456, 167.000], ["M7", 126.416, 3.160], ["M7", 126.416, 44.120], ["M7", 126.416, 85.080], ["M7", 126.416, 126.040], ["M7", 126.416, 167.000], ["M7", 167.376, 3.160], ["M7", 167.376, 44.120], ["M7", 167.376, 85.080], ["M7", 167.376, 126.040], ["M7", 167.376, 167.000], ["M7", 208.336, 3.160], ["M7", 208.336, 44.120], ["M7", 208.336, 85.080], ["M7", 208.336, 126.040], ["M7", 208.336, 167.000], ["M7", 249.296, 3.160], ["M7", 249.296, 44.120], ["M7", 249.296, 85.080], ["M7", 249.296, 126.040], ["M7", 249.296, 167.000]]
sources.VSS = [["M7", 26.576, 23.640], ["M7", 26.576, 64.600], ["M7", 26.576, 105.560], ["M7", 26.576, 146.520], ["M7", 67.536, 23.640], ["M7", 67.536, 64.600], ["M7", 67.536, 105.560], ["M7", 67.536, 146.520], ["M7", 108.496, 23.640], ["M7", 108.496, 64.600], ["M7", 108.496, 105.560], ["M7", 108.496, 146.520], ["M7", 149.456, 23.640], ["M7", 149.456, 64.600], ["M7", 149.456, 105.560], ["M7", 149.456, 146.520], ["M7", 190.416, 23.640], ["M7", 190.416, 64.600], ["M7", 190.416, 105.560], ["M7", 190.416, 146.520], ["M7", 231.376, 23.640], ["M7", 231.376, 64.600], ["M7", 231.376, 105.560], ["M7", 231.376, 146.520]]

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
scheme = "reset"
from   = ["det_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "shift leaves scan_en free for capture, where each reset pin passes the same two-stage synchronizer, and scan adds no reset bypass"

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
