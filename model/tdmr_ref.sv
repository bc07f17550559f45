// ============================================================================
// tdmr_ref.sv: bit-accurate reference model of the detector
// ============================================================================

package tdmr_ref_pkg;

  import tdmr_pkg::*;

  localparam int PW          = $clog2(M);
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

  // One decided pair, by sector step, with its updated margins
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

    // Merge values of the group bests in slots 0 to 3 (DELTA_r[i]), by the
    // slot i of the previous step
    logic [MW-1:0]   surv_delta  [4][4];

    // Smallest cost, relative to each group best, of a path into its state
    // through slot a at the last step of the previous chunk (W_r[a])
    logic [MW-1:0]   surv_window [4][4];

    // Candidates of the latest step. rank_faults counts new survivors whose rank
    // no candidate or several candidates hold, which the metric spread rules out.
    logic [PM_W-1:0] candidate_metric [CAND];
    bit              candidate_best   [CAND];
    int              candidate_rank   [CAND];
    int              rank_faults;

    // Samples and history rows of the latest block
    logic signed [SMP_W-1:0] block_samples [2][BLOCK_STEPS];
    int                      block_length;
    logic [1:0]              history_parent [BLOCK_STEPS][4];
    logic [1:0]              history_pair   [BLOCK_STEPS][4];
    logic [MW-1:0]           history_delta  [BLOCK_STEPS][4][4];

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

    function void block_start();
      for (int i = 0; i < M; i++) begin
        surv_metric[i] = (i < 4) ? '0 : PM_EMPTY;
        surv_pair[i]   = 2'(i % 4);
        surv_parent[i] = '0;
        surv_trace[i]  = '0;
      end
      for (int r = 0; r < 4; r++) begin
        for (int a = 0; a < 4; a++) begin
          surv_delta[r][a]  = '0;
          surv_window[r][a] = MW'(MARGIN_MAX);
        end
      end
    endfunction

    // Metric difference read as signed and clamped to the merge range
    function logic [MW-1:0] gap(logic [PM_W-1:0] metric, logic [PM_W-1:0] base_metric);
      logic [PM_W-1:0] difference;
      difference = metric - base_metric;
      if (difference[PM_W-1])
        return '0;
      if (int'(difference) > MARGIN_MAX)
        return MW'(MARGIN_MAX);
      return MW'(difference);
    endfunction

    function logic [MW-1:0] gap_min(logic [MW-1:0] value, logic [MW-1:0] other);
      return (other < value) ? other : value;
    endfunction

    function logic [MW-1:0] gap_add(logic [MW-1:0] value, logic [MW-1:0] other);
      return (int'(value) + int'(other) > MARGIN_MAX) ? MW'(MARGIN_MAX) : value + other;
    endfunction

    // One step from the 16 joint metrics of its patterns
    virtual function void ecs_step(int unsigned metrics [PATTERNS], bit chunk_start);
      logic [PM_W-1:0] next_metric [M];
      logic [1:0]      next_pair   [M];
      logic [PW-1:0]   next_parent [M];
      logic [PW-1:0]   next_trace  [M];
      logic [MW-1:0]   next_delta  [4][4];
      logic [MW-1:0]   next_window [4][4];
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

      // Merge values of each group best r: the extension of every slot i of
      // 0 to 3 into r's state, against r. A group best always descends from
      // slots 0 to 3, since an extension of a later slot trails that of its
      // own state's group best, so later slots need no merge value.
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 4; i++)
          next_delta[r][i] = gap(candidate_metric[4 * i + int'(next_pair[r])], next_metric[r]);

      // Window matrix
      for (int r = 0; r < 4; r++) begin
        for (int a = 0; a < 4; a++) begin
          next_window[r][a] = next_delta[r][a];
          if (!chunk_start) begin
            next_window[r][a] = MW'(MARGIN_MAX);
            for (int i = 0; i < 4; i++)
              next_window[r][a] = gap_min(next_window[r][a], gap_add(surv_window[i][a], next_delta[r][i]));
          end
        end
      end

      surv_metric = next_metric;
      surv_pair   = next_pair;
      surv_parent = next_parent;
      surv_trace  = next_trace;
      surv_delta  = next_delta;
      surv_window = next_window;
    endfunction

    // ========================================================================
    // History rows
    // ========================================================================

    function void record_step(int step);
      for (int r = 0; r < 4; r++) begin
        history_parent[step][r] = 2'(surv_parent[r]);
        history_pair[step][r]   = surv_pair[r];
        history_delta[step][r]  = surv_delta[r];
      end
    endfunction

    // Row layout of the history banks
    function logic [HIST_W-1:0] row_bits(int step);
      logic [HIST_W-1:0] row;
      row = '0;
      for (int r = 0; r < 4; r++) begin
        row[SURV_BITS * r + REC_P +: 2] = history_parent[step][r];
        row[SURV_BITS * r + REC_D +: 2] = history_pair[step][r];
        for (int i = 0; i < 4; i++)
          row[SURV_BITS * r + REC_DELTA + MW * i +: MW] = history_delta[step][r][i];
      end
      return row;
    endfunction

    // ========================================================================
    // Decoding and LLRs
    // ========================================================================

    // Start vector of a job that begins at a chunk end: every group best's
    // window row, behind the best survivor by its own gap
    function void job_vector(ref logic [MW-1:0] vector [4]);
      for (int a = 0; a < 4; a++) begin
        vector[a] = MW'(MARGIN_MAX);
        for (int s = 0; s < 4; s++)
          vector[a] = gap_min(vector[a], gap_add(gap(surv_metric[s], surv_metric[0]), surv_window[s][a]));
      end
    endfunction

    // Start vector after a flush slot, over the last step's group bests
    function void flush_vector(ref logic [MW-1:0] vector [4]);
      for (int s = 0; s < 4; s++)
        vector[s] = gap(surv_metric[s], surv_metric[0]);
    endfunction

    // Margins of one row against the job's node, then the vector of the row below
    function void backward_row(int step, int node, ref logic [MW-1:0] vector [4],
                               output logic [MW-1:0] margin_a, output logic [MW-1:0] margin_b);
      logic [MW-1:0] below [4];
      logic [1:0]    own_pair;
      logic [1:0]    pair;

      own_pair = history_pair[step][node];
      margin_a = MW'(MARGIN_MAX);
      margin_b = MW'(MARGIN_MAX);
      for (int p = 0; p < 4; p++)
        below[p] = MW'(MARGIN_MAX);
      for (int r = 0; r < 4; r++) begin
        pair = history_pair[step][r];
        if (pair[1] != own_pair[1])
          margin_a = gap_min(margin_a, vector[r]);
        if (pair[0] != own_pair[0])
          margin_b = gap_min(margin_b, vector[r]);
        for (int p = 0; p < 4; p++)
          below[p] = gap_min(below[p], gap_add(vector[r], history_delta[step][r][p]));
      end
      vector = below;
    endfunction

    function logic [LLR_W-1:0] llr(bit bit_value, logic [MW-1:0] margin_value, logic [7:0] scale_value);
      int magnitude;
      magnitude = (int'(margin_value) * int'(scale_value)) >> MW;
      if (magnitude > LLR_MAX)
        magnitude = LLR_MAX;
      return bit_value ? LLR_W'(-magnitude) : LLR_W'(magnitude);
    endfunction

    function void decode(int chunk, int survivor, int last_row, logic [MW-1:0] start [4], int sector_number,
                         int block_index, int block_number, ref ref_beat_t beats [$]);
      ref_beat_t     beat;
      ref_decision_t decision;
      logic [MW-1:0] vector [4];
      logic [MW-1:0] margin_a;
      logic [MW-1:0] margin_b;
      int            step;
      logic [1:0]    pair;

      vector = start;
      for (int row = last_row; row >= 0; row--) begin
        step = CHUNK_STEPS * chunk + row;
        pair = history_pair[step][survivor];
        backward_row(step, survivor, vector, margin_a, margin_b);

        // Beat
        beat.lane  = 1'(block_number % 2);
        beat.data  = {4'(sector_number), 7'(block_index), 9'(step),
                      llr(pair[0], margin_b, scale[15:8]),
                      llr(pair[1], margin_a, scale[7:0])};
        beats.push_back(beat);

        // Decision
        decision.sector_step = NEW_STEPS * block_index + step;
        decision.pair        = pair;
        decision.margin_a    = margin_a;
        decision.margin_b    = margin_b;
        decisions.push_back(decision);

        survivor = int'(history_parent[step][survivor]);
      end
    endfunction

    // ========================================================================
    // Blocks and sectors
    // ========================================================================

    // Hooks for studies that extend the model
    virtual function void step_done(int step);
    endfunction

    virtual function void block_done();
    endfunction

    // Runs the block held in block_samples
    function void run_block(int sector_number, int block_index, int block_number,
                            ref ref_beat_t beats [$]);
      int unsigned   metrics [PATTERNS];
      logic [MW-1:0] start [4];
      int            chunk;
      int            previous_0;
      int            previous_1;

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
        record_step(k);
        step_done(k);

        // Chunk end
        chunk = k / CHUNK_STEPS;
        if ((k % CHUNK_STEPS == CHUNK_STEPS - 1 || k == block_length - 1)
            && chunk >= 2 && chunk - 1 <= LAST_KEPT) begin
          job_vector(start);
          decode(chunk - 1, int'(surv_trace[0]), CHUNK_STEPS - 1, start, sector_number, block_index,
                 block_number, beats);
        end
      end

      // Flush slot
      if (block_length <= KEEP_END) begin
        flush_vector(start);
        decode((block_length - 1) / CHUNK_STEPS, 0, (block_length - 1) % CHUNK_STEPS, start,
               sector_number, block_index, block_number, beats);
      end
      block_done();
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
