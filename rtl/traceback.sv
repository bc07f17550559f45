// ============================================================================
// traceback.sv: survivor history, margins, decode and LLR output
// ============================================================================

module traceback
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [M*PM_W-1:0]    surv_metric,
  input  logic [M*2-1:0]       surv_pair,
  input  logic [M*PW-1:0]      surv_parent,
  input  logic [PW-1:0]        best_trace,

  input  logic [15:0]          scale,

  output logic [1:0]           chunk_free,
  output logic                 idle,

  output logic                 llr_valid,
  input  logic                 llr_ready,
  output logic [31:0]          llr_data
);

endmodule
