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

  // Resets
  logic det_rst;
  logic ring_rst;

  // Splitter to lanes
  step_t                split_step    [2];
  logic [31:0]          split_samples [2];
  logic [1:0]           chunk_free    [2];
  logic [1:0]           block_sent    [2];
  logic                 split_idle;
  logic [1:0]           trace_idle;
  logic                 load_hold;

  // Lane stages
  step_t                bm_step         [2];
  logic [16*BM_W-1:0]   bm              [2];
  step_t                ecs_step        [2];
  logic [4*2-1:0]       surv_pair       [2];
  logic [4*2-1:0]       surv_parent     [2];
  logic [1:0]           best_trace      [2];
  logic [16*MW-1:0]     surv_delta      [2];
  logic [4*MW-1:0]      start_vector    [2];

  // Coefficient copies
  logic [1:0]           coef_we;
  logic [1:0]           coef_row;
  logic [255:0]         coef_data;
  logic [1:0]           target_we;
  logic [63:0]          target_data;
  logic [15:0]          scale;

  // Ring to loader crossing
  logic                 cmd_req;
  logic [1:0]           cmd_op;
  logic [5:0]           cmd_row;
  logic [3:0]           zone;
  logic [255:0]         stage;
  logic [63:0]          target;
  logic [15:0]          ring_scale;
  logic                 cmd_ack;
  logic [255:0]         readback;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_det_reset (
    .clk       (det_clk),
    .rst_pin_n (det_rst_n),
    .rst       (det_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst       (ring_rst)
  );

  // ==========================================================================
  // Sample splitter
  // ==========================================================================

  smp_split u_split (
    .clk              (det_clk),
    .rst              (det_rst),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_first        (smp_first),
    .smp_last         (smp_last),
    .smp_data         (smp_data),
    .load_hold        (load_hold),
    .idle             (split_idle),
    .lane0_step       (split_step[0]),
    .lane0_samples    (split_samples[0]),
    .lane0_chunk_free (chunk_free[0]),
    .lane0_block_sent (block_sent[0]),
    .lane1_step       (split_step[1]),
    .lane1_samples    (split_samples[1]),
    .lane1_chunk_free (chunk_free[1]),
    .lane1_block_sent (block_sent[1])
  );

  // ==========================================================================
  // Lane 0
  // ==========================================================================

  bm_unit u_bm0 (
    .clk         (det_clk),
    .rst         (det_rst),
    .test_enable (scan_en),
    .step_in     (split_step[0]),
    .samples_in  (split_samples[0]),
    .coef_we     (coef_we[0]),
    .coef_row    (coef_row),
    .coef_data   (coef_data),
    .target_we   (target_we[0]),
    .target_data (target_data),
    .step_out    (bm_step[0]),
    .bm_out      (bm[0])
  );

  ecs u_ecs0 (
    .clk             (det_clk),
    .rst             (det_rst),
    .test_enable     (scan_en),
    .step_in         (bm_step[0]),
    .bm_in           (bm[0]),
    .step_out        (ecs_step[0]),
    .surv_pair       (surv_pair[0]),
    .surv_parent     (surv_parent[0]),
    .best_trace      (best_trace[0]),
    .surv_delta      (surv_delta[0]),
    .start_vector    (start_vector[0])
  );

  traceback u_trace0 (
    .clk             (det_clk),
    .rst             (det_rst),
    .test_enable     (scan_en),
    .step_in         (ecs_step[0]),
    .surv_pair       (surv_pair[0]),
    .surv_parent     (surv_parent[0]),
    .best_trace      (best_trace[0]),
    .surv_delta      (surv_delta[0]),
    .start_vector    (start_vector[0]),
    .scale           (scale),
    .chunk_free      (chunk_free[0]),
    .block_sent      (block_sent[0]),
    .idle            (trace_idle[0]),
    .llr_valid       (llr_valid[0]),
    .llr_ready       (llr_ready[0]),
    .llr_data        (llr_data[31:0])
  );

  // ==========================================================================
  // Lane 1
  // ==========================================================================

  bm_unit u_bm1 (
    .clk         (det_clk),
    .rst         (det_rst),
    .test_enable (scan_en),
    .step_in     (split_step[1]),
    .samples_in  (split_samples[1]),
    .coef_we     (coef_we[1]),
    .coef_row    (coef_row),
    .coef_data   (coef_data),
    .target_we   (target_we[1]),
    .target_data (target_data),
    .step_out    (bm_step[1]),
    .bm_out      (bm[1])
  );

  ecs u_ecs1 (
    .clk             (det_clk),
    .rst             (det_rst),
    .test_enable     (scan_en),
    .step_in         (bm_step[1]),
    .bm_in           (bm[1]),
    .step_out        (ecs_step[1]),
    .surv_pair       (surv_pair[1]),
    .surv_parent     (surv_parent[1]),
    .best_trace      (best_trace[1]),
    .surv_delta      (surv_delta[1]),
    .start_vector    (start_vector[1])
  );

  traceback u_trace1 (
    .clk             (det_clk),
    .rst             (det_rst),
    .test_enable     (scan_en),
    .step_in         (ecs_step[1]),
    .surv_pair       (surv_pair[1]),
    .surv_parent     (surv_parent[1]),
    .best_trace      (best_trace[1]),
    .surv_delta      (surv_delta[1]),
    .start_vector    (start_vector[1]),
    .scale           (scale),
    .chunk_free      (chunk_free[1]),
    .block_sent      (block_sent[1]),
    .idle            (trace_idle[1]),
    .llr_valid       (llr_valid[1]),
    .llr_ready       (llr_ready[1]),
    .llr_data        (llr_data[63:32])
  );

  // ==========================================================================
  // Coefficient loader and register ring
  // ==========================================================================

  coef_load u_coef (
    .clk         (det_clk),
    .rst         (det_rst),
    .test_enable (scan_en),
    .cmd_req     (cmd_req),
    .cmd_op      (cmd_op),
    .cmd_row     (cmd_row),
    .zone        (zone),
    .stage       (stage),
    .target      (target),
    .scale       (ring_scale),
    .cmd_ack     (cmd_ack),
    .readback    (readback),
    .split_idle  (split_idle),
    .trace_idle  (trace_idle),
    .load_hold   (load_hold),
    .coef_we     (coef_we),
    .coef_row    (coef_row),
    .coef_data   (coef_data),
    .target_we   (target_we),
    .target_data (target_data),
    .scale_out   (scale)
  );

  ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_row        (cmd_row),
    .zone           (zone),
    .stage          (stage),
    .target         (target),
    .scale          (ring_scale),
    .cmd_ack        (cmd_ack),
    .readback       (readback)
  );

endmodule
