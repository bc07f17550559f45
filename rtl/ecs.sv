// ============================================================================
// ecs.sv: expand-compare-select for one lane
// ============================================================================

module ecs
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [16*BM_W-1:0]   bm_in,

  output step_t                step_out,
  output logic [M*PM_W-1:0]    surv_metric,
  output logic [M*2-1:0]       surv_pair,
  output logic [M*PW-1:0]      surv_parent,
  output logic [PW-1:0]        best_trace
);

endmodule
