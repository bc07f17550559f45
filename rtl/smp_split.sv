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
  input  logic [1:0]           lane0_block_sent,

  output step_t                lane1_step,
  output logic [31:0]          lane1_samples,
  input  logic [1:0]           lane1_chunk_free,
  input  logic [1:0]           lane1_block_sent
);

  // Buffer states
  localparam logic [1:0] BUFFER_FREE  = 2'd0;
  localparam logic [1:0] BUFFER_FILL  = 2'd1;
  localparam logic [1:0] BUFFER_READY = 2'd2;
  localparam logic [1:0] BUFFER_RUN   = 2'd3;

  // Word addresses within a block
  localparam logic [7:0] SPLIT_ADDR   = 8'(NEW_WORDS);
  localparam logic [7:0] BLOCK_LAST   = 8'(BLOCK_WORDS - 1);
  localparam logic [7:0] DISCARD_LAST = 8'(WARM_STEPS / 2 - 1);
  localparam logic [7:0] KEPT_LAST    = 8'(KEEP_END / 2 - 1);
  localparam logic [4:0] CHUNK_LAST   = 5'(CHUNK_STEPS - 1);

  // Sequencer limits
  localparam logic [2:0] LAG_LIMIT    = 3'd4;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // Blocks in flight per context: decoded, running and buffered
  localparam logic [1:0] FLIGHT_LIMIT = 2'd3;

  // Buffer of a block number
  function automatic logic [2:0] buffer_of(input logic [2:0] block_number);
    return {block_number[1:0], block_number[2]};
  endfunction

  // ==========================================================================
  // Input register and word buffer
  // ==========================================================================

  logic        in_valid_q;
  logic        in_first_q;
  logic        in_last_q;
  logic [31:0] in_data_q;
  logic        ready_q;

  logic [33:0] fifo_entry [4];
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic [2:0]  fifo_write_slot;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        pop;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= smp_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= smp_first;
    in_last_q  <= smp_last;
    in_data_q  <= smp_data;
  end

  // The ready flop clears one cycle after the reset acts, so the reset also
  // gates the pin to take no word while the splitter is in reset.
  assign smp_ready = ready_q & ~rst;

  // Word buffer
  // Entry 0 is always the oldest word, so the word that is taken comes
  // straight from a register.
  assign fifo_count_next = fifo_count + 3'(in_valid_q) - 3'(pop);
  assign fifo_write_slot = fifo_count - 3'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (in_valid_q & (fifo_write_slot == 3'(i))) begin
        fifo_entry[i] <= {in_last_q, in_first_q, in_data_q};
      end else if (pop & (i < 3)) begin
        fifo_entry[i] <= fifo_entry[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  // Write data copies
  // Each context's buffer pair gets its own copy of the head word, so one
  // register does not drive all eight macros across the west band. The keep
  // attribute stops synthesis from merging the equal copies.
  (* keep *) logic [31:0] pair_data [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (in_valid_q & (fifo_write_slot == 3'd0)) begin
        pair_data[p] <= in_data_q;
      end else if (pop) begin
        pair_data[p] <= fifo_entry[1][31:0];
      end
    end
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_last  = fifo_entry[0][33];
  assign head_first = fifo_entry[0][32];

  // ==========================================================================
  // Sector framing and block filling
  // ==========================================================================

  logic [1:0]  buffer_state [8];

  logic        sector_open;
  logic [3:0]  sector_number;
  logic [7:0]  fill_addr;
  logic [2:0]  next_block;
  logic [2:0]  newest_block;
  logic [2:0]  older_block;
  logic        overlap_open;
  logic [6:0]  newest_index;
  logic [6:0]  older_index;

  logic        opening;
  logic [2:0]  open_buffer;
  logic        open_free;
  logic        take;
  logic [7:0]  newest_addr;
  logic [7:0]  older_addr;
  logic        overlap_word;
  logic [2:0]  word_newest;
  logic [2:0]  word_older;
  logic [6:0]  word_newest_index;
  logic [6:0]  word_older_index;
  logic [3:0]  word_sector;
  logic        close_older;
  logic        close_newest;
  logic        discard_newest;

  logic [3:0]  sent_q;
  logic [1:0]  flight_count  [4];
  logic [3:0]  flight_sector [4][3];
  logic [3:0]  flight_push;
  logic [3:0]  flight_drop;
  logic        open_room;

  // Word acceptance
  // No block opens while its context already has three blocks in flight.
  // Every word in the buffer was taken at the port, where a zone load stops
  // new sectors, so a first word here belongs to a sector that the load
  // waits for.
  assign opening     = sector_open ? (fill_addr == SPLIT_ADDR) : head_first;
  assign open_buffer = buffer_of(next_block);
  assign open_free   = buffer_state[open_buffer] == BUFFER_FREE;
  assign open_room   = flight_count[next_block[1:0]] != FLIGHT_LIMIT;
  assign pop         = head_valid & (~opening | (open_free & open_room));
  assign take        = pop & (sector_open | head_first);

  // Word placement
  assign newest_addr       = opening ? 8'd0 : fill_addr;
  assign older_addr        = SPLIT_ADDR | 8'(fill_addr[4:0]);
  assign overlap_word      = sector_open & (opening | overlap_open);
  assign word_newest       = opening ? next_block : newest_block;
  assign word_older        = opening ? newest_block : older_block;
  assign word_older_index  = opening ? newest_index : older_index;
  assign word_sector       = sector_open ? sector_number : sector_number + 4'd1;

  always_comb begin
    if (!sector_open) begin
      word_newest_index = 7'd0;
    end else if (opening) begin
      word_newest_index = newest_index + 7'd1;
    end else begin
      word_newest_index = newest_index;
    end
  end

  // Block closing
  assign close_older      = overlap_word & (head_last | (older_addr == BLOCK_LAST));
  assign close_newest     = head_last;
  assign discard_newest   = newest_addr <= DISCARD_LAST;

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_open   <= 1'b0;
      sector_number <= '1;
      fill_addr     <= '0;
      next_block    <= '0;
      newest_block  <= '0;
      older_block   <= '0;
      overlap_open  <= 1'b0;
    end else if (take) begin
      sector_open   <= ~head_last;
      sector_number <= word_sector;
      fill_addr     <= newest_addr + 8'd1;
      newest_block  <= word_newest;
      older_block   <= word_older;
      overlap_open  <= overlap_word & ~close_older;
      // A discarded block gives its number to the next one
      if (head_last & discard_newest) begin
        next_block <= word_newest;
      end else if (opening) begin
        next_block <= next_block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      newest_index <= word_newest_index;
      older_index  <= word_older_index;
    end
  end

  // ==========================================================================
  // Blocks in flight
  // ==========================================================================

  // Block sent
  // Context 2t + l is thread t of lane l, as for the chunk frees. A block
  // leaves the count when its last beat is taken at the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= '0;
    end else begin
      sent_q <= {lane1_block_sent[1], lane0_block_sent[1], lane1_block_sent[0], lane0_block_sent[0]};
    end
  end

  // A block counts from its first word. One that its sector discards leaves
  // the count at once, and one that opens on its sector's last word never
  // enters it.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      flight_push[c] = take & opening & ~head_last & (next_block[1:0] == 2'(c));
      flight_drop[c] = take & close_newest & discard_newest & ~opening & (newest_block[1:0] == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        flight_count[c] <= '0;
      end else begin
        flight_count[c] <= flight_count[c] + 2'(flight_push[c]) - 2'(sent_q[c]) - 2'(flight_drop[c]);
      end
    end
  end

  // Sector numbers in flight, oldest first
  // A context sends its blocks in order, so a sent block is always entry 0.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 3; i++) begin
        if (flight_push[c] & (flight_count[c] - 2'(sent_q[c]) == 2'(i))) begin
          flight_sector[c][i] <= word_sector;
        end else if (sent_q[c] & (i < 2)) begin
          flight_sector[c][i] <= flight_sector[c][(i + 1) % 3];
        end
      end
    end
  end

  // ==========================================================================
  // Step sequencer
  // ==========================================================================

  logic       parity;
  logic [3:0] free_q;

  logic [3:0] running;
  logic [3:0] flush_pending;
  logic [3:0] next_half;
  logic [3:0] run_half;
  logic [3:0] run_final;
  logic [8:0] step_count [4];
  logic [7:0] run_last   [4];
  logic [3:0] run_sector [4];
  logic [6:0] run_index  [4];
  logic [2:0] lag        [4];

  logic [7:0] closed_last   [4];
  logic [3:0] closed_sector [4];
  logic [6:0] closed_index  [4];

  logic [3:0] slot;
  logic [3:0] chunk_first;
  logic [3:0] chunk_last;
  logic [3:0] step_is_last;
  logic [3:0] issue_step;
  logic [3:0] issue_flush;
  logic [3:0] done;
  logic [3:0] closed_ready;
  logic [3:0] free_after;
  logic [3:0] flush_after;
  logic [3:0] promote;
  step_t [3:0] context_step;

  // Thread parity
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // Chunk frees
  // Context 2t + l is thread t of lane l. The frees cross the die from the
  // traceback, so they are registered here and the lag count runs late.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '0;
    end else begin
      free_q <= {lane1_chunk_free[1], lane0_chunk_free[1], lane1_chunk_free[0], lane0_chunk_free[0]};
    end
  end

  // Slot decisions
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot[c]         = parity == 1'(c / 2);
      chunk_first[c]  = step_count[c][4:0] == 5'd0;
      chunk_last[c]   = step_count[c][4:0] == CHUNK_LAST;
      step_is_last[c] = step_count[c] == {run_last[c], 1'b1};
      issue_step[c]   = slot[c] & running[c] & (~chunk_first[c] | (lag[c] <= LAG_LIMIT));
      issue_flush[c]  = slot[c] & flush_pending[c];
      done[c]         = issue_step[c] & step_is_last[c];
      closed_ready[c] = buffer_state[2 * c + int'(next_half[c])] == BUFFER_READY;
      free_after[c]   = ~running[c] | done[c];
      flush_after[c]  = (flush_pending[c] & ~issue_flush[c]) | (done[c] & run_final[c]);
      promote[c]      = free_after[c] & ~flush_after[c] & closed_ready[c];
    end
  end

  // Context control
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= '0;
      flush_pending <= '0;
      next_half     <= '0;
      for (int c = 0; c < 4; c++) begin
        lag[c] <= '0;
      end
    end else begin
      flush_pending <= flush_after;
      for (int c = 0; c < 4; c++) begin
        lag[c] <= lag[c] + 3'(issue_step[c] & chunk_first[c]) - 3'(free_q[c]);
        if (promote[c]) begin
          running[c]   <= 1'b1;
          next_half[c] <= ~next_half[c];
        end else if (done[c]) begin
          running[c] <= 1'b0;
        end
      end
    end
  end

  // Running block
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (promote[c]) begin
        step_count[c] <= '0;
        run_last[c]   <= closed_last[c];
        run_sector[c] <= closed_sector[c];
        run_index[c]  <= closed_index[c];
        run_final[c]  <= closed_last[c] <= KEPT_LAST;
        run_half[c]   <= next_half[c];
      end else if (issue_step[c]) begin
        step_count[c] <= step_count[c] + 9'd1;
      end
    end
  end

  // Closed block waiting for its context
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (take & close_older & (word_older[1:0] == 2'(c))) begin
        closed_last[c]   <= older_addr;
        closed_sector[c] <= sector_number;
        closed_index[c]  <= word_older_index;
      end else if (take & close_newest & ~discard_newest & (word_newest[1:0] == 2'(c))) begin
        closed_last[c]   <= newest_addr;
        closed_sector[c] <= word_sector;
        closed_index[c]  <= word_newest_index;
      end
    end
  end

  // Slot descriptors
  for (genvar c = 0; c < 4; c++) begin : g_context
    step_t descriptor;

    always_comb begin
      descriptor             = '0;
      descriptor.valid       = issue_step[c] | issue_flush[c];
      descriptor.flush       = issue_flush[c];
      descriptor.thread      = 1'(c / 2);
      descriptor.first       = issue_step[c] & (step_count[c] == 9'd0);
      descriptor.last        = issue_step[c] & step_is_last[c];
      descriptor.chunk_start = issue_step[c] & chunk_first[c];
      descriptor.chunk_end   = issue_step[c] & (chunk_last[c] | step_is_last[c]);
      descriptor.final_kept  = run_final[c];
      descriptor.step        = issue_flush[c] ? {run_last[c], 1'b1} : step_count[c];
      descriptor.sector      = run_sector[c];
      descriptor.block       = run_index[c];
    end

    assign context_step[c] = descriptor;
  end

  // ==========================================================================
  // Buffer states and macros
  // ==========================================================================

  logic        buffer_enable [8];
  logic        buffer_write  [8];
  logic [7:0]  buffer_addr   [8];
  logic [31:0] buffer_rdata  [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        buffer_state[i] <= BUFFER_FREE;
      end else if (done[i / 2] & (run_half[i / 2] == 1'(i % 2))) begin
        buffer_state[i] <= BUFFER_FREE;
      end else if (promote[i / 2] & (next_half[i / 2] == 1'(i % 2))) begin
        buffer_state[i] <= BUFFER_RUN;
      end else if (take & close_newest & (buffer_of(word_newest) == 3'(i))) begin
        buffer_state[i] <= discard_newest ? BUFFER_FREE : BUFFER_READY;
      end else if (take & close_older & (buffer_of(word_older) == 3'(i))) begin
        buffer_state[i] <= BUFFER_READY;
      end else if (take & opening & (open_buffer == 3'(i))) begin
        buffer_state[i] <= BUFFER_FILL;
      end
    end
  end

  // Buffer ports
  // A buffer is either filled or read, never both, so the address select
  // follows its state. An overlap word writes two buffers in one cycle.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic role_newest;
      logic role_older;
      logic role_open;
      logic read;
      role_newest      = sector_open & (buffer_of(newest_block) == 3'(i));
      role_older       = overlap_open & (buffer_of(older_block) == 3'(i));
      role_open        = opening & (open_buffer == 3'(i));
      read             = issue_step[i / 2] & (run_half[i / 2] == 1'(i % 2));
      buffer_write[i]  = take & (role_newest | role_older | role_open);
      buffer_enable[i] = buffer_write[i] | read;
      if (buffer_state[i] == BUFFER_RUN) begin
        buffer_addr[i] = step_count[i / 2][8:1];
      end else if (role_newest) begin
        buffer_addr[i] = fill_addr;
      end else if (role_older) begin
        buffer_addr[i] = older_addr;
      end else begin
        buffer_addr[i] = 8'd0;
      end
    end
  end

  sram_256x32 u_buffer_0 (
    .clk    (clk),
    .enable (buffer_enable[0]),
    .write  (buffer_write[0]),
    .addr   (buffer_addr[0]),
    .wdata  (pair_data[0]),
    .rdata  (buffer_rdata[0])
  );

  sram_256x32 u_buffer_1 (
    .clk    (clk),
    .enable (buffer_enable[1]),
    .write  (buffer_write[1]),
    .addr   (buffer_addr[1]),
    .wdata  (pair_data[0]),
    .rdata  (buffer_rdata[1])
  );

  sram_256x32 u_buffer_2 (
    .clk    (clk),
    .enable (buffer_enable[2]),
    .write  (buffer_write[2]),
    .addr   (buffer_addr[2]),
    .wdata  (pair_data[1]),
    .rdata  (buffer_rdata[2])
  );

  sram_256x32 u_buffer_3 (
    .clk    (clk),
    .enable (buffer_enable[3]),
    .write  (buffer_write[3]),
    .addr   (buffer_addr[3]),
    .wdata  (pair_data[1]),
    .rdata  (buffer_rdata[3])
  );

  sram_256x32 u_buffer_4 (
    .clk    (clk),
    .enable (buffer_enable[4]),
    .write  (buffer_write[4]),
    .addr   (buffer_addr[4]),
    .wdata  (pair_data[2]),
    .rdata  (buffer_rdata[4])
  );

  sram_256x32 u_buffer_5 (
    .clk    (clk),
    .enable (buffer_enable[5]),
    .write  (buffer_write[5]),
    .addr   (buffer_addr[5]),
    .wdata  (pair_data[2]),
    .rdata  (buffer_rdata[5])
  );

  sram_256x32 u_buffer_6 (
    .clk    (clk),
    .enable (buffer_enable[6]),
    .write  (buffer_write[6]),
    .addr   (buffer_addr[6]),
    .wdata  (pair_data[3]),
    .rdata  (buffer_rdata[6])
  );

  sram_256x32 u_buffer_7 (
    .clk    (clk),
    .enable (buffer_enable[7]),
    .write  (buffer_write[7]),
    .addr   (buffer_addr[7]),
    .wdata  (pair_data[3]),
    .rdata  (buffer_rdata[7])
  );

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  step_t [1:0] lane_step;
  logic [31:0] lane_samples [2];
  logic [1:0]  lane_busy;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    step_t       selected;
    step_t       issue_q;
    logic        issue_half_q;
    step_t       read_q;
    logic [31:0] read_samples_q;
    step_t       lane_q;
    logic [31:0] lane_samples_q;
    logic [15:0] held [2];
    logic [31:0] word;
    logic [15:0] previous;
    logic [31:0] samples;

    assign selected = parity ? context_step[l + 2] : context_step[l];

    // Issue register
    // Only the valid bit has a reset, because a bubble loads a zero descriptor.
    always_ff @(posedge clk) begin
      if (selected.valid) begin
        issue_q <= selected;
      end else begin
        issue_q <= '0;
      end
      if (rst) begin
        issue_q.valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      issue_half_q <= parity ? run_half[l + 2] : run_half[l];
    end

    // Sample assembly
    // Word i holds steps 2i and 2i + 1. An even step takes its previous
    // samples from the odd step before it, kept per context.
    assign word     = buffer_rdata[{issue_q.thread, 1'(l), issue_half_q}];
    assign previous = held[issue_q.thread];

    always_comb begin
      if (issue_q.step[0]) begin
        samples = {word[23:16], word[7:0], word[31:24], word[15:8]};
      end else if (issue_q.first) begin
        samples = {16'd0, word[23:16], word[7:0]};
      end else begin
        samples = {previous, word[23:16], word[7:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (issue_q.valid & ~issue_q.flush & issue_q.step[0]) begin
        held[issue_q.thread] <= {word[31:24], word[15:8]};
      end
    end

    // Register beside the buffers
    always_ff @(posedge clk) begin
      read_q         <= issue_q;
      read_samples_q <= samples;
      if (rst) begin
        read_q.valid <= 1'b0;
      end
    end

    // Register beside the lanes
    always_ff @(posedge clk) begin
      lane_q         <= read_q;
      lane_samples_q <= read_samples_q;
      if (rst) begin
        lane_q.valid <= 1'b0;
      end
    end

    assign lane_step[l]    = lane_q;
    assign lane_samples[l] = lane_samples_q;
    assign lane_busy[l]    = issue_q.valid | read_q.valid | lane_q.valid;
  end

  assign lane0_step    = lane_step[0];
  assign lane0_samples = lane_samples[0];
  assign lane1_step    = lane_step[1];
  assign lane1_samples = lane_samples[1];

  // ==========================================================================
  // Ready and idle
  // ==========================================================================

  logic [3:0] drain_count;
  logic       buffers_free;
  logic       accept;
  logic       port_open;
  logic       port_open_next;
  logic [3:0] port_number;
  logic       number_busy;
  logic       single_word;

  // Port framing
  // The framing is followed at the port as well, ahead of the word buffer, so
  // that smp_ready is already low when the first word of a sector arrives
  // whose number an earlier sector still holds in flight. A sector opens for
  // a zone load at the port too, since its first word may wait in the input
  // register or the buffer.
  assign accept         = smp_valid & smp_ready;
  assign port_open_next = accept ? (port_open | smp_first) & ~smp_last : port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open   <= 1'b0;
      port_number <= '1;
    end else begin
      port_open <= port_open_next;
      if (accept & smp_first & ~port_open) begin
        port_number <= port_number + 4'd1;
      end
    end
  end

  always_comb begin
    number_busy = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 3; i++) begin
        if ((flight_count[c] > 2'(i)) & (flight_sector[c][i] == port_number + 4'd1)) begin
          number_busy = 1'b1;
        end
      end
    end
  end

  // A one-word sector moves the number on before number_busy can see it, so
  // ready falls for one cycle after it.
  assign single_word = accept & smp_first & smp_last & ~port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (fifo_count_next <= 3'd2) & ~(load_hold & ~port_open_next)
                 & ~(~port_open_next & number_busy) & ~single_word;
    end
  end

  // Lane drain
  // Idle stays low until the last slot has passed the branch-metric and ECS
  // stages, where the traceback's own idle takes over, so a zone load never
  // changes coefficients under a step in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (lane_step[0].valid | lane_step[1].valid) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  always_comb begin
    buffers_free = 1'b1;
    for (int i = 0; i < 8; i++) begin
      buffers_free = buffers_free & (buffer_state[i] == BUFFER_FREE);
    end
  end

  assign idle = ~port_open & ~in_valid_q & (fifo_count == 3'd0) & buffers_free & ~(|lane_busy)
                & (drain_count == 4'd0);

endmodule
