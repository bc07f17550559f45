// ============================================================================
// tdmr_det.sv: joint two-track soft detector, top level
// ============================================================================

module tdmr_det
  import tdmr_pkg::*;
(
  // Clocks and resets
  input  logic        det_clk,
  input  logic        det_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // West edge: samples
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [31:0] smp_data,

  // East edge: LLRs, one channel per lane
  output logic [1:0]  llr_valid,
  input  logic [1:0]  llr_ready,
  output logic [63:0] llr_data,

  // North edge: register ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // South edge: scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
