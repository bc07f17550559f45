// ============================================================================
// tdmr_ref.sv: bit-accurate reference model of the detector
// ============================================================================

package tdmr_ref_pkg;

  import tdmr_pkg::*;

  localparam int ZONE_ROWS   = 4;
  localparam int TABLE_ROWS  = 64;
  localparam int PATTERNS    = 16;
  localparam int NEW_STEPS   = 2 * NEW_WORDS;
  localparam int LAST_KEPT   = KEEP_END / CHUNK_STEPS - 1;
  localparam int MARGIN_MAX  = (1 << MW) - 1;
  localparam int LLR_MAX     = (1 << (LLR_W - 1)) - 1;

  typedef struct packed {
    logic        lane;
    logic [31:0] data;
  } ref_beat_t;

  // One decided pair, by sector step
  typedef struct packed {
    int unsigned   sector_step;
    logic [1:0]    pair;
    logic [MW-1:0] margin_a;
    logic [MW-1:0] margin_b;
  } ref_decision_t;

  class tdmr_ref;

    // Table, working copies and counts
    logic [255:0]  table_rows [TABLE_ROWS];
    logic [1023:0] coef;
    logic [63:0]   target;
    logic [15:0]   scale;
    int            next_block;
    int            next_sector;

    // Survivors after the latest step
    logic [PM_W-1:0] surv_metric [M];
    logic [1:0]      surv_pair   [M];
    logic [PW-1:0]   surv_parent [M];
    logic [PW-1:0]   surv_trace  [M];

    // Candidates of the latest step. rank_faults counts new survivors whose rank
    // no candidate or several candidates hold, which the metric spread rules out.
    logic [PM_W-1:0] candidate_metric [CAND];
    bit              candidate_best   [CAND];
    int              candidate_rank   [CAND];
    int              rank_faults;

    // Samples and history rows of the latest block
    logic signed [SMP_W-1:0] block_samples [2][BLOCK_STEPS];
    int                      block_length;
    logic [PW-1:0]           history_parent   [BLOCK_STEPS][M];
    logic [1:0]              history_pair     [BLOCK_STEPS][M];
    logic [MW-1:0]           history_margin_a [BLOCK_STEPS][M];
    logic [MW-1:0]           history_margin_b [BLOCK_STEPS][M];

    // Decisions of the latest sector
    ref_decision_t decisions [$];

    function new();
      next_block  = 0;
      next_sector = 0;
      rank_faults = 0;
    endfunction

    // ========================================================================
    // Table and working copies
    // ========================================================================

    function void write_row(int row, logic [255:0] data);
      table_rows[row % TABLE_ROWS] = data;
    endfunction

    function logic [255:0] read_row(int row);
      return table_rows[row % TABLE_ROWS];
    endfunction

    function void zone_load(int zone, logic [63:0] target_reg, logic [15:0] scale_reg);
      for (int i = 0; i < ZONE_ROWS; i++)
        coef[256 * i +: 256] = table_rows[ZONE_ROWS * (zone % 16) + i];
      target = target_reg;
      scale  = scale_reg;
    endfunction

    function void det_reset();
      next_block  = 0;
      next_sector = 0;
    endfunction

    // ========================================================================
    // Branch metrics
    // ========================================================================

    // Tap 0 to 3 of a reader: h0a, h1a, h0b, h1b
    function int tap(int reader, int position);
      logic signed [7:0] value;
      value = target[32 * reader + 8 * position +: 8];
      return int'(value);
    endfunction

    function int unsigned lambda(int reader, int pattern, int sample, int previous);
      int                base;
      logic signed [7:0] predictor;
      int                bias;
      int                shift;
      int                a_now;
      int                a_last;
      int                b_now;
      int                b_last;
      int                mean;
      int                previous_mean;
      int                error;
      int                magnitude;
      int                value;

      // Coefficient entry
      base      = 32 * (PATTERNS * reader + pattern);
      predictor = coef[base      +: 8];
      bias      = int'(coef[base + 8  +: 8]);
      shift     = int'(coef[base + 16 +: 2]);

      // Amplitudes of the pattern
      a_now  = pattern[1] ? 1 : -1;
      b_now  = pattern[0] ? 1 : -1;
      a_last = pattern[3] ? 1 : -1;
      b_last = pattern[2] ? 1 : -1;

      // Noiseless sample and previous mean
      mean          = tap(reader, 0) * a_now + tap(reader, 1) * a_last
                    + tap(reader, 2) * b_now + tap(reader, 3) * b_last;
      previous_mean = tap(reader, 0) * a_last + tap(reader, 2) * b_last;

      // Predicted error, floor division by 16
      error     = sample - mean - ((int'(predictor) * (previous - previous_mean)) >>> 4);
      magnitude = (error < 0) ? -error : error;
      value     = ((magnitude << shift) >>> 2) + bias;
      return (value > 255) ? 255 : value;
    endfunction

    function int unsigned branch_metric(int pattern, logic signed [7:0] y0, y1, y0_prev, y1_prev);
      return lambda(0, pattern, int'(y0), int'(y0_prev)) + lambda(1, pattern, int'(y1), int'(y1_prev));
    endfunction

    // ========================================================================
    // Expand-compare-select
    // ========================================================================

    // Metric order: sign of the wrapping difference, ties by index
    function bit wins_over(logic [PM_W-1:0] metric, int index, logic [PM_W-1:0] other_metric,
                           int other_index);
      logic [PM_W-1:0] difference;
      difference = metric - other_metric;
      return difference[PM_W-1] || (metric == other_metric && index < other_index);
    endfunction

    function logic [PM_W-1:0] metric_min(logic [PM_W-1:0] metric, logic [PM_W-1:0] other_metric);
      logic [PM_W-1:0] difference;
      difference = other_metric - metric;
      return difference[PM_W-1] ? other_metric : metric;
    endfunction

    function void block_start();
      for (int i = 0; i < M; i++) begin
        surv_metric[i] = (i < 4) ? '0 : PM_EMPTY;
        surv_pair[i]   = 2'(i % 4);
        surv_parent[i] = '0;
        surv_trace[i]  = '0;
      end
    endfunction

    // One step from the 16 joint metrics of its patterns
    virtual function void ecs_step(int unsigned metrics [PATTERNS], bit chunk_start);
      logic [PM_W-1:0] next_metric [M];
      logic [1:0]      next_pair   [M];
      logic [PW-1:0]   next_parent [M];
      logic [PW-1:0]   next_trace  [M];
      int              hits;

      // Expand
      for (int j = 0; j < CAND; j++)
        candidate_metric[j] = surv_metric[j / 4] + PM_W'(metrics[4 * surv_pair[j / 4] + j % 4]);

      // Group bests
      for (int j = 0; j < CAND; j++) begin
        candidate_best[j] = 1'b1;
        for (int other = j % 4; other < CAND; other += 4)
          if (other != j && !wins_over(candidate_metric[j], j, candidate_metric[other], other))
            candidate_best[j] = 1'b0;
      end

      // Ranks
      for (int j = 0; j < CAND; j++) begin
        candidate_rank[j] = candidate_best[j] ? 0 : 4;
        for (int other = 0; other < CAND; other++)
          if (other != j && candidate_best[other] == candidate_best[j]
              && wins_over(candidate_metric[other], other, candidate_metric[j], j))
            candidate_rank[j]++;
      end

      // Select by rank
      for (int r = 0; r < M; r++) begin
        hits = 0;
        for (int j = CAND - 1; j >= 0; j--) begin
          if (candidate_rank[j] == r) begin
            hits++;
            next_metric[r] = candidate_metric[j];
            next_pair[r]   = 2'(j % 4);
            next_parent[r] = PW'(j / 4);
            next_trace[r]  = chunk_start ? PW'(j / 4) : surv_trace[j / 4];
          end
        end
        if (hits != 1)
          rank_faults++;
      end

      surv_metric = next_metric;
      surv_pair   = next_pair;
      surv_parent = next_parent;
      surv_trace  = next_trace;
    endfunction

    // ========================================================================
    // History rows
    // ========================================================================

    function logic [MW-1:0] margin(bit has_descendant, logic [PM_W-1:0] descendant,
                                   bit has_other, logic [PM_W-1:0] other);
      logic [PM_W-1:0] difference;
      difference = other - descendant;
      if (!has_descendant)
        return '0;
      if (!has_other)
        return MW'(MARGIN_MAX);
      if (difference[PM_W-1])
        return '0;
      if (int'(difference) > MARGIN_MAX)
        return MW'(MARGIN_MAX);
      return MW'(difference);
    endfunction

    // Margins of a row from the next step's survivors. A flush slot takes the
    // step's own survivors as their descendants.
    function void form_margins(int step, bit flush);
      logic [PM_W-1:0] metric      [M];
      logic [PW-1:0]   parent      [M];
      logic [PM_W-1:0] descendant;
      logic [PM_W-1:0] other_a;
      logic [PM_W-1:0] other_b;
      logic [1:0]      parent_pair;
      logic [1:0]      own_pair;
      bit              has_descendant;
      bit              has_other_a;
      bit              has_other_b;

      // Successor survivors
      for (int j = 0; j < M; j++) begin
        metric[j] = surv_metric[j];
        parent[j] = flush ? PW'(j) : surv_parent[j];
      end

      // Margins per survivor
      for (int i = 0; i < M; i++) begin
        own_pair       = history_pair[step][i];
        has_descendant = 1'b0;
        has_other_a    = 1'b0;
        has_other_b    = 1'b0;
        for (int j = 0; j < M; j++) begin
          parent_pair = history_pair[step][parent[j]];
          if (int'(parent[j]) == i) begin
            descendant     = has_descendant ? metric_min(descendant, metric[j]) : metric[j];
            has_descendant = 1'b1;
          end
          if (parent_pair[1] != own_pair[1]) begin
            other_a     = has_other_a ? metric_min(other_a, metric[j]) : metric[j];
            has_other_a = 1'b1;
          end
          if (parent_pair[0] != own_pair[0]) begin
            other_b     = has_other_b ? metric_min(other_b, metric[j]) : metric[j];
            has_other_b = 1'b1;
          end
        end
        history_margin_a[step][i] = margin(has_descendant, descendant, has_other_a, other_a);
        history_margin_b[step][i] = margin(has_descendant, descendant, has_other_b, other_b);
      end
    endfunction

    // Row layout of the history banks
    function logic [HIST_W-1:0] row_bits(int step);
      logic [HIST_W-1:0] row;
      row = '0;
      for (int i = 0; i < M; i++) begin
        row[SURV_BITS * i               +: PW] = history_parent[step][i];
        row[SURV_BITS * i + PW          +: 2]  = history_pair[step][i];
        row[SURV_BITS * i + PW + 2      +: MW] = history_margin_a[step][i];
        row[SURV_BITS * i + PW + 2 + MW +: MW] = history_margin_b[step][i];
      end
      return row;
    endfunction

    // ========================================================================
    // Decoding and LLRs
    // ========================================================================

    function logic [LLR_W-1:0] llr(bit bit_value, logic [MW-1:0] margin_value, logic [7:0] scale_value);
      int magnitude;
      magnitude = (int'(margin_value) * int'(scale_value)) >> MW;
      if (magnitude > LLR_MAX)
        magnitude = LLR_MAX;
      return bit_value ? LLR_W'(-magnitude) : LLR_W'(magnitude);
    endfunction

    function void decode(int chunk, int survivor, int last_row, int sector_number, int block_index,
                         int block_number, ref ref_beat_t beats [$]);
      ref_beat_t     beat;
      ref_decision_t decision;
      int            step;
      logic [1:0]    pair;

      for (int row = last_row; row >= 0; row--) begin
        step = CHUNK_STEPS * chunk + row;
        pair = history_pair[step][survivor];

        // Beat
        beat.lane  = 1'(block_number % 2);
        beat.data  = {4'(sector_number), 7'(block_index), 9'(step),
                      llr(pair[0], history_margin_b[step][survivor], scale[15:8]),
                      llr(pair[1], history_margin_a[step][survivor], scale[7:0])};
        beats.push_back(beat);

        // Decision
        decision.sector_step = NEW_STEPS * block_index + step;
        decision.pair        = pair;
        decision.margin_a    = history_margin_a[step][survivor];
        decision.margin_b    = history_margin_b[step][survivor];
        decisions.push_back(decision);

        survivor = int'(history_parent[step][survivor]);
      end
    endfunction

    // ========================================================================
    // Blocks and sectors
    // ========================================================================

    // Runs the block held in block_samples
    function void run_block(int sector_number, int block_index, int block_number,
                            ref ref_beat_t beats [$]);
      int unsigned metrics [PATTERNS];
      int          chunk;
      int          previous_0;
      int          previous_1;

      block_start();

      for (int k = 0; k < block_length; k++) begin

        // Branch metrics
        previous_0 = (k == 0) ? 0 : int'(block_samples[0][k - 1]);
        previous_1 = (k == 0) ? 0 : int'(block_samples[1][k - 1]);
        for (int p = 0; p < PATTERNS; p++)
          metrics[p] = lambda(0, p, int'(block_samples[0][k]), previous_0)
                     + lambda(1, p, int'(block_samples[1][k]), previous_1);

        // Step and record
        ecs_step(metrics, k % CHUNK_STEPS == 0);
        for (int i = 0; i < M; i++) begin
          history_parent[k][i] = surv_parent[i];
          history_pair[k][i]   = surv_pair[i];
        end
        if (k > 0)
          form_margins(k - 1, 1'b0);

        // Chunk end
        chunk = k / CHUNK_STEPS;
        if ((k % CHUNK_STEPS == CHUNK_STEPS - 1 || k == block_length - 1)
            && chunk >= 2 && chunk - 1 <= LAST_KEPT)
          decode(chunk - 1, int'(surv_trace[0]), CHUNK_STEPS - 1, sector_number, block_index,
                 block_number, beats);
      end

      // Flush slot
      if (block_length <= KEEP_END) begin
        form_margins(block_length - 1, 1'b1);
        decode((block_length - 1) / CHUNK_STEPS, 0, (block_length - 1) % CHUNK_STEPS,
               sector_number, block_index, block_number, beats);
      end
    endfunction

    function void sector(logic [31:0] words [$], ref ref_beat_t beats [$]);
      logic [31:0] word;
      int          steps;

      // An empty word list is no sector and takes no sector number
      decisions.delete();
      if (words.size() == 0)
        return;
      steps = 2 * words.size();

      for (int block_index = 0; NEW_STEPS * block_index + WARM_STEPS < steps; block_index++) begin

        // Block samples
        block_length = steps - NEW_STEPS * block_index;
        if (block_length > BLOCK_STEPS)
          block_length = BLOCK_STEPS;
        for (int k = 0; k < block_length; k++) begin
          word                = words[NEW_WORDS * block_index + k / 2];
          block_samples[0][k] = word[8 * (k % 2)      +: 8];
          block_samples[1][k] = word[16 + 8 * (k % 2) +: 8];
        end

        run_block(next_sector, block_index, next_block, beats);
        next_block++;
      end

      next_sector = (next_sector + 1) % 16;
    endfunction

  endclass

endpackage
