// ============================================================================
// tdmr_pkg.sv: detector sizes, widths and record layout
// ============================================================================

package tdmr_pkg;

  // Survivor count
  localparam int M = 6;

  // Derived sizes
  localparam int CAND      = 4 * M;
  localparam int PW        = (M <= 4) ? 2 : (M <= 8) ? 3 : 4;
  localparam int MW        = (M <= 7) ? 6 : (M == 8) ? 5 : 4;
  localparam int SURV_BITS = PW + 2 + 2 * MW;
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

  localparam logic [31:0] RING_ID = 32'h7D3E_0100;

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
