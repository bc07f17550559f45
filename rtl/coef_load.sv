// ============================================================================
// coef_load.sv: predictor table, command handshake and zone loader
// ============================================================================

module coef_load
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 cmd_req,
  input  logic [1:0]           cmd_op,
  input  logic [5:0]           cmd_row,
  input  logic [3:0]           zone,
  input  logic [255:0]         stage,
  input  logic [63:0]          target,
  input  logic [15:0]          scale,
  output logic                 cmd_ack,
  output logic [255:0]         readback,

  input  logic                 split_idle,
  input  logic [1:0]           trace_idle,
  output logic                 load_hold,

  output logic [1:0]           coef_we,
  output logic [1:0]           coef_row,
  output logic [255:0]         coef_data,
  output logic [1:0]           target_we,
  output logic [63:0]          target_data,
  output logic [15:0]          scale_out
);

  localparam int SETTLE_W     = 5;
  localparam int DRAIN_CYCLES = 8;
  localparam int DRAIN_W      = 3;
  localparam int COPY_LAST    = 9;

  typedef enum logic [2:0] {
    S_IDLE,
    S_START,
    S_WRITE,
    S_READ,
    S_CAPTURE,
    S_DRAIN,
    S_COPY,
    S_ACK
  } state_t;

  state_t               state_q;
  logic                 req_sync;
  logic [SETTLE_W-1:0]  settle_count_q;
  logic                 settled;
  logic                 port_settled_q;
  logic                 accept;
  logic [1:0]           op_q;
  logic [5:0]           table_addr_q;
  logic                 idle_q;
  logic                 zone_hold_q;
  logic [DRAIN_W-1:0]   drain_count_q;
  logic                 copy_start;
  logic [COPY_LAST:0]   copy_phase_q;
  logic                 copy_read;
  logic                 copy_row_ready;
  logic [1:0]           copy_read_row;
  logic [1:0]           copy_lane_row;

  logic                 table_enable;
  logic                 table_write;
  logic [5:0]           table_addr;
  logic [255:0]         table_rdata;

  logic                 row_load;
  logic                 row_clk;
  logic [255:0]         row_q;

  // Request synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk      (clk),
    .rst      (rst),
    .async_in (cmd_req),
    .sync_out (req_sync)
  );

  // Hold-off after reset
  // A request seen just after a det_clk reset may belong to a command whose acknowledge the
  // ring node has already taken. Requests are ignored for 31 cycles, over three ring_clk
  // periods, so that such a request has fallen before the loader looks. Otherwise a second
  // acknowledge could reach the ring node after it has gone idle and be taken for the next command.
  // The sample port is held over the same cycles and one more, so that a copy that runs on
  // through the reset has ended, and a load that the ring node still requests holds the port,
  // before a sector can open.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count_q <= '0;
      port_settled_q <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count_q <= settle_count_q + 1'b1;
      end
      port_settled_q <= settled;
    end
  end

  assign settled   = &settle_count_q;
  assign accept    = (state_q == S_IDLE) & settled & req_sync;
  assign load_hold = zone_hold_q | ~port_settled_q;

  // Detector idle sample
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= split_idle & (&trace_idle);
    end
  end

  // Copy phases
  // A copy runs on through a det_clk reset, so the lanes never keep part of a zone. Its
  // reads of TARGET and SCALE stay safe, because the ring node holds them while it requests,
  // and a ring_clk reset outlasts the copy. The phases have no reset and shift out an
  // unknown power-up state within the hold-off.
  assign copy_start = ~rst & (state_q == S_DRAIN) & req_sync & idle_q
                      & (drain_count_q == DRAIN_W'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    copy_phase_q <= {copy_phase_q[COPY_LAST-1:0], copy_start};
  end

  // Rows are read in even phases and sent to lane 0, then lane 1
  assign copy_read      = copy_phase_q[0] | copy_phase_q[2] | copy_phase_q[4] | copy_phase_q[6];
  assign copy_row_ready = copy_phase_q[1] | copy_phase_q[3] | copy_phase_q[5] | copy_phase_q[7];
  assign copy_read_row  = {copy_phase_q[4] | copy_phase_q[6], copy_phase_q[2] | copy_phase_q[6]};
  assign copy_lane_row  = {copy_phase_q[5] | copy_phase_q[7], copy_phase_q[3] | copy_phase_q[7]};

  // Command sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= S_IDLE;
      cmd_ack       <= 1'b0;
      zone_hold_q   <= 1'b0;
      drain_count_q <= '0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (accept) begin
            state_q     <= S_START;
            zone_hold_q <= (cmd_op == OP_ZONE_LOAD);
          end
        end

        S_START: begin
          drain_count_q <= '0;
          case (op_q)
            OP_WRITE_ROW: state_q <= S_WRITE;
            OP_READ_ROW:  state_q <= S_READ;
            OP_ZONE_LOAD: state_q <= S_DRAIN;
            default: begin
              state_q <= S_ACK;
              cmd_ack <= 1'b1;
            end
          endcase
        end

        S_WRITE: begin
          state_q <= S_ACK;
          cmd_ack <= 1'b1;
        end

        S_READ: begin
          state_q <= S_CAPTURE;
        end

        S_CAPTURE: begin
          state_q <= S_ACK;
          cmd_ack <= 1'b1;
        end

        S_DRAIN: begin
          if (!req_sync) begin
            state_q     <= S_IDLE;
            zone_hold_q <= 1'b0;
          end else if (!idle_q) begin
            drain_count_q <= '0;
          end else if (copy_start) begin
            state_q <= S_COPY;
          end else begin
            drain_count_q <= drain_count_q + 1'b1;
          end
        end

        S_COPY: begin
          if (copy_phase_q[COPY_LAST]) begin
            state_q     <= S_ACK;
            cmd_ack     <= 1'b1;
            zone_hold_q <= 1'b0;
          end
        end

        S_ACK: begin
          if (!req_sync) begin
            state_q <= S_IDLE;
            cmd_ack <= 1'b0;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (accept) begin
      op_q <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      table_addr_q <= cmd_row;
    end else if (state_q == S_START) begin
      if (op_q == OP_ZONE_LOAD) begin
        table_addr_q <= {zone, 2'd0};
      end
    end
  end

  // Predictor table
  assign table_enable = (~rst & ((state_q == S_WRITE) | (state_q == S_READ))) | copy_read;
  assign table_write  = (state_q == S_WRITE);
  assign table_addr   = copy_read ? {table_addr_q[5:2], copy_read_row} : table_addr_q;

  sram_64x256 u_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (stage),
    .rdata  (table_rdata)
  );

  // Row register, shared by read-back and the lane copies
  assign row_load = (state_q == S_CAPTURE) | copy_row_ready;

  clk_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= table_rdata;
  end

  assign readback  = row_q;
  assign coef_data = row_q;

  // Lane copy strobes, without reset like the phases
  always_ff @(posedge clk) begin
    coef_we[0]   <= copy_row_ready;
    coef_we[1]   <= coef_we[0];
    target_we[0] <= copy_phase_q[1];
    target_we[1] <= target_we[0];
  end

  always_ff @(posedge clk) begin
    if (copy_row_ready) begin
      coef_row <= copy_lane_row;
    end
  end

  assign target_data = target;

  // LLR scales
  always_ff @(posedge clk) begin
    if (copy_phase_q[COPY_LAST]) begin
      scale_out <= scale;
    end
  end

endmodule
