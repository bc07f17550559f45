// ============================================================================
// smp_split.sv: sample splitter, buffers and step sequencer
// ============================================================================

module smp_split
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic                 smp_first,
  input  logic                 smp_last,
  input  logic [31:0]          smp_data,

  input  logic                 load_hold,
  output logic                 idle,

  output step_t                lane0_step,
  output logic [31:0]          lane0_samples,
  input  logic [1:0]           lane0_chunk_free,

  output step_t                lane1_step,
  output logic [31:0]          lane1_samples,
  input  logic [1:0]           lane1_chunk_free
);

endmodule
