// ============================================================================
// ring_node.sv: register ring node and crossing registers
// ============================================================================

module ring_node
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  output logic                 cmd_req,
  output logic [1:0]           cmd_op,
  output logic [5:0]           cmd_row,
  output logic [3:0]           zone,
  output logic [255:0]         stage,
  output logic [63:0]          target,
  output logic [15:0]          scale,
  input  logic                 cmd_ack,
  input  logic [255:0]         readback
);

endmodule
