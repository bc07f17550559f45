// ============================================================================
// bm_unit.sv: branch metrics and coefficient copy for one lane
// ============================================================================

module bm_unit
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [31:0]          samples_in,

  input  logic                 coef_we,
  input  logic [1:0]           coef_row,
  input  logic [255:0]         coef_data,
  input  logic                 target_we,
  input  logic [63:0]          target_data,

  output step_t                step_out,
  output logic [16*BM_W-1:0]   bm_out
);

endmodule
