// ============================================================================
// soft_window.sv: LLR change against the merge window length
// ============================================================================

package soft_window_pkg;

  import tdmr_pkg::*;
  import tdmr_ref_pkg::*;

  localparam int LONGEST = 96;
  localparam int SHOWN   = 64;

  class window_model extends tdmr_ref;

    logic [PM_W-1:0] step_metric [BLOCK_STEPS][M];
    longint          changed     [SHOWN + 1];
    longint          changed_design;
    longint          llr_count;
    longint          compared;
    longint          mismatched;
    int              first_decision;

    function new();
      super.new();
      foreach (changed[w])
        changed[w] = 0;
      changed_design = 0;
      llr_count      = 0;
      compared       = 0;
      mismatched     = 0;
    endfunction

    virtual function void step_done(int step);
      if (step == 0)
        first_decision = decisions.size();
      step_metric[step] = surv_metric;
    endfunction

    // Every window on the path that the block's last step decides
    virtual function void block_done();
      int            node [BLOCK_STEPS];
      logic [MW-1:0] margin_a [BLOCK_STEPS][LONGEST + 1];
      logic [MW-1:0] margin_b [BLOCK_STEPS][LONGEST + 1];
      logic [MW-1:0] vector [4];
      logic [MW-1:0] row_a;
      logic [MW-1:0] row_b;
      logic [1:0]    pair;
      int            depth;

      // Decided path
      node[block_length - 1] = 0;
      for (int k = block_length - 1; k > 0; k--)
        node[k - 1] = int'(history_parent[k][node[k]]);

      // Backward pass from each end step
      for (int last = WARM_STEPS + 1; last < block_length; last++) begin
        for (int s = 0; s < 4; s++)
          vector[s] = gap(step_metric[last][s], step_metric[last][node[last]]);
        for (int k = last; k >= WARM_STEPS && k >= last - LONGEST; k--) begin
          backward_row(k, node[k], vector, row_a, row_b);
          margin_a[k][last - k] = row_a;
          margin_b[k][last - k] = row_b;
        end
      end

      // Released margins against the backward pass over the same depth,
      // where the job started on the decided path's node
      for (int i = first_decision; i < decisions.size(); i++) begin
        int k;
        k     = decisions[i].sector_step - NEW_STEPS * ((decisions[i].sector_step - WARM_STEPS) / NEW_STEPS);
        depth = (k / CHUNK_STEPS == (block_length - 1) / CHUNK_STEPS) ? block_length - 1 - k
                                                                      : CHUNK_STEPS * (k / CHUNK_STEPS + 2) - 1 - k;
        if (depth <= LONGEST && k + depth < block_length && node[k + depth] == 0) begin
          compared++;
          if (decisions[i].margin_a != margin_a[k][depth] || decisions[i].margin_b != margin_b[k][depth])
            mismatched++;
        end
      end

      // LLRs of each window against the longest
      for (int k = WARM_STEPS; k < KEEP_END && k + LONGEST < block_length; k++) begin
        pair  = history_pair[k][node[k]];
        depth = CHUNK_STEPS * (k / CHUNK_STEPS + 2) - 1 - k;
        llr_count += 2;
        for (int w = 1; w <= SHOWN; w++)
          changed[w] += (llr(pair[1], margin_a[k][w], scale[7:0]) != llr(pair[1], margin_a[k][LONGEST], scale[7:0]))
                      + (llr(pair[0], margin_b[k][w], scale[15:8]) != llr(pair[0], margin_b[k][LONGEST], scale[15:8]));
        changed_design += (llr(pair[1], margin_a[k][depth], scale[7:0]) != llr(pair[1], margin_a[k][LONGEST], scale[7:0]))
                        + (llr(pair[0], margin_b[k][depth], scale[15:8]) != llr(pair[0], margin_b[k][LONGEST], scale[15:8]));
      end
    endfunction

  endclass

endpackage

module soft_window;

  import tdmr_pkg::*;
  import tdmr_ref_pkg::*;
  import soft_window_pkg::*;

  // Channel and coefficients of the bench's workload
  localparam int TAPS [2][4]  = '{'{36, 18, 10, 5}, '{10, 5, 36, 18}};
  localparam int NOISE [4]    = '{8, 14, 20, 28};
  localparam int SECTORS      = 20;
  localparam int SECTOR_STEPS = 4480;

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int clamp_sample(int value);
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  function automatic int channel_sample(int reader, bit a_now, bit a_last, bit b_now, bit b_last);
    return TAPS[reader][0] * (a_now ? 1 : -1) + TAPS[reader][1] * (a_last ? 1 : -1)
         + TAPS[reader][2] * (b_now ? 1 : -1) + TAPS[reader][3] * (b_last ? 1 : -1);
  endfunction

  function automatic logic [31:0] taps(int h0a, int h1a, int h0b, int h1b);
    return {8'(h1b), 8'(h0b), 8'(h1a), 8'(h0a)};
  endfunction

  function automatic logic [255:0] plain_row();
    logic [255:0] row;
    for (int i = 0; i < 8; i++) begin
      row[32 * i +: 32]      = random_word();
      row[32 * i +: 8]       = 8'(random_range(-20, 20));
      row[32 * i + 8 +: 8]   = 8'(random_range(0, 12));
      row[32 * i + 16 +: 2]  = 2'(random_range(1, 3));
    end
    return row;
  endfunction

  // Random bits through the channel with uniform noise and rare bursts
  function automatic void noisy_words(int noise, ref logic [31:0] words [$]);
    int y0 [$];
    int y1 [$];
    bit a_last = random_word() % 2;
    bit b_last = random_word() % 2;
    for (int k = 0; k < SECTOR_STEPS; k++) begin
      bit a     = random_word() % 2;
      bit b     = random_word() % 2;
      int burst = (random_word() % 64 == 0) ? 3 : 1;
      y0.push_back(clamp_sample(channel_sample(0, a, a_last, b, b_last) + burst * random_range(-noise, noise)));
      y1.push_back(clamp_sample(channel_sample(1, a, a_last, b, b_last) + burst * random_range(-noise, noise)));
      a_last = a;
      b_last = b;
    end
    words.delete();
    for (int i = 0; i < SECTOR_STEPS / 2; i++)
      words.push_back({8'(y1[2 * i + 1]), 8'(y1[2 * i]), 8'(y0[2 * i + 1]), 8'(y0[2 * i])});
  endfunction

  initial begin
    window_model model;
    logic [31:0] words [$];
    ref_beat_t   beats [$];
    int          settled;

    $display("soft_window: M = %0d, MW = %0d, scale 32, %0d sectors of %0d steps per noise level",
             M, MW, SECTORS, SECTOR_STEPS);
    foreach (NOISE[level]) begin
      random_state = 32'h2545_F491 ^ (32'(level + 1) * 32'h9E37_79B9);
      model = new();
      for (int i = 0; i < 4; i++)
        model.write_row(i, plain_row());
      model.zone_load(0, {taps(10, 5, 36, 18), taps(36, 18, 10, 5)}, 16'h2020);
      for (int s = 0; s < SECTORS; s++) begin
        noisy_words(NOISE[level], words);
        beats.delete();
        model.sector(words, beats);
      end

      // Shortest window past which fewer than 1% of the LLRs change
      settled = SHOWN + 1;
      for (int w = SHOWN; w >= 1 && 100 * model.changed[w] < model.llr_count; w--)
        settled = w;
      for (int w = 1; w <= SHOWN; w++)
        $display("soft_window: noise %0d window %0d changed %0d of %0d (%0.3f%%)", NOISE[level], w,
                 model.changed[w], model.llr_count, 100.0 * model.changed[w] / model.llr_count);
      $display("soft_window: noise %0d design depth changed %0d of %0d (%0.3f%%)", NOISE[level],
               model.changed_design, model.llr_count, 100.0 * model.changed_design / model.llr_count);
      $display("soft_window: noise %0d settles at window %0d", NOISE[level], settled);
      $display("soft_window: noise %0d released margins against the backward pass: %0d of %0d differ",
               NOISE[level], model.mismatched, model.compared);
    end
    $finish;
  end

endmodule
