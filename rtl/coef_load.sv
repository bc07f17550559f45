// ============================================================================
// coef_load.sv: predictor table, command handshake and zone loader
// ============================================================================

module coef_load
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 cmd_req,
  input  logic [1:0]           cmd_op,
  input  logic [5:0]           cmd_row,
  input  logic [3:0]           zone,
  input  logic [255:0]         stage,
  input  logic [63:0]          target,
  input  logic [15:0]          scale,
  output logic                 cmd_ack,
  output logic [255:0]         readback,

  input  logic                 split_idle,
  input  logic [1:0]           trace_idle,
  output logic                 load_hold,

  output logic [1:0]           coef_we,
  output logic [1:0]           coef_row,
  output logic [255:0]         coef_data,
  output logic [1:0]           target_we,
  output logic [63:0]          target_data,
  output logic [15:0]          scale_out
);

endmodule
