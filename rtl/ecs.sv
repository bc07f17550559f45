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
  output logic [M*PM_W-1:0]    surv_metric,
  output logic [M*2-1:0]       surv_pair,
  output logic [M*PW-1:0]      surv_parent,
  output logic [PW-1:0]        best_trace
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
  logic [PM_W-1:0] current_metric [M];
  logic [3:0]      current_pair   [M];
  logic [PW-1:0]   current_parent [M];
  logic [PW-1:0]   current_trace  [M];
  logic [PM_W-1:0] other_metric   [M];
  logic [3:0]      other_pair     [M];
  logic [PW-1:0]   other_parent   [M];
  logic [PW-1:0]   other_trace    [M];

  // ==========================================================================
  // Stage A: expand and compare
  // ==========================================================================

  logic [BM_W-1:0]  branch          [CAND];
  logic [PM_W-1:0]  held_candidate  [CAND];
  logic [PM_W-1:0]  start_candidate [CAND];
  logic [PM_W-1:0]  candidate       [CAND];
  logic [PW-1:0]    carry_trace     [M];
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
    for (int i = 0; i < M; i++) begin
      if (step_in.chunk_start) begin
        carry_trace[i] = PW'(i);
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
  logic [PW-1:0]    trace_b     [M];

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
    for (int i = 0; i < M; i++) begin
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
  logic [M-1:0]     new_parent_hot [M];
  logic [PW-1:0]    new_parent  [M];
  logic [PW-1:0]    new_trace   [M];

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
      new_parent[r] = '0;
      new_trace[r]  = '0;
      for (int j = 0; j < CAND; j++) begin
        new_metric[r] = new_metric[r] | ({PM_W{select[r][j]}} & candidate_b[j]);
      end
      for (int d = 0; d < 4; d++) begin
        new_pair[r][d] = 1'b0;
        for (int i = 0; i < M; i++) begin
          new_pair[r][d] = new_pair[r][d] | select[r][4*i+d];
        end
      end
      for (int i = 0; i < M; i++) begin
        new_parent_hot[r][i] = |select[r][4*i +: 4];
        new_parent[r]        = new_parent[r] | ({PW{new_parent_hot[r][i]}} & PW'(i));
        new_trace[r]         = new_trace[r] | ({PW{new_parent_hot[r][i]}} & trace_b[i]);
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
        current_parent[i] <= new_parent[i];
        current_trace[i]  <= new_trace[i];
      end else begin
        current_metric[i] <= other_metric[i];
        current_pair[i]   <= other_pair[i];
        current_parent[i] <= other_parent[i];
        current_trace[i]  <= other_trace[i];
      end
      other_metric[i] <= current_metric[i];
      other_pair[i]   <= current_pair[i];
      other_parent[i] <= current_parent[i];
      other_trace[i]  <= current_trace[i];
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

  // Survivors of the thread that owns the output slot
  always_comb begin
    for (int i = 0; i < M; i++) begin
      surv_metric[i*PM_W +: PM_W] = current_metric[i];
      surv_pair[i*2 +: 2]         = {current_pair[i][3] | current_pair[i][2], current_pair[i][3] | current_pair[i][1]};
      surv_parent[i*PW +: PW]     = current_parent[i];
    end
  end

  assign best_trace = current_trace[0];

endmodule
