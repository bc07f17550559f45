// ============================================================================
// tdmr_pkg.sv: detector sizes, record layout and gap functions
// ============================================================================

package tdmr_pkg;

  // Survivor count
  localparam int M = 6;

  // Derived sizes
  localparam int CAND = 4 * M;
  localparam int PW   = (M <= 4) ? 2 : (M <= 8) ? 3 : 4;
  localparam int MW   = (M <= 8) ? 6 : 4;

  // History record, one field per survivor: P, D, DELTA and Q from the low end
  localparam int REC_P     = 0;
  localparam int REC_D     = REC_P + PW;
  localparam int REC_DELTA = REC_D + 2;
  localparam int REC_Q     = REC_DELTA + MW;
  localparam int SURV_BITS = REC_Q + PW;
  localparam int REC_W     = M * SURV_BITS;

  // Arithmetic widths
  localparam int SMP_W  = 8;
  localparam int PM_W   = 12;
  localparam int BM_W   = 9;
  localparam int LAM_W  = 8;
  localparam int LLR_W  = 6;

  // Path metric of the survivors that a block start leaves empty
  localparam logic [PM_W-1:0] PM_EMPTY = 12'd1020;

  // Block and chunk schedule
  localparam int BLOCK_STEPS = 512;
  localparam int WARM_STEPS  = 32;
  localparam int KEEP_END    = 480;
  localparam int CHUNK_STEPS = 32;
  localparam int BLOCK_WORDS = 256;
  localparam int NEW_WORDS   = 224;

  // History rows
  localparam int HIST_ADDR_W = 7;
  localparam int HIST_W      = 128;

  // Ring register addresses
  localparam logic [15:0] RA_ID      = 16'h0000;
  localparam logic [15:0] RA_STATUS  = 16'h0001;
  localparam logic [15:0] RA_COMMAND = 16'h0002;
  localparam logic [15:0] RA_ZONE    = 16'h0003;
  localparam logic [15:0] RA_TARGET0 = 16'h0004;
  localparam logic [15:0] RA_TARGET1 = 16'h0005;
  localparam logic [15:0] RA_SCALE   = 16'h0006;
  localparam logic [15:0] RA_STAGE0  = 16'h0008;

  // Identifier fields
  // The revision field comes from tie cells in ring_node, not from here.
  localparam logic [15:0] ID_BLOCK      = 16'h7D3E;
  localparam logic [7:0]  ID_VERSION    = 8'h02;
  localparam int          ID_REVISION_W = 8;

  // Metric difference read as signed and saturated to MW bits
  function automatic logic [MW-1:0] saturate_gap(input logic [PM_W-1:0] difference);
    if (difference[PM_W-1]) begin
      return '0;
    end else if (difference > PM_W'({MW{1'b1}})) begin
      return '1;
    end else begin
      return difference[MW-1:0];
    end
  endfunction

  // Pairwise order of M gaps, bit i*M+j set when gap i goes ahead of gap j
  // (ties to the lower slot)
  function automatic logic [M*M-1:0] gap_order(input logic [M*MW-1:0] gap);
    logic [M*M-1:0] order;
    order = '0;
    for (int i = 0; i < M; i++) begin
      for (int j = i + 1; j < M; j++) begin
        order[i*M+j] = gap[i*MW +: MW] <= gap[j*MW +: MW];
        order[j*M+i] = !order[i*M+j];
      end
    end
    return order;
  endfunction

  // Smallest of the masked gaps, all ones when the mask is empty
  function automatic logic [MW-1:0] smallest_gap(
    input logic [M-1:0]    mask,
    input logic [M*MW-1:0] gap,
    input logic [M*M-1:0]  order
  );
    logic [MW-1:0] value;
    logic          winner;
    value = '0;
    for (int i = 0; i < M; i++) begin
      winner = mask[i];
      for (int j = 0; j < M; j++) begin
        if (j != i && mask[j] && !order[i*M+j]) begin
          winner = 1'b0;
        end
      end
      if (winner) begin
        value = value | gap[i*MW +: MW];
      end
    end
    return (mask == '0) ? '1 : value;
  endfunction

  // Step slot descriptor, from the sequencer through each lane
  typedef struct packed {
    logic       valid;
    logic       flush;
    logic       thread;
    logic       first;
    logic       last;
    logic       chunk_start;
    logic       chunk_end;
    logic       final_kept;
    logic [8:0] step;
    logic [3:0] sector;
    logic [6:0] block;
  } step_t;

  // Commands between the ring node and the coefficient loader
  localparam logic [1:0] OP_WRITE_ROW = 2'd1;
  localparam logic [1:0] OP_READ_ROW  = 2'd2;
  localparam logic [1:0] OP_ZONE_LOAD = 2'd3;

endpackage
