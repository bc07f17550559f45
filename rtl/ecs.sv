// ============================================================================
// ecs.sv: expand-compare-select for one lane
// ============================================================================

module ecs
  import tdmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  step_t                step_in,
  input  logic [16*BM_W-1:0]   bm_in,

  output step_t                step_out,
  output logic [4*2-1:0]       surv_pair,
  output logic [4*2-1:0]       surv_parent,
  output logic [1:0]           best_trace,

  // One cycle behind step_out, in step with the traceback's input register
  output logic [16*MW-1:0]     surv_delta,
  output logic [4*MW-1:0]      start_vector
);

  localparam int PAIRS   = CAND * (CAND - 1) / 2;
  localparam int EXTRA   = M - 4;
  localparam int SPLIT   = (PM_W - 1) / 2;

  // Position of the pair (low, high), low < high, in the compare vector
  function automatic int pair_index(int low, int high);
    return low * CAND - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // Sign of low - high - 1, set when low beats high or ties with it
  // The magnitude compare is split in two halves to keep its depth low.
  function automatic logic ranks_ahead(logic [PM_W-1:0] low, logic [PM_W-1:0] high);
    logic greater;
    greater = (low[PM_W-2:SPLIT] > high[PM_W-2:SPLIT])
            | ((low[PM_W-2:SPLIT] == high[PM_W-2:SPLIT]) & (low[SPLIT-1:0] > high[SPLIT-1:0]));
    return (low[PM_W-1] == high[PM_W-1]) ^ greater;
  endfunction

  // Merge of two saturating thermometer counts
  function automatic logic [EXTRA-1:0] count_merge(logic [EXTRA-1:0] left, logic [EXTRA-1:0] right);
    logic [EXTRA-1:0] total;
    for (int k = 0; k < EXTRA; k++) begin
      total[k] = left[k] | right[k];
      for (int p = 1; p <= k; p++) begin
        total[k] = total[k] | (left[p-1] & right[k-p]);
      end
    end
    return total;
  endfunction

  // Saturating count of set bits as a balanced tree of thermometer codes
  function automatic logic [EXTRA-1:0] count_ones(logic [CAND-1:0] bits);
    logic [EXTRA-1:0] node [2*CAND];
    for (int k = 0; k < CAND; k++) begin
      node[CAND+k] = EXTRA'(bits[k]);
    end
    for (int k = CAND - 1; k >= 1; k--) begin
      node[k] = count_merge(node[2*k], node[2*k+1]);
    end
    return node[1];
  endfunction

  // ==========================================================================
  // Survivors
  // ==========================================================================

  // The two sets swap every cycle, so the current set always belongs to the
  // thread that owns the cycle. This relies on each thread stepping only in
  // cycles of one parity, and keeps the thread select out of stage A.
  // Parents and trace fields are kept for the group bests alone, which
  // always descend from slots 0 to 3.
  logic [PM_W-1:0] current_metric [M];
  logic [3:0]      current_pair   [M];
  logic [1:0]      current_parent [4];
  logic [1:0]      current_trace  [4];
  logic [PM_W-1:0] other_metric   [M];
  logic [3:0]      other_pair     [M];
  logic [1:0]      other_parent   [4];
  logic [1:0]      other_trace    [4];

  // ==========================================================================
  // Stage A: expand and compare
  // ==========================================================================

  logic [BM_W-1:0]  branch          [CAND];
  logic [PM_W-1:0]  held_candidate  [CAND];
  logic [PM_W-1:0]  start_candidate [CAND];
  logic [PM_W-1:0]  candidate       [CAND];
  logic [1:0]       carry_trace     [4];
  logic [PAIRS-1:0] beat;

  // Branch metric per candidate
  always_comb begin
    for (int i = 0; i < M; i++) begin
      for (int d = 0; d < 4; d++) begin
        branch[4*i+d] = '0;
        for (int e = 0; e < 4; e++) begin
          branch[4*i+d] = branch[4*i+d] | ({BM_W{current_pair[i][e]}} & bm_in[(4*e+d)*BM_W +: BM_W]);
        end
      end
    end
  end

  // Candidate metrics, block start chosen after the adders
  for (genvar j = 0; j < CAND; j++) begin : g_candidate
    assign held_candidate[j]  = current_metric[j/4] + PM_W'(branch[j]);
    assign start_candidate[j] = ((j/4 < 4) ? '0 : PM_EMPTY) + PM_W'(bm_in[(4*((j/4)%4)+j%4)*BM_W +: BM_W]);
    assign candidate[j]       = step_in.first ? start_candidate[j] : held_candidate[j];
  end

  // Trace field handed to the children
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (step_in.chunk_start) begin
        carry_trace[i] = 2'(i);
      end else if (step_in.first) begin
        carry_trace[i] = '0;
      end else begin
        carry_trace[i] = current_trace[i];
      end
    end
  end

  // Compare matrix, one comparator per pair
  // low - high - 1 is negative when low beats high, a tie included. It differs
  // from the signed difference rule only at a difference of exactly 2048,
  // which the candidate spread of 1,530 at most never reaches.
  for (genvar low = 0; low < CAND; low++) begin : g_low
    for (genvar high = low + 1; high < CAND; high++) begin : g_high
      assign beat[pair_index(low, high)] = ranks_ahead(candidate[low], candidate[high]);
    end
  end

  // ==========================================================================
  // Stage B registers
  // ==========================================================================

  step_t            step_b;
  logic [PM_W-1:0]  candidate_b [CAND];
  logic [PAIRS-1:0] beat_b;
  logic [1:0]       trace_b     [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_b.valid <= 1'b0;
    end else begin
      step_b.valid <= step_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    step_b.flush       <= step_in.flush;
    step_b.thread      <= step_in.thread;
    step_b.first       <= step_in.first;
    step_b.last        <= step_in.last;
    step_b.chunk_start <= step_in.chunk_start;
    step_b.chunk_end   <= step_in.chunk_end;
    step_b.final_kept  <= step_in.final_kept;
    step_b.step        <= step_in.step;
    step_b.sector      <= step_in.sector;
    step_b.block       <= step_in.block;
  end

  // Compare results load only for a step
  logic expand;
  logic expand_clk;

  assign expand = step_in.valid & !step_in.flush;

  clk_gate u_expand_gate (
    .clk         (clk),
    .enable      (expand),
    .test_enable (test_enable),
    .gated_clk   (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    for (int j = 0; j < CAND; j++) begin
      candidate_b[j] <= candidate[j];
    end
    beat_b <= beat;
    for (int i = 0; i < 4; i++) begin
      trace_b[i] <= carry_trace[i];
    end
  end

  // ==========================================================================
  // Stage B: rank and select
  // ==========================================================================

  logic [CAND-1:0]  beaten_by   [CAND];
  logic [CAND-1:0]  group_best;
  logic [CAND-1:0]  select      [M];
  logic [PM_W-1:0]  new_metric  [M];
  logic [3:0]       new_pair    [M];
  logic [3:0]       new_parent_hot [4];
  logic [1:0]       new_parent  [4];
  logic [1:0]       new_trace   [4];

  // Full matrix, beaten_by[j][k] when candidate k beats candidate j
  always_comb begin
    for (int j = 0; j < CAND; j++) begin
      for (int k = 0; k < CAND; k++) begin
        if (k < j) begin
          beaten_by[j][k] = beat_b[pair_index(k, j)];
        end else if (k > j) begin
          beaten_by[j][k] = !beat_b[pair_index(j, k)];
        end else begin
          beaten_by[j][k] = 1'b0;
        end
      end
    end
  end

  // Group bests
  always_comb begin
    for (int j = 0; j < CAND; j++) begin
      group_best[j] = 1'b1;
      for (int k = j % 4; k < CAND; k += 4) begin
        if (k != j) begin
          group_best[j] = group_best[j] & beaten_by[k][j];
        end
      end
    end
  end

  // One-hot selects by rank
  always_comb begin
    logic [3:0]       best_beaters;
    logic [1:0]       best_rank;
    logic [EXTRA-1:0] extra_rank;
    for (int j = 0; j < CAND; j++) begin
      for (int g = 0; g < 4; g++) begin
        best_beaters[g] = 1'b0;
        for (int k = g; k < CAND; k += 4) begin
          best_beaters[g] = best_beaters[g] | (group_best[k] & beaten_by[j][k]);
        end
      end
      best_beaters[j%4] = 1'b0;
      best_rank  = 2'(best_beaters[0]) + 2'(best_beaters[1]) + 2'(best_beaters[2]) + 2'(best_beaters[3]);
      extra_rank = count_ones(~group_best & beaten_by[j]);
      for (int r = 0; r < 4; r++) begin
        select[r][j] = group_best[j] & (best_rank == 2'(r));
      end
      for (int r = 4; r < M; r++) begin
        if (r == 4) begin
          select[r][j] = !group_best[j] & !extra_rank[0];
        end else begin
          select[r][j] = !group_best[j] & extra_rank[r-5] & !extra_rank[r-4];
        end
      end
    end
  end

  // New survivors
  always_comb begin
    for (int r = 0; r < M; r++) begin
      new_metric[r] = '0;
      for (int j = 0; j < CAND; j++) begin
        new_metric[r] = new_metric[r] | ({PM_W{select[r][j]}} & candidate_b[j]);
      end
      for (int d = 0; d < 4; d++) begin
        new_pair[r][d] = 1'b0;
        for (int i = 0; i < M; i++) begin
          new_pair[r][d] = new_pair[r][d] | select[r][4*i+d];
        end
      end
    end
  end

  // Parents and trace fields of the group bests
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      new_parent[r] = '0;
      new_trace[r]  = '0;
      for (int i = 0; i < 4; i++) begin
        new_parent_hot[r][i] = |select[r][4*i +: 4];
        new_parent[r]        = new_parent[r] | ({2{new_parent_hot[r][i]}} & 2'(i));
        new_trace[r]         = new_trace[r] | ({2{new_parent_hot[r][i]}} & trace_b[i]);
      end
    end
  end

  // ==========================================================================
  // Survivor update
  // ==========================================================================

  logic update;

  assign update = step_b.valid & !step_b.flush;

  always_ff @(posedge clk) begin
    for (int i = 0; i < M; i++) begin
      if (update) begin
        current_metric[i] <= new_metric[i];
        current_pair[i]   <= new_pair[i];
      end else begin
        current_metric[i] <= other_metric[i];
        current_pair[i]   <= other_pair[i];
      end
      other_metric[i] <= current_metric[i];
      other_pair[i]   <= current_pair[i];
    end
    for (int r = 0; r < 4; r++) begin
      if (update) begin
        current_parent[r] <= new_parent[r];
        current_trace[r]  <= new_trace[r];
      end else begin
        current_parent[r] <= other_parent[r];
        current_trace[r]  <= other_trace[r];
      end
      other_parent[r] <= current_parent[r];
      other_trace[r]  <= current_trace[r];
    end
  end

  // ==========================================================================
  // Merge stage 1: merge values of each group
  // ==========================================================================

  // Everything from here on reads the loop registers and never feeds them.

  logic [4*MW-1:0] group_delta [4];

  // Extension of each of slots 0 to 3 against the group's best
  // A group best always descends from slots 0 to 3, since an extension of a
  // later slot trails that of its own state's group best.
  always_comb begin
    logic [PM_W-1:0] best_metric;
    for (int d = 0; d < 4; d++) begin
      best_metric = '0;
      for (int i = 0; i < 4; i++) begin
        best_metric = best_metric | ({PM_W{group_best[4*i+d]}} & candidate_b[4*i+d]);
      end
      for (int i = 0; i < 4; i++) begin
        group_delta[d][i*MW +: MW] = saturate_gap(candidate_b[4*i+d] - best_metric);
      end
    end
  end

  logic            merge_clk;
  logic [4*MW-1:0] merge_delta [4];

  clk_gate u_merge_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int d = 0; d < 4; d++) begin
      merge_delta[d] <= group_delta[d];
    end
  end

  // ==========================================================================
  // Merge stage 2: window matrix
  // ==========================================================================

  logic [4*MW-1:0]  slot_delta    [4];
  logic [16*MW-1:0] window_thread [2];
  logic [4*MW-1:0]  window_now    [4];
  logic [4*MW-1:0]  next_window   [4];

  // Merge values by slot, through each group best's pair
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot_delta[r] = '0;
      for (int d = 0; d < 4; d++) begin
        slot_delta[r] = slot_delta[r] | ({4*MW{current_pair[r][d]}} & merge_delta[d]);
      end
    end
  end

  // Window rows of the thread that owns the output slot
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      window_now[r] = step_out.thread ? window_thread[1][r*4*MW +: 4*MW] : window_thread[0][r*4*MW +: 4*MW];
    end
  end

  // Chunk start: the merge values themselves; otherwise through every slot
  always_comb begin
    logic [4*MW-1:0] through;
    for (int r = 0; r < 4; r++) begin
      for (int a = 0; a < 4; a++) begin
        for (int i = 0; i < 4; i++) begin
          through[i*MW +: MW] = gap_sum(window_now[i][a*MW +: MW], slot_delta[r][i*MW +: MW]);
        end
        if (step_out.chunk_start) begin
          next_window[r][a*MW +: MW] = slot_delta[r][a*MW +: MW];
        end else begin
          next_window[r][a*MW +: MW] = least_gap(through);
        end
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_merge_thread
    logic            thread_clk;
    logic [4*MW-1:0] thread_window [4];

    clk_gate u_gate (
      .clk         (clk),
      .enable      (step_out.valid && !step_out.flush && step_out.thread == 1'(t)),
      .test_enable (test_enable),
      .gated_clk   (thread_clk)
    );

    always_ff @(posedge thread_clk) begin
      for (int r = 0; r < 4; r++) begin
        thread_window[r] <= next_window[r];
      end
    end

    assign window_thread[t] = {thread_window[3], thread_window[2], thread_window[1], thread_window[0]};
  end

  // ==========================================================================
  // Decode start vector
  // ==========================================================================

  logic            vector_clk;
  logic            vector_thread;
  logic            vector_flush;
  logic [3*MW-1:0] vector_gap;
  logic [4*MW-1:0] end_gap;
  logic [4*MW-1:0] window_end [4];

  clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (step_out.valid),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_thread <= step_out.thread;
    vector_flush  <= step_out.flush;
    for (int r = 0; r < 4; r++) begin
      surv_delta[r*4*MW +: 4*MW] <= slot_delta[r];
    end
    for (int s = 1; s < 4; s++) begin
      vector_gap[(s-1)*MW +: MW] <= saturate_gap(current_metric[s] - current_metric[0]);
    end
  end

  // Slot 0 is the best survivor, so its gap is 0 and takes no register
  assign end_gap = {vector_gap, MW'(0)};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      window_end[s] = vector_thread ? window_thread[1][s*4*MW +: 4*MW] : window_thread[0][s*4*MW +: 4*MW];
    end
  end

  // A chunk end takes every group best's window row behind its own gap; a
  // flush slot's group bests are the decode's own starting row.
  always_comb begin
    logic [4*MW-1:0] behind;
    for (int a = 0; a < 4; a++) begin
      behind[0 +: MW] = window_end[0][a*MW +: MW];
      for (int s = 1; s < 4; s++) begin
        behind[s*MW +: MW] = gap_sum(end_gap[s*MW +: MW], window_end[s][a*MW +: MW]);
      end
      if (vector_flush) begin
        start_vector[a*MW +: MW] = end_gap[a*MW +: MW];
      end else begin
        start_vector[a*MW +: MW] = least_gap(behind);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      step_out.valid <= 1'b0;
    end else begin
      step_out.valid <= step_b.valid;
    end
  end

  always_ff @(posedge clk) begin
    step_out.flush       <= step_b.flush;
    step_out.thread      <= step_b.thread;
    step_out.first       <= step_b.first;
    step_out.last        <= step_b.last;
    step_out.chunk_start <= step_b.chunk_start;
    step_out.chunk_end   <= step_b.chunk_end;
    step_out.final_kept  <= step_b.final_kept;
    step_out.step        <= step_b.step;
    step_out.sector      <= step_b.sector;
    step_out.block       <= step_b.block;
  end

  // Group bests of the thread that owns the output slot
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      surv_pair[r*2 +: 2]   = {current_pair[r][3] | current_pair[r][2], current_pair[r][3] | current_pair[r][1]};
      surv_parent[r*2 +: 2] = current_parent[r];
    end
  end

  assign best_trace = current_trace[0];

endmodule
