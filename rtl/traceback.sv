// ============================================================================
// traceback.sv: survivor history, soft decode and LLR output
// ============================================================================

module traceback
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [4*2-1:0]       surv_pair,
  input  logic [4*2-1:0]       surv_parent,
  input  logic [1:0]           best_trace,
  input  logic [16*MW-1:0]     surv_delta,
  input  logic [4*MW-1:0]      start_vector,

  input  logic [15:0]          scale,

  output logic [1:0]           chunk_free,
  output logic [1:0]           block_sent,
  output logic                 idle,

  output logic                 llr_valid,
  input  logic                 llr_ready,
  output logic [31:0]          llr_data
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS      = 3;
  localparam int SLOT_W     = 3;
  localparam int BANK_W     = 2;
  localparam int ROW_W      = 5;
  localparam int CHUNK_W    = 4;
  localparam int MACRO_W    = 64;
  localparam int JOB_DEPTH  = 5;
  localparam int JOB_PTR_W  = 3;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PTR_W = 3;
  localparam int CREDIT_W   = 4;
  localparam int FREE_W     = 3;
  localparam int SCALE_W    = 8;
  localparam int MAG_W      = LLR_W - 1;
  localparam int PRODUCT_W  = MW + SCALE_W;
  localparam int TAG_W      = 4 + 7 + CHUNK_W + ROW_W;
  localparam int BEAT_W     = 32;
  localparam int ENTRY_W    = BEAT_W + 2;

  localparam logic [MAG_W-1:0]  MAG_MAX    = '1;
  localparam logic [ROW_W-1:0]  LAST_ROW   = '1;
  localparam logic [SLOT_W-1:0] FIRST_SLOT = 3'd0;
  localparam logic [SLOT_W-1:0] LAST_SLOT  = 3'd5;

  if (REC_W > HIST_W) begin : g_record_too_wide
    $error("traceback: a history record of %0d bits does not fit a %0d-bit row", REC_W, HIST_W);
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [SLOT_W-1:0] slot_after(input logic [SLOT_W-1:0] slot);
    return (slot == LAST_SLOT) ? FIRST_SLOT : slot + 3'd1;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_before(input logic [SLOT_W-1:0] slot);
    return (slot == FIRST_SLOT) ? LAST_SLOT : slot - 3'd1;
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [SLOT_W-1:0] slot);
    return slot[SLOT_W-1:1];
  endfunction

  function automatic logic [MAG_W-1:0] magnitude(input logic [PRODUCT_W-1:0] product);
    logic [PRODUCT_W-MW-1:0] shifted;
    shifted = product[PRODUCT_W-1:MW];
    return (shifted > (PRODUCT_W-MW)'(MAG_MAX)) ? MAG_MAX : shifted[MAG_W-1:0];
  endfunction

  function automatic logic [LLR_W-1:0] signed_llr(input logic bit_value, input logic [MAG_W-1:0] mag);
    logic [LLR_W-1:0] value;
    value = {1'b0, mag};
    return bit_value ? -value : value;
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic              in_valid;
  step_t             in_step;
  logic [4*2-1:0]    in_pair;
  logic [4*2-1:0]    in_parent;
  logic [1:0]        in_trace;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= step_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    in_step   <= step_in;
    in_pair   <= surv_pair;
    in_parent <= surv_parent;
    in_trace  <= best_trace;
  end

  // ==========================================================================
  // Step decode, chunk count and jobs
  // ==========================================================================

  logic               in_thread;
  logic               in_ecs_step;
  logic               in_flush;
  logic               in_row;
  logic [CHUNK_W-1:0] in_chunk;
  logic [ROW_W-1:0]   in_row_index;
  logic [SLOT_W-1:0]  chunk_slot [2];
  logic [SLOT_W-1:0]  in_slot_old;
  logic [SLOT_W-1:0]  in_slot_new;
  logic               in_job;
  logic               in_decode;

  assign in_thread    = in_step.thread;
  assign in_ecs_step  = in_valid && !in_step.flush;
  assign in_flush     = in_valid && in_step.flush;
  assign in_row       = (in_ecs_step && !in_step.first) || in_flush;
  assign in_chunk     = in_step.step[8:5];
  assign in_row_index = in_flush ? in_step.step[4:0] : in_step.step[4:0] - 5'd1;

  // Running chunk slot per thread
  assign in_slot_old = chunk_slot[in_thread];
  assign in_slot_new = in_step.chunk_start ? slot_after(in_slot_old) : in_slot_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_slot[0] <= LAST_SLOT;
      chunk_slot[1] <= LAST_SLOT;
    end else if (in_ecs_step) begin
      chunk_slot[in_thread] <= in_slot_new;
    end
  end

  // Kept chunk complete, or block's last chunk after its flush
  assign in_decode = (in_ecs_step && in_step.chunk_end && in_chunk >= 4'd2) || in_flush;

  // The warm-up chunk's free is queued as a job without rows, and the tail
  // chunk's free rides on the job of chunk 14, so frees leave in chunk order.
  // A free ahead of an unfinished job would let the sequencer's count admit
  // a chunk into the slot that the job still reads.
  assign in_job = in_decode || (in_ecs_step && in_step.chunk_end && in_chunk == 4'd1);

  // ==========================================================================
  // Held survivors of the previous step
  // ==========================================================================

  logic [4*2-1:0]   held_pair   [2];
  logic [4*2-1:0]   held_parent [2];
  logic [16*MW-1:0] held_delta  [2];

  always_ff @(posedge clk) begin
    if (in_ecs_step) begin
      held_pair[in_thread]   <= in_pair;
      held_parent[in_thread] <= in_parent;
      held_delta[in_thread]  <= surv_delta;
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  // A step's row is written in its thread's next slot, one step late, which
  // is the write timing that the bank schedule and the flush slot rely on.
  logic              s1_valid;
  logic              s1_thread;
  logic [SLOT_W-1:0] s1_slot;
  logic [ROW_W-1:0]  s1_row;
  logic [4*2-1:0]    s1_pair;
  logic [4*2-1:0]    s1_parent;
  logic [16*MW-1:0]  s1_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_row;
    end
  end

  always_ff @(posedge clk) begin
    s1_thread     <= in_thread;
    s1_slot       <= in_slot_old;
    s1_row        <= in_row_index;
    s1_pair       <= held_pair[in_thread];
    s1_parent     <= held_parent[in_thread];
    s1_delta      <= held_delta[in_thread];
  end

  logic [REC_W-1:0] record;

  // Group bests in slots 0 to 3 only
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      record[r*SURV_BITS+REC_P +: 2]       = s1_parent[r*2 +: 2];
      record[r*SURV_BITS+REC_D +: 2]       = s1_pair[r*2 +: 2];
      record[r*SURV_BITS+REC_DELTA +: 4*MW] = s1_delta[r*4*MW +: 4*MW];
    end
  end

  // ==========================================================================
  // Decode job queues
  // ==========================================================================

  typedef struct packed {
    logic               rows;
    logic               tail_free;
    logic               block_end;
    logic [4*MW-1:0]    vector;
    logic [1:0]         survivor;
    logic [ROW_W-1:0]   row;
    logic [SLOT_W-1:0]  slot;
    logic [CHUNK_W-1:0] chunk;
    logic [3:0]         sector;
    logic [6:0]         block;
  } job_t;

  job_t                 new_job;
  job_t                 job_entry   [2][JOB_DEPTH];
  logic [JOB_PTR_W-1:0] job_head    [2];
  logic [JOB_PTR_W-1:0] job_tail    [2];
  logic [JOB_PTR_W:0]   job_count   [2];
  logic                 job_started [2];
  logic [ROW_W-1:0]     job_cursor  [2];
  logic                 job_push    [2];
  logic                 job_pop     [2];

  assign new_job.rows      = in_decode;
  assign new_job.tail_free = in_step.last && !in_step.final_kept;
  assign new_job.block_end = in_flush || new_job.tail_free;
  assign new_job.vector    = start_vector;
  assign new_job.survivor  = in_flush ? '0 : in_trace;
  assign new_job.row       = in_flush ? in_step.step[4:0] : LAST_ROW;
  assign new_job.slot      = in_flush ? in_slot_old : slot_before(in_slot_new);
  assign new_job.chunk     = in_flush ? in_chunk : in_chunk - 4'd1;
  assign new_job.sector    = in_step.sector;
  assign new_job.block     = in_step.block;

  assign job_push[0] = in_job && !in_thread;
  assign job_push[1] = in_job && in_thread;

  // Job entries, each behind its own clock gate
  for (genvar t = 0; t < 2; t++) begin : g_job_thread
    for (genvar e = 0; e < JOB_DEPTH; e++) begin : g_job_entry
      logic entry_clk;
      job_t entry;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (job_push[t] && job_tail[t] == JOB_PTR_W'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= new_job;
      end

      assign job_entry[t][e] = entry;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        job_head[t]  <= '0;
        job_tail[t]  <= '0;
        job_count[t] <= '0;
      end else begin
        if (job_push[t]) begin
          job_tail[t] <= (job_tail[t] == JOB_PTR_W'(JOB_DEPTH - 1)) ? '0 : job_tail[t] + 1'b1;
        end
        if (job_pop[t]) begin
          job_head[t] <= (job_head[t] == JOB_PTR_W'(JOB_DEPTH - 1)) ? '0 : job_head[t] + 1'b1;
        end
        job_count[t] <= job_count[t] + (JOB_PTR_W+1)'(job_push[t]) - (JOB_PTR_W+1)'(job_pop[t]);
      end
    end
  end

  // ==========================================================================
  // Read choice
  // ==========================================================================

  // Cycle owner: a thread reads only in the cycles in which its rows are written
  logic read_thread;
  logic next_thread;

  assign next_thread = in_row ? in_thread : !read_thread;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_thread <= 1'b0;
    end else begin
      read_thread <= next_thread;
    end
  end

  // Candidate read, prepared a cycle ahead for the next cycle's owner. Its
  // queue last changed two cycles before, so the candidate is current.
  job_t             candidate;
  logic             candidate_valid;
  logic             candidate_started;
  logic [ROW_W-1:0] candidate_row;
  logic             candidate_last;
  job_t             head_job;
  logic [ROW_W-1:0] head_row;

  assign head_job = job_entry[next_thread][job_head[next_thread]];
  assign head_row = job_started[next_thread] ? job_cursor[next_thread] : head_job.row;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (job_count[next_thread] != '0) && (next_thread != read_thread);
    end
  end

  always_ff @(posedge clk) begin
    candidate         <= head_job;
    candidate_started <= job_started[next_thread];
    candidate_row     <= head_row;
    candidate_last    <= (head_row == '0);
  end

  // A flush job is queued after the candidate for its thread's write cycle
  // has been taken, so its first read follows the write of its row.
  logic [CREDIT_W-1:0] credit;
  logic                bank_written;
  logic                read_go;
  logic                skip;
  logic                finish;
  logic [1:0]          pop_frees;

  assign bank_written = s1_valid && bank_of(s1_slot) == bank_of(candidate.slot);
  assign read_go      = candidate_valid && candidate.rows && !bank_written && (credit != '0);
  assign skip         = candidate_valid && !candidate.rows;
  assign finish       = skip || (read_go && candidate_last);
  assign pop_frees    = (!skip && candidate.tail_free) ? 2'd2 : 2'd1;

  assign job_pop[0] = finish && !read_thread;
  assign job_pop[1] = finish && read_thread;

  for (genvar t = 0; t < 2; t++) begin : g_cursor
    always_ff @(posedge clk) begin
      if (rst) begin
        job_started[t] <= 1'b0;
      end else if (read_go && read_thread == 1'(t)) begin
        job_started[t] <= !candidate_last;
      end
    end

    always_ff @(posedge clk) begin
      if (read_go && read_thread == 1'(t)) begin
        job_cursor[t] <= candidate_row - 5'd1;
      end
    end
  end

  // ==========================================================================
  // History banks
  // ==========================================================================

  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [HIST_ADDR_W-1:0] bank_address [BANKS];
  logic [REC_W-1:0]       write_record;
  logic [HIST_W-1:0]      write_row;
  logic [HIST_W-1:0]      read_data [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b]  <= s1_valid && bank_of(s1_slot) == BANK_W'(b);
        bank_enable[b] <= (s1_valid && bank_of(s1_slot) == BANK_W'(b))
                          || (read_go && bank_of(candidate.slot) == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (s1_valid && bank_of(s1_slot) == BANK_W'(b)) begin
        bank_address[b] <= {s1_thread, s1_slot[0], s1_row};
      end else begin
        bank_address[b] <= {read_thread, candidate.slot[0], candidate_row};
      end
    end
    write_record <= record;
  end

  assign write_row = HIST_W'(write_record);

  sram_128x64 u_history_0_lo (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (write_row[MACRO_W-1:0]),
    .rdata  (read_data[0][MACRO_W-1:0])
  );

  sram_128x64 u_history_0_hi (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (write_row[HIST_W-1:MACRO_W]),
    .rdata  (read_data[0][HIST_W-1:MACRO_W])
  );

  sram_128x64 u_history_1_lo (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (write_row[MACRO_W-1:0]),
    .rdata  (read_data[1][MACRO_W-1:0])
  );

  sram_128x64 u_history_1_hi (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (write_row[HIST_W-1:MACRO_W]),
    .rdata  (read_data[1][HIST_W-1:MACRO_W])
  );

  sram_128x64 u_history_2_lo (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (write_row[MACRO_W-1:0]),
    .rdata  (read_data[2][MACRO_W-1:0])
  );

  sram_128x64 u_history_2_hi (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (write_row[HIST_W-1:MACRO_W]),
    .rdata  (read_data[2][HIST_W-1:MACRO_W])
  );

  // ==========================================================================
  // Read tracking
  // ==========================================================================

  logic               access_valid;
  logic [BANK_W-1:0]  access_bank;
  logic               access_thread;
  logic               access_first;
  logic               access_block_end;
  logic [1:0]         access_survivor;
  logic [4*MW-1:0]    access_vector;
  logic [TAG_W-1:0]   access_tag;

  logic               out_valid;
  logic [BANK_W-1:0]  out_bank;
  logic               out_thread;
  logic               out_first;
  logic               out_block_end;
  logic [1:0]         out_survivor;
  logic [4*MW-1:0]    out_vector;
  logic [TAG_W-1:0]   out_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      access_valid <= read_go;
      out_valid    <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank      <= bank_of(candidate.slot);
    access_thread    <= read_thread;
    access_first     <= !candidate_started;
    access_block_end <= candidate.block_end && candidate_last;
    access_survivor  <= candidate.survivor;
    access_vector    <= candidate.vector;
    access_tag       <= {candidate.sector, candidate.block, candidate.chunk, candidate_row};
    out_bank         <= access_bank;
    out_thread       <= access_thread;
    out_first        <= access_first;
    out_block_end    <= access_block_end;
    out_survivor     <= access_survivor;
    out_vector       <= access_vector;
    out_tag          <= access_tag;
  end

  // ==========================================================================
  // Row register
  // ==========================================================================

  // A thread's reads are at least two cycles apart, so its previous row has
  // left the backward pass by the time the next row is read out. The node
  // and vector are therefore chosen here, a cycle ahead of their use.
  logic [1:0]         path_survivor [2];
  logic [4*MW-1:0]    path_vector   [2];

  logic               row_valid;
  logic               row_thread;
  logic               row_block_end;
  logic [1:0]         row_node;
  logic [4*MW-1:0]    row_vector;
  logic [TAG_W-1:0]   row_tag;
  logic [REC_W-1:0]   row_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_thread    <= out_thread;
    row_block_end <= out_block_end;
    row_node      <= out_first ? out_survivor : path_survivor[out_thread];
    row_vector    <= out_first ? out_vector : path_vector[out_thread];
    row_tag       <= out_tag;
    row_record    <= read_data[out_bank][REC_W-1:0];
  end

  // ==========================================================================
  // Backward pass
  // ==========================================================================

  logic [SURV_BITS-1:0] path_entry;
  logic [MW-1:0]        margin_a;
  logic [MW-1:0]        margin_b;
  logic [4*MW-1:0]      next_vector;

  assign path_entry = row_record[32'(row_node)*SURV_BITS +: SURV_BITS];

  // Margins against the group bests with the other value of each bit
  always_comb begin
    logic [4*MW-1:0] other_a;
    logic [4*MW-1:0] other_b;
    for (int r = 0; r < 4; r++) begin
      other_a[r*MW +: MW] = row_vector[r*MW +: MW]
                            | {MW{row_record[r*SURV_BITS+REC_D+1] == path_entry[REC_D+1]}};
      other_b[r*MW +: MW] = row_vector[r*MW +: MW]
                            | {MW{row_record[r*SURV_BITS+REC_D] == path_entry[REC_D]}};
    end
    margin_a = least_gap(other_a);
    margin_b = least_gap(other_b);
  end

  // Vector over the previous step, through every group best's merge values
  always_comb begin
    logic [4*MW-1:0] through;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        through[r*MW +: MW] = gap_sum(row_vector[r*MW +: MW], row_record[r*SURV_BITS+REC_DELTA+p*MW +: MW]);
      end
      next_vector[p*MW +: MW] = least_gap(through);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      path_survivor[row_thread] <= path_entry[REC_P +: 2];
      path_vector[row_thread]   <= next_vector;
    end
  end

  logic             pick_valid;
  logic             pick_thread;
  logic             pick_block_end;
  logic [1:0]       pick_pair;
  logic [MW-1:0]    pick_margin_a;
  logic [MW-1:0]    pick_margin_b;
  logic [TAG_W-1:0] pick_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_thread    <= row_thread;
    pick_block_end <= row_block_end;
    pick_pair      <= path_entry[REC_D +: 2];
    pick_margin_a  <= margin_a;
    pick_margin_b  <= margin_b;
    pick_tag       <= row_tag;
  end

  // ==========================================================================
  // LLR scaling
  // ==========================================================================

  logic [PRODUCT_W-1:0] product_a;
  logic [PRODUCT_W-1:0] product_b;
  logic                 beat_valid;
  logic [ENTRY_W-1:0]   beat;

  assign product_a = PRODUCT_W'(pick_margin_a) * PRODUCT_W'(scale[7:0]);
  assign product_b = PRODUCT_W'(pick_margin_b) * PRODUCT_W'(scale[15:8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pick_valid;
    end
  end

  // Signs are applied after the FIFO, beside the port register. The two bits
  // above the beat mark the last beat of a block and its thread.
  always_ff @(posedge clk) begin
    beat <= {pick_thread, pick_block_end, pick_tag, pick_pair[0], magnitude(product_b), pick_pair[1],
             magnitude(product_a)};
  end

  // ==========================================================================
  // Output FIFO and port register
  // ==========================================================================

  logic [ENTRY_W-1:0]    fifo_entry [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_write_pointer;
  logic [FIFO_PTR_W-1:0] fifo_read_pointer;
  logic [FIFO_PTR_W:0]   fifo_count;
  logic [ENTRY_W-1:0]    fifo_head;
  logic                  port_load;
  logic                  port_block_end;
  logic                  port_thread;
  logic                  credit_return;

  assign fifo_head = fifo_entry[fifo_read_pointer];
  assign port_load = (fifo_count != '0) && (!llr_valid || llr_ready);

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && fifo_write_pointer == FIFO_PTR_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (port_load) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_PTR_W+1)'(beat_valid) - (FIFO_PTR_W+1)'(port_load);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_data  <= '0;
    end else if (port_load) begin
      llr_valid <= 1'b1;
      llr_data  <= {fifo_head[BEAT_W-1:2*LLR_W],
                    signed_llr(fifo_head[2*LLR_W-1], fifo_head[LLR_W +: MAG_W]),
                    signed_llr(fifo_head[LLR_W-1], fifo_head[0 +: MAG_W])};
    end else if (llr_ready) begin
      llr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_block_end <= fifo_head[BEAT_W];
      port_thread    <= fifo_head[BEAT_W+1];
    end
  end

  // Block sent, for the splitter's count of blocks in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      block_sent <= '0;
    end else begin
      block_sent[0] <= llr_valid && llr_ready && port_block_end && !port_thread;
      block_sent[1] <= llr_valid && llr_ready && port_block_end && port_thread;
    end
  end

  // Read credits: every read issued holds one FIFO entry until it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credit        <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credit_return <= port_load;
      credit        <= credit - CREDIT_W'(read_go) + CREDIT_W'(credit_return);
    end
  end

  // ==========================================================================
  // Chunk frees
  // ==========================================================================

  logic [FREE_W-1:0] free_count [2];

  for (genvar t = 0; t < 2; t++) begin : g_free
    logic [1:0] added;
    assign added = job_pop[t] ? pop_frees : 2'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        free_count[t] <= '0;
        chunk_free[t] <= 1'b0;
      end else begin
        free_count[t] <= free_count[t] + FREE_W'(added) - FREE_W'(free_count[t] != '0);
        chunk_free[t] <= (free_count[t] != '0);
      end
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !step_in.valid && !in_valid && !s1_valid
              && (job_count[0] == '0) && (job_count[1] == '0)
              && !access_valid && !out_valid && !row_valid && !pick_valid
              && (free_count[0] == '0) && (free_count[1] == '0);
    end
  end

endmodule
