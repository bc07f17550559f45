// ============================================================================
// ring_node.sv: register ring node and crossing registers
// ============================================================================

module ring_node
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  output logic                 cmd_req,
  output logic [1:0]           cmd_op,
  output logic [5:0]           cmd_row,
  output logic [3:0]           zone,
  output logic [255:0]         stage,
  output logic [63:0]          target,
  output logic [15:0]          scale,
  input  logic                 cmd_ack,
  input  logic [255:0]         readback
);

  localparam int STAGE_WORDS = 8;

  logic        beat;
  logic [7:0]  in_hop;
  logic        in_done;

  logic        data_beat_q;
  logic        frame_target_q;
  logic        frame_write_q;
  logic [15:0] frame_address_q;

  logic        ack_sync;
  logic        busy;
  logic        overrun_q;
  logic        cmd_lost_q;

  logic        address_status;
  logic        address_command;
  logic        address_zone;
  logic        address_target0;
  logic        address_target1;
  logic        address_scale;
  logic        address_stage;
  logic        address_guarded;
  logic [2:0]  stage_index;

  logic        access_write;
  logic        write_accept;
  logic        write_dropped;
  logic        command_dropped;
  logic        command_start;
  logic        copy_readback;

  logic [31:0] header_out;
  logic [31:0] read_value;
  logic [31:0] beat_out;

  logic [ID_REVISION_W-1:0] revision;
  logic [ID_REVISION_W-1:0] revision_high;

  logic [STAGE_WORDS-1:0] stage_enable;
  logic [STAGE_WORDS-1:0] stage_clk;
  logic [1:0]             target_enable;
  logic [1:0]             target_clk;

  // Beats seen outside reset
  assign beat    = ring_in_valid & ~rst;
  assign in_hop  = ring_in_data[31:24];
  assign in_done = ring_in_data[22];

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      data_beat_q    <= 1'b0;
      frame_target_q <= 1'b0;
    end else if (ring_in_valid) begin
      data_beat_q <= ~data_beat_q;
      if (!data_beat_q) begin
        frame_target_q <= ~in_done & (in_hop == 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !data_beat_q) begin
      frame_write_q   <= ring_in_data[23];
      frame_address_q <= ring_in_data[15:0];
    end
  end

  // Header update
  always_comb begin
    header_out = ring_in_data;
    if (!in_done) begin
      if (in_hop != 8'd0) begin
        header_out[31:24] = in_hop - 8'd1;
      end else begin
        header_out[22] = 1'b1;
      end
    end
  end

  // Address decode
  assign address_status  = (frame_address_q == RA_STATUS);
  assign address_command = (frame_address_q == RA_COMMAND);
  assign address_zone    = (frame_address_q == RA_ZONE);
  assign address_target0 = (frame_address_q == RA_TARGET0);
  assign address_target1 = (frame_address_q == RA_TARGET1);
  assign address_scale   = (frame_address_q == RA_SCALE);
  assign address_stage   = (frame_address_q[15:3] == RA_STAGE0[15:3]);
  assign stage_index     = frame_address_q[2:0];

  assign address_guarded = address_command | address_zone | address_target0 | address_target1 |
                           address_scale | address_stage;

  // Metal-programmable revision
  // Every bit has a tie-high and a tie-low cell, and reads the tie-low. A
  // metal-only change moves a bit's loads to its tie-high output. The keep
  // stops synthesis from merging or removing the unused cells.
  for (genvar bit_index = 0; bit_index < ID_REVISION_W; bit_index++) begin : g_revision
    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (revision_high[bit_index])
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (revision[bit_index])
    );
  end

  // Register read
  always_comb begin
    read_value = 32'd0;
    case (frame_address_q)
      RA_ID:      read_value = {ID_BLOCK, ID_VERSION, revision};
      RA_STATUS:  read_value = {29'd0, cmd_lost_q, overrun_q, busy};
      RA_COMMAND: read_value = {18'd0, cmd_row, 6'd0, cmd_op};
      RA_ZONE:    read_value = {28'd0, zone};
      RA_TARGET0: read_value = target[31:0];
      RA_TARGET1: read_value = target[63:32];
      RA_SCALE:   read_value = {16'd0, scale};
      default:    read_value = 32'd0;
    endcase
    if (address_stage) begin
      read_value = stage[32*stage_index +: 32];
    end
  end

  // Ring output stage
  always_comb begin
    beat_out = ring_in_data;
    if (ring_in_valid) begin
      if (!data_beat_q) begin
        beat_out = header_out;
      end else if (frame_target_q && !frame_write_q) begin
        beat_out = read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= beat_out;
    end
  end

  // Acknowledge synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk      (clk),
    .rst      (rst),
    .async_in (cmd_ack),
    .sync_out (ack_sync)
  );

  assign busy = cmd_req | ack_sync;

  // Register writes
  assign access_write    = beat & data_beat_q & frame_target_q & frame_write_q;
  assign write_accept    = access_write & ~busy;
  assign write_dropped   = access_write & busy & address_guarded;
  assign command_dropped = write_dropped & address_command;
  assign command_start   = write_accept & address_command & (ring_in_data[1:0] != 2'd0);
  assign copy_readback   = cmd_req & ack_sync & (cmd_op == OP_READ_ROW) & ~rst;

  // Status and request
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_q <= 1'b0;
    end else if (write_dropped) begin
      overrun_q <= 1'b1;
    end else if (access_write && address_status && ring_in_data[1]) begin
      overrun_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_lost_q <= 1'b0;
    end else if (command_dropped) begin
      cmd_lost_q <= 1'b1;
    end else if (access_write && address_status && ring_in_data[2]) begin
      cmd_lost_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_req <= 1'b0;
    end else if (command_start) begin
      cmd_req <= 1'b1;
    end else if (ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // Command, zone and scale
  always_ff @(posedge clk) begin
    if (write_accept && address_command) begin
      cmd_op  <= ring_in_data[1:0];
      cmd_row <= ring_in_data[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept && address_zone) begin
      zone <= ring_in_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept && address_scale) begin
      scale <= ring_in_data[15:0];
    end
  end

  // Target response words
  assign target_enable[0] = write_accept & address_target0;
  assign target_enable[1] = write_accept & address_target1;

  for (genvar word = 0; word < 2; word++) begin : g_target
    clk_gate u_target_gate (
      .clk         (clk),
      .enable      (target_enable[word]),
      .test_enable (test_enable),
      .gated_clk   (target_clk[word])
    );

    logic [31:0] word_q;

    always_ff @(posedge target_clk[word]) begin
      word_q <= ring_in_data;
    end

    assign target[32*word +: 32] = word_q;
  end

  // Staging words, written by the ring or by a row read
  for (genvar word = 0; word < STAGE_WORDS; word++) begin : g_stage
    assign stage_enable[word] = copy_readback |
                                (write_accept & address_stage & (stage_index == word));

    clk_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[word]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[word])
    );

    logic [31:0] word_q;

    always_ff @(posedge stage_clk[word]) begin
      if (copy_readback) begin
        word_q <= readback[32*word +: 32];
      end else begin
        word_q <= ring_in_data;
      end
    end

    assign stage[32*word +: 32] = word_q;
  end

endmodule
