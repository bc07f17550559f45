// ============================================================================
// tdmr_pkg.sv: detector sizes, record layout and gap functions
// ============================================================================

package tdmr_pkg;

  // Survivor count
  localparam int M = 6;

  // Derived sizes
  localparam int CAND = 4 * M;
  localparam int MW   = (M <= 8) ? 6 : 4;

  // History record, one field per group best (slots 0 to 3): P, D and
  // DELTA[0] to DELTA[3] from the low end
  localparam int REC_P     = 0;
  localparam int REC_D     = 2;
  localparam int REC_DELTA = 4;
  localparam int SURV_BITS = REC_DELTA + 4 * MW;
  localparam int REC_W     = 4 * SURV_BITS;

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

  // Sum of two gaps, saturated to MW bits
  function automatic logic [MW-1:0] gap_sum(input logic [MW-1:0] left, input logic [MW-1:0] right);
    logic [MW:0] total;
    total = {1'b0, left} + {1'b0, right};
    return total[MW] ? '1 : total[MW-1:0];
  endfunction

  // Smallest of four gaps
  function automatic logic [MW-1:0] least_gap(input logic [4*MW-1:0] gap);
    logic [MW-1:0] low;
    logic [MW-1:0] high;
    low  = (gap[MW +: MW] < gap[0 +: MW]) ? gap[MW +: MW] : gap[0 +: MW];
    high = (gap[3*MW +: MW] < gap[2*MW +: MW]) ? gap[3*MW +: MW] : gap[2*MW +: MW];
    return (high < low) ? high : low;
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
