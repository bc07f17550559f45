// ============================================================================
// tdmr_tb.sv: self-checking top-level testbench of the detector
// ============================================================================

`timescale 1ns / 1ps

module tdmr_tb;

  import tdmr_pkg::*;
  import tdmr_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // A reset pin passes two synchronizer stages and a distribution register,
  // so the logic takes the reset at the third edge after the pin is sampled.
  localparam int RESET_EDGES = 3;

  // First ring edge after ring_rst_n rises that takes a frame. The logic
  // leaves reset three edges after the pin, so the first frame is sampled at
  // the fourth edge; a header at the third is dropped.
  localparam int FIRST_FRAME_EDGE = 4;

  localparam int          ERROR_LIMIT   = 30;
  localparam int          SWEEP_SPAN    = 72;
  localparam logic [31:0] ID_VALUE      = 32'h7D3E_0200;

  // Longest wait of a word at the port where no hold applies, and of a first
  // word after its number is free. Traceback reports a block's last beat the
  // cycle after it is taken, and smp_ready is registered, so a few cycles of
  // splitter registers fit well inside it.
  localparam int WAIT_LIMIT = 8;

  // Ring register addresses
  localparam int REG_ID      = 0;
  localparam int REG_STATUS  = 1;
  localparam int REG_COMMAND = 2;
  localparam int REG_ZONE    = 3;
  localparam int REG_TARGET0 = 4;
  localparam int REG_TARGET1 = 5;
  localparam int REG_SCALE   = 6;
  localparam int REG_STAGE0  = 8;

  // Commands
  localparam int OP_NONE  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_ZONE  = 3;

  // ==========================================================================
  // Clocks, pins and design
  // ==========================================================================

  real         period_ns = 1.176;
  logic        det_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        det_rst_n  = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic        smp_last  = 1'b0;
  logic [31:0] smp_data  = '0;

  logic [1:0]  llr_valid;
  logic [1:0]  llr_ready = 2'b00;
  logic [63:0] llr_data;

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) det_clk = ~det_clk;
  end

  // Ring clock starts off the detector clock's phase
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  tdmr_det dut (
    .det_clk        (det_clk),
    .det_rst_n      (det_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_data       (smp_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } word_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
  } ring_beat_t;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] data;
  } ring_frame_t;

  // Expected beats of one sector, by lane, block and index
  class sector_record;
    int          id;
    int          tag;
    int          block_base;
    int          steps;
    int          blocks;
    int          remaining;
    longint      first_word;
    longint      last_beat;
    bit          two_variants;
    int          variant;
    logic [31:0] expected   [int];
    int          block_left [int];
    longint      block_done [int];

    // Beats counted against each variant instead of failing one by one
    bit          tally;
    int          variant_beats [2];
    int          beats_seen;
    string       first_other;

    function new();
      variant       = -1;
      first_word    = -1;
      last_beat     = -1;
      variant_beats = '{0, 0};
      beats_seen    = 0;
      first_other   = "";
    endfunction
  endclass

  // Run control
  int unsigned random_state = 32'h2545_F491;
  string       test_name    = "workload";
  string       test_list    = "workload";
  string       tests [$];
  int          seed         = 1;
  int          error_count  = 0;
  longint      det_cycle    = 0;
  longint      ring_cycle   = 0;

  // Reference model and expected beats
  tdmr_ref      model;
  tdmr_ref      model_alt;
  bit           alt_active   = 1'b0;
  sector_record sectors [$];
  int           sector_count = 0;
  sector_record log_record;
  logic [31:0]  beat_log [int];
  sector_record restart_record;
  bit           tally_zones = 1'b0;

  // Beats of one zone against the exact max-log LLRs
  typedef struct {
    int beats;

    // LLRs off the reference ones, larger, equal to the other reference, 31 for 8 or less
    int off_a;
    int off_b;
    int above_a;
    int above_b;
    int other_a;
    int other_b;
    int saturated;

    // Bits decided otherwise, beats off the model
    int bits;
    int model;

    // Exact LLRs other than 22 and 19, and other than the windowed ones
    int plain_a;
    int plain_b;
    int beyond_a;
    int beyond_b;

    // Margins of chunk-end jobs set by a path not merged at the job's start,
    // and jobs that start off their first row's best state, by the slot in
    // which that path or that state's best continuation ends
    int open_slot [4];
    int off_path [4];
  } track_count_t;

  // Sector numbers in flight
  bit           tag_watch        = 1'b0;
  int           tag_span_max     = 0;
  int           tag_blocks_max   = 0;
  int           tag_aliases      = 0;
  bit           tag_reported     = 1'b0;
  longint       tag_held_cycles  = 0;
  longint       tag_span_cycle   = 0;
  bit           input_strict     = 1'b0;
  bit           wait_reported    = 1'b0;
  int           number_waits     = 0;
  longint       number_wait_max  = 0;

  // Chunk order per context
  int           context_block [4];
  int           context_chunk [4];
  int           context_next  [4];

  // LLR channels
  logic [31:0]  llr_hold [2];
  logic [31:0]  llr_last [2];
  logic [1:0]   llr_stalled     = '0;
  longint       beats_taken     = 0;
  longint       last_beat_cycle = 0;

  // llr_ready policy, with the one-cycle drop swept over chunk bursts
  int           ready_percent   [2] = '{100, 100};
  longint       ready_low_until [2] = '{0, 0};
  longint       ready_drop_at   [2] = '{-1, -1};
  int           sweep_offset    [2] = '{0, 1};
  bit           sweep_enabled   = 1'b0;
  int           sweep_drops     = 0;

  // Sample input
  word_t        smp_queue [$];
  int           smp_gap_percent    = 0;
  longint       words_taken        = 0;
  longint       first_word_cycle   = -1;
  longint       input_stall_cycles = 0;
  longint       stall_run          = 0;
  longint       longest_stall      = 0;
  logic [31:0]  restart_words [$];

  // det reset as the logic sees it
  logic [7:0]   det_pin_history = '1;
  bit           det_in_reset    = 1'b0;
  bit           det_reset_seen  = 1'b0;
  bit           det_checks      = 1'b0;
  int           det_reset_count = 0;

  // Port events around a zone load: first word of a sector taken, smp_ready low
  bit           watch_armed       = 1'b0;
  longint       watch_word        = -1;
  longint       watch_taken_cycle = -1;
  longint       watch_low_cycle   = -1;
  longint       watch_words_early = 0;

  // Ring beats to send and frames come back
  ring_beat_t   ring_tx [$];
  ring_frame_t  ring_rx [$];
  int           ring_gap_max     = 1;
  int           ring_posted      = 0;
  logic [7:0]   ring_pin_history = '1;
  bit           ring_checks      = 1'b0;

  // Latest ring edge, and the COMMAND data beat as the node takes it
  realtime      ring_edge_time     = 0.0;
  realtime      command_beat_time  = -1.0;
  longint       command_beat_cycle = 0;

  // Frame state of the reference node
  bit           ring_phase  = 1'b0;
  bit           ring_target = 1'b0;
  bit           ring_write  = 1'b0;

  // Expected ring output after the current edge
  bit           expect_known     = 1'b0;
  bit           expect_valid     = 1'b0;
  logic [31:0]  expect_data      = '0;
  bit           expect_read      = 1'b0;
  bit           expect_frame_end = 1'b0;
  logic [31:0]  expect_header    = '0;

  // Register shadow
  logic [31:0]  shadow       [16];
  bit           shadow_known [16];
  bit           cmd_lost_expected = 1'b0;

  // Targets, TARGET1 in the upper half, and the channel that makes samples
  logic [63:0]  target_main  = '0;
  logic [63:0]  target_other = '0;
  logic [63:0]  target_cases = '0;
  int           channel_taps [2][4] = '{'{36, 18, 10, 5}, '{10, 5, 36, 18}};
  int           noise_level         = 14;
  bit           full_range          = 1'b0;
  bit           long_drops          = 1'b0;

  // ==========================================================================
  // Bench routines
  // ==========================================================================

  // Routines live in a class, so the simulator compiles each one once
  // instead of expanding it at every call.
  class bench_routines;

    function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit random_percent(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    function automatic void fail(string message);
      error_count++;
      if (error_count <= ERROR_LIMIT)
        $display("BENCH FAIL %s: %0t ns det cycle %0d: %s", test_name, $time, det_cycle, message);
    endfunction

    function automatic int beat_key(int variant, int lane, int block, int index);
      return (variant << 20) | (lane << 16) | (block << 9) | index;
    endfunction

    function automatic int block_length(int steps, int block);
      int length = steps - 448 * block;
      return (length > 512) ? 512 : length;
    endfunction

    function automatic int keep_end(int steps, int block);
      int length = block_length(steps, block);
      return (length > 480) ? 480 : length;
    endfunction

    function automatic tdmr_ref copy_model(tdmr_ref source);
      tdmr_ref copy = new();
      copy.table_rows  = source.table_rows;
      copy.coef        = source.coef;
      copy.target      = source.target;
      copy.scale       = source.scale;
      copy.next_block  = source.next_block;
      copy.next_sector = source.next_sector;
      return copy;
    endfunction

    // Beats of one model variant, with the tag rules of the interface checked
    function automatic void add_beats(sector_record record, int variant, ref ref_beat_t beats [$]);
      int count = 0;
      int kept  = 0;
      for (int b = 0; b < record.blocks; b++)
        kept += keep_end(record.steps, b) - 32;
      foreach (beats[i]) begin
        int tag   = beats[i].data[31:28];
        int block = beats[i].data[27:21];
        int index = beats[i].data[20:12];
        int key   = beat_key(variant, beats[i].lane, block, index);
        if (tag != record.tag || block >= record.blocks || index < 32
            || index >= keep_end(record.steps, block)
            || int'(beats[i].lane) != (record.block_base + block) % 2
            || record.expected.exists(key)) begin
          fail($sformatf("model: sector %0d gives beat %08h on lane %0d outside its kept steps",
                         record.id, beats[i].data, beats[i].lane));
          continue;
        end
        record.expected[key] = beats[i].data;
        count++;
      end
      if (count != kept)
        fail($sformatf("model: sector %0d of %0d steps gives %0d beats, spec gives %0d",
                       record.id, record.steps, count, kept));
    endfunction

    // Registers the expected beats of one sector, in the order sectors open
    function automatic sector_record expect_sector(logic [31:0] words [$]);
      sector_record record = new();
      ref_beat_t    beats [$];
      record.id         = sector_count++;
      record.tally      = tally_zones;
      record.tag        = model.next_sector & 15;
      record.block_base = model.next_block;
      record.steps      = 2 * words.size();
      record.blocks     = 0;
      while (448 * record.blocks + 32 < record.steps)
        record.blocks++;
      for (int b = 0; b < record.blocks; b++) begin
        record.block_left[b] = keep_end(record.steps, b) - 32;
        record.remaining    += record.block_left[b];
      end

      model.sector(words, beats);
      add_beats(record, 0, beats);
      if (model.next_block != record.block_base + record.blocks
          || (model.next_sector & 15) != ((record.tag + 1) & 15))
        fail($sformatf("model: sector %0d leaves block count %0d and sector number %0d",
                       record.id, model.next_block, model.next_sector));

      if (alt_active) begin
        beats.delete();
        model_alt.sector(words, beats);
        add_beats(record, 1, beats);
        record.two_variants = 1'b1;
      end

      sectors.push_back(record);
      return record;
    endfunction

    function automatic int outstanding();
      int total = 0;
      foreach (sectors[i])
        total += sectors[i].remaining;
      return total;
    endfunction

    // Bench settings as a run starts
    function automatic void defaults();
      ready_percent   = '{100, 100};
      ready_low_until = '{0, 0};
      ready_drop_at   = '{-1, -1};
      sweep_enabled   = 1'b0;
      smp_gap_percent = 0;
      channel_taps    = '{'{36, 18, 10, 5}, '{10, 5, 36, 18}};
      noise_level     = 14;
      full_range      = 1'b0;
      long_drops      = 1'b0;
      tag_watch       = 1'b0;
      input_strict    = 1'b0;
      tally_zones     = 1'b0;
      alt_active      = 1'b0;
      ring_gap_max    = 1;
      log_record      = null;
      restart_words.delete();
      beat_log.delete();
    endfunction

    function automatic void reset_contexts();
      for (int c = 0; c < 4; c++) begin
        context_block[c] = c;
        context_chunk[c] = 1;
        context_next[c]  = -1;
      end
    endfunction

    function automatic string beat_text(logic [31:0] data);
      return $sformatf("%08h (sector %0d block %0d index %0d llr_b %0d llr_a %0d)", data, data[31:28],
                       data[27:21], data[20:12], $signed(data[11:6]), $signed(data[5:0]));
    endfunction

    // Chunk order within a context: ascending chunks, descending steps
    function automatic void check_order(sector_record record, int lane, int block, int index);
      int number = record.block_base + block;
      int c      = number % 4;
      int chunk  = index / 32;
      int top    = (32 * chunk + 31 < keep_end(record.steps, block)) ? 32 * chunk + 31
                                                                      : keep_end(record.steps, block) - 1;
      if (context_next[c] >= 0) begin
        if (number != context_block[c] || chunk != context_chunk[c] || index != context_next[c])
          fail($sformatf("order: context %0d expects block %0d index %0d, got block %0d index %0d",
                         c, context_block[c], context_next[c], number, index));
      end else begin
        if (number != context_block[c] || chunk != context_chunk[c] || index != top)
          fail($sformatf("order: context %0d expects block %0d chunk %0d from index %0d, got block %0d index %0d",
                         c, context_block[c], context_chunk[c], top, number, index));
      end

      // Next position in this context
      if (index > 32 * chunk) begin
        context_block[c] = number;
        context_chunk[c] = chunk;
        context_next[c]  = index - 1;
      end else if (chunk == (keep_end(record.steps, block) - 1) / 32) begin
        context_block[c] = number + 4;
        context_chunk[c] = 1;
        context_next[c]  = -1;
      end else begin
        context_block[c] = number;
        context_chunk[c] = chunk + 1;
        context_next[c]  = -1;
      end

      // One-cycle drop swept across the chunk's output burst
      if (sweep_enabled && index == top && ready_drop_at[lane] <= det_cycle) begin
        ready_drop_at[lane] = det_cycle + 1 + sweep_offset[lane];
      sweep_drops++;
        sweep_offset[lane]  = (sweep_offset[lane] + 1) % SWEEP_SPAN;
      end
    endfunction

    function automatic void take_beat(int lane, logic [31:0] data);
      sector_record record;
      int           tag   = data[31:28];
      int           block = data[27:21];
      int           index = data[20:12];
      int           key0  = beat_key(0, lane, block, index);
      int           key1  = beat_key(1, lane, block, index);
      bit           match0;
      bit           match1;

      beats_taken++;
      last_beat_cycle = det_cycle;
      foreach (sectors[i]) begin
        if (record == null && sectors[i].tag == tag && sectors[i].remaining > 0)
          record = sectors[i];
      end

      // A later sector with the same number, opened at the port while this one
      // still has beats to come
      foreach (sectors[i]) begin
        if (record != null && sectors[i] != record && sectors[i].tag == tag && sectors[i].remaining > 0
            && sectors[i].first_word >= 0 && sectors[i].first_word < words_taken
            && sectors[i].expected.exists(key0)) begin
          tag_aliases++;
          if (!tag_reported && record.expected.exists(key0))
            fail($sformatf("lane %0d: sector number %0d repeats, beat %s fits both sector %0d and sector %0d",
                           lane, tag, beat_text(data), record.id, sectors[i].id));
          else if (!tag_reported)
            fail($sformatf("lane %0d: sector number %0d repeats, beat %s of sector %0d, sector %0d has %0d to come",
                           lane, tag, beat_text(data), sectors[i].id, record.id, record.remaining));
          tag_reported = 1'b1;
          if (!record.expected.exists(key0))
            record = sectors[i];
          break;
        end
      end
      if (record == null) begin
        fail($sformatf("lane %0d: unexpected beat %s", lane, beat_text(data)));
        return;
      end
      if (!record.expected.exists(key0)) begin
        if (record.expected.exists(beat_key(0, 1 - lane, block, index)))
          fail($sformatf("lane %0d: beat of the other lane %s", lane, beat_text(data)));
        else
          fail($sformatf("lane %0d: beat not expected in sector %0d (duplicate or past its end) %s", lane,
                         record.id, beat_text(data)));
        return;
      end

      // Compare with the model, choosing a variant where two are allowed
      match0 = record.expected[key0] == data;
      match1 = record.two_variants && record.expected[key1] == data;
      if (record.tally) begin
        record.beats_seen++;
        record.variant_beats[0] += match0;
        record.variant_beats[1] += match1;
        if (!match0 && !match1 && record.first_other == "")
          record.first_other = $sformatf("lane %0d got %s against %s", lane, beat_text(data),
                                         beat_text(record.expected[key0]));
      end else begin
        if (record.two_variants && record.variant < 0) begin
          if (match0 && !match1)
            record.variant = 0;
          else if (match1 && !match0)
            record.variant = 1;
        end
        if (!(record.variant == 1 ? match1 : (match0 || (record.variant < 0 && match1))))
          fail($sformatf("lane %0d sector %0d: expected %s, got %s", lane, record.id,
                         beat_text(record.expected[record.variant == 1 ? key1 : key0]), beat_text(data)));
      end

      record.expected.delete(key0);
      if (record.two_variants)
        record.expected.delete(key1);
      record.remaining--;
      if (record.remaining == 0)
        record.last_beat = det_cycle;
      record.block_left[block]--;
      if (record.block_left[block] == 0)
        record.block_done[block] = det_cycle;
      if (record == log_record)
        beat_log[448 * block + index] = data;
      check_order(record, lane, block, index);
    endfunction

    // A det reset ends every sector in flight and restarts the counts
    function automatic void det_resync();
      int dropped = outstanding();
      if (dropped > 0)
        $display("det reset at cycle %0d: %0d expected beats of sectors in flight are lost", det_cycle, dropped);
      sectors.delete();
      model.det_reset();
      if (model_alt != null)
        model_alt.det_reset();
      reset_contexts();
      smp_queue.delete();
    endfunction

    // Sector numbers from the oldest sector with beats to come to the newest opened
    function automatic void watch_tags();
      int oldest = -1;
      int newest = -1;
      int blocks = 0;
      foreach (sectors[i]) begin
        if (sectors[i].first_word >= 0 && sectors[i].first_word < words_taken) begin
          newest = sectors[i].id;
          if (sectors[i].remaining > 0) begin
            if (oldest < 0)
              oldest = sectors[i].id;
            foreach (sectors[i].block_left[b])
              blocks += (sectors[i].block_left[b] > 0 && sectors[i].first_word + 224 * b < words_taken);
          end
        end
      end
      if (oldest >= 0 && newest - oldest + 1 > tag_span_max) begin
        tag_span_max   = newest - oldest + 1;
        tag_span_cycle = det_cycle;
      end
      if (blocks > tag_blocks_max)
        tag_blocks_max = blocks;
      if (llr_valid != 2'b00 && (llr_valid & llr_ready) == 2'b00)
        tag_held_cycles++;
    endfunction

    // Sector whose first word is the next word at the port, if any
    function automatic sector_record sector_at_port();
      foreach (sectors[i])
        if (sectors[i].first_word == words_taken)
          return sectors[i];
      return null;
    endfunction

    // Cycle from which no earlier sector with the record's number has a beat to come
    function automatic longint number_free(sector_record record);
      longint free_cycle = 0;
      foreach (sectors[i]) begin
        if (sectors[i].id < record.id && sectors[i].tag == record.tag) begin
          if (sectors[i].remaining > 0)
            free_cycle = det_cycle;
          else if (sectors[i].last_beat > free_cycle)
            free_cycle = sectors[i].last_beat;
        end
      end
      return free_cycle;
    endfunction

    // A sector opens only once every beat of the earlier sector with its
    // number is taken; a first word that waited for it is counted
    function automatic void check_opening();
      sector_record record;
      longint       free_cycle;
      record = sector_at_port();
      if (record == null)
        return;
      foreach (sectors[i]) begin
        if (sectors[i].id < record.id && sectors[i].tag == record.tag && sectors[i].remaining > 0) begin
          fail($sformatf("sector %0d opens under number %0d while sector %0d has %0d beats to come", record.id,
                         record.tag, sectors[i].id, sectors[i].remaining));
          return;
        end
      end
      free_cycle = number_free(record);
      if (stall_run > 0 && free_cycle > det_cycle - stall_run) begin
        number_waits++;
        if (det_cycle - free_cycle > number_wait_max)
          number_wait_max = det_cycle - free_cycle;
      end
    endfunction

    // Where no block can wait for a buffer or a context, a word waits at the
    // port only while its sector's number is in flight
    function automatic void check_input_wait();
      sector_record record;
      longint       free_cycle;
      if (wait_reported || stall_run <= WAIT_LIMIT)
        return;
      record = sector_at_port();
      if (record == null) begin
        fail($sformatf("smp_ready low for %0d cycles inside a sector (word %0d), with no block waiting",
                       stall_run, words_taken));
        wait_reported = 1'b1;
        return;
      end
      free_cycle = number_free(record);
      if (det_cycle - free_cycle > WAIT_LIMIT) begin
        fail($sformatf("sector %0d (number %0d) still waits at the port %0d cycles after its number was free",
                       record.id, record.tag, det_cycle - free_cycle));
        wait_reported = 1'b1;
      end
    endfunction

    function automatic void check_llr_channels();
      logic [31:0] data;
      for (int lane = 0; lane < 2; lane++) begin
        data = llr_data[32 * lane +: 32];
        if (llr_stalled[lane] && (!llr_valid[lane] || data != llr_last[lane]))
          fail($sformatf("lane %0d: beat %08h withdrawn or changed before it was taken", lane, llr_last[lane]));
        if (!llr_valid[lane] && data != llr_hold[lane])
          fail($sformatf("lane %0d: llr_data changed to %08h while llr_valid is low (holds %08h)",
                         lane, data, llr_hold[lane]));
        if (llr_valid[lane])
          llr_hold[lane] = data;
        if (llr_valid[lane] && llr_ready[lane])
          take_beat(lane, data);
        llr_stalled[lane] = llr_valid[lane] && !llr_ready[lane];
        llr_last[lane]    = data;
      end
    endfunction

    function automatic logic [31:0] header_out(logic [31:0] header);
      if (header[22])
        return header;
      if (header[31:24] != 0)
        return {header[31:24] - 8'd1, header[23:0]};
      return header | 32'h0040_0000;
    endfunction

    function automatic logic [31:0] register_mask(int address);
      case (address)
        REG_COMMAND: return 32'h0000_3F03;
        REG_ZONE:    return 32'h0000_000F;
        REG_TARGET0: return 32'hFFFF_FFFF;
        REG_TARGET1: return 32'hFFFF_FFFF;
        REG_SCALE:   return 32'h0000_FFFF;
        default:     return (address >= REG_STAGE0 && address < REG_STAGE0 + 8) ? 32'hFFFF_FFFF : 32'h0;
      endcase
    endfunction

    function automatic logic [31:0] make_header(int hop, bit write, bit done, int address);
      return {8'(hop), write, done, 6'(random_word()), 16'(address)};
    endfunction

    task automatic ring_post(logic [31:0] header, logic [31:0] data);
      ring_tx.push_back({1'b1, header});
      repeat (random_range(0, ring_gap_max))
        ring_tx.push_back({1'b0, 32'h0});
      ring_tx.push_back({1'b1, data});
      repeat (random_range(0, ring_gap_max) / 2)
        ring_tx.push_back({1'b0, 32'h0});
      ring_posted++;
    endtask

    // Waits for every posted frame to come back and returns the last
    task automatic ring_drain(output ring_frame_t frame);
      int waited = 0;
      frame = '0;
      while (ring_posted > 0) begin
        if (ring_rx.size() > 0) begin
          frame = ring_rx.pop_front();
          ring_posted--;
        end else begin
          @(posedge ring_clk);
          if (++waited > 400) begin
            fail($sformatf("ring: %0d frames did not come back", ring_posted));
            ring_posted = 0;
            ring_tx.delete();
          end
        end
      end
    endtask

    task automatic reg_post_write(int address, logic [31:0] data, bit dropped = 1'b0);
      ring_post(make_header(0, 1'b1, 1'b0, address), data);
      if (!dropped && address < 16 && register_mask(address) != 0) begin
        shadow[address]       = data & register_mask(address);
        shadow_known[address] = 1'b1;
      end
      if (dropped && address == REG_COMMAND)
        cmd_lost_expected = 1'b1;
      else if (address == REG_STATUS && data[2])
        cmd_lost_expected = 1'b0;
    endtask

    task automatic reg_write(int address, logic [31:0] data, bit dropped = 1'b0);
      ring_frame_t frame;
      reg_post_write(address, data, dropped);
      ring_drain(frame);
    endtask

    task automatic reg_read(int address, output logic [31:0] data);
      ring_frame_t frame;
      ring_post(make_header(0, 1'b0, 1'b0, address), random_word());
      ring_drain(frame);
      data = frame.data;
    endtask

    task automatic reg_check_all(string context_text);
      for (int address = 0; address < 16; address++)
        if (address != REG_STATUS)
          reg_check(address, context_text);
    endtask

    task automatic reg_check(int address, string context_text = "");
      logic [31:0] data;
      logic [31:0] expected;
      reg_read(address, data);
      if (address == REG_ID)
        expected = ID_VALUE;
      else if (address < 16 && register_mask(address) != 0)
        expected = shadow[address];
      else
        expected = 0;
      if ((address >= 16 || register_mask(address) == 0 || shadow_known[address]) && data !== expected)
        fail($sformatf("ring: register %04h reads %08h, expected %08h %s", address, data, expected,
                       context_text));
    endtask

    task automatic status_check(bit busy, bit overrun, string context_text);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data !== {29'h0, cmd_lost_expected, overrun, busy})
        fail($sformatf("ring: STATUS %08h, expected busy %0b overrun %0b cmd_lost %0b %s", data, busy, overrun,
                       cmd_lost_expected, context_text));
    endtask

    task automatic status_expect(logic [31:0] expected, string context_text);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (data !== expected)
        fail($sformatf("ring: STATUS %08h, expected %08h %s", data, expected, context_text));
    endtask

    task automatic wait_not_busy(int limit_frames, string context_text);
      logic [31:0] data;
      for (int poll = 0; poll < limit_frames; poll++) begin
        reg_read(REG_STATUS, data);
        if (data[0] == 1'b0) begin
          if (data[31:2] !== {29'h0, cmd_lost_expected})
            fail($sformatf("ring: STATUS %08h after %s", data, context_text));
          return;
        end
      end
      fail($sformatf("ring: busy never cleared after %s", context_text));
    endtask

    task automatic command(int op, int row = 0);
      reg_write(REG_COMMAND, {18'(random_word()), 6'(row), 6'(random_word()), 2'(op)});
    endtask

    task automatic post_command(int op, int row = 0);
      reg_post_write(REG_COMMAND, {18'(random_word()), 6'(row), 6'(random_word()), 2'(op)});
    endtask

    // ==========================================================================
    // Table, zones and targets
    // ==========================================================================

    function automatic logic [31:0] plain_entry();
      logic [31:0] entry = random_word();
      entry[7:0]   = 8'(random_range(-20, 20));
      entry[15:8]  = 8'(random_range(0, 12));
      entry[17:16] = 2'(random_range(1, 3));
      return entry;
    endfunction

    function automatic logic [255:0] plain_row();
      logic [255:0] row;
      for (int i = 0; i < 8; i++)
        row[32 * i +: 32] = plain_entry();
      return row;
    endfunction

    function automatic logic [255:0] random_row();
      logic [255:0] row;
      for (int i = 0; i < 8; i++)
        row[32 * i +: 32] = random_word();
      return row;
    endfunction

    // Taps at the ends of their range and small biases, so that errors
    // past 1,024 and the rounding of negative products reach the metrics
    function automatic logic [255:0] edge_row();
      logic [255:0] row;
      int           edges [4] = '{-128, -127, 127, 126};
      for (int i = 0; i < 8; i++) begin
        row[32 * i +: 32]      = random_word();
        row[32 * i +: 8]       = random_percent(50) ? 8'(edges[random_range(0, 3)]) : 8'(random_word());
        row[32 * i + 8 +: 8]   = 8'(random_range(0, 15));
      end
      return row;
    endfunction

    function automatic logic [31:0] taps(int h0a, int h1a, int h0b, int h1b);
      return {8'(h1b), 8'(h0b), 8'(h1a), 8'(h0a)};
    endfunction

    task automatic table_write(int row, logic [255:0] value);
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, value[32 * i +: 32]);
      post_command(OP_WRITE, row);
      begin
        ring_frame_t frame;
        ring_drain(frame);
      end
      wait_not_busy(40, $sformatf("WRITE_ROW %0d", row));
      model.write_row(row, value);
      if (alt_active)
        model_alt.write_row(row, value);
    endtask

    task automatic table_check(int row, int words = 8);
      logic [255:0] expected = model.read_row(row);
      logic [31:0]  data;
      reg_write(REG_STAGE0, ~expected[31:0]);
      command(OP_READ, row);
      wait_not_busy(40, $sformatf("READ_ROW %0d", row));
      for (int i = 0; i < 8; i++) begin
        shadow[REG_STAGE0 + i]       = expected[32 * i +: 32];
        shadow_known[REG_STAGE0 + i] = 1'b1;
      end
      for (int i = 0; i < 8; i += (words >= 8) ? 1 : 7)
        reg_check(REG_STAGE0 + i, $sformatf("after READ_ROW %0d", row));
    endtask

    task automatic zone_rows(int zone, int kind);
      for (int i = 0; i < 4; i++) begin
        case (kind)
          0: table_write(4 * zone + i, plain_row());
          1: table_write(4 * zone + i, random_row());
          3: table_write(4 * zone + i, edge_row());
          default: table_write(4 * zone + i, {8{32'h0002_0000}});
        endcase
      end
    endtask

    task automatic zone_registers(int zone, logic [63:0] target, logic [15:0] scale);
      reg_post_write(REG_ZONE, {28'(random_word()), 4'(zone)});
      reg_post_write(REG_TARGET0, target[31:0]);
      reg_post_write(REG_TARGET1, target[63:32]);
      reg_post_write(REG_SCALE, {16'(random_word()), scale});
      begin
        ring_frame_t frame;
        ring_drain(frame);
      end
    endtask

    task automatic zone_load_idle(int zone, logic [63:0] target, logic [15:0] scale);
      zone_registers(zone, target, scale);
      command(OP_ZONE);
      wait_not_busy(60, $sformatf("ZONE_LOAD %0d", zone));
      model.zone_load(zone, target, scale);
    endtask

    function automatic int clamp_sample(int value);
      return (value > 127) ? 127 : (value < -128) ? -128 : value;
    endfunction

    function automatic int channel_sample(int reader, bit a_now, bit a_last, bit b_now, bit b_last);
      return channel_taps[reader][0] * (a_now ? 1 : -1) + channel_taps[reader][1] * (a_last ? 1 : -1)
           + channel_taps[reader][2] * (b_now ? 1 : -1) + channel_taps[reader][3] * (b_last ? 1 : -1);
    endfunction

    function automatic void pack_words(int y0 [$], int y1 [$], ref logic [31:0] words [$]);
      words.delete();
      for (int i = 0; i < y0.size() / 2; i++)
        words.push_back({8'(y1[2 * i + 1]), 8'(y1[2 * i]), 8'(y0[2 * i + 1]), 8'(y0[2 * i])});
    endfunction

    function automatic void make_words(int steps, ref logic [31:0] words [$]);
      int y0 [$];
      int y1 [$];
      bit a_last = random_word() % 2;
      bit b_last = random_word() % 2;
      for (int k = 0; k < steps; k++) begin
        bit a = random_word() % 2;
        bit b = random_word() % 2;
        int burst = (random_word() % 64 == 0) ? 3 : 1;
        if (full_range) begin
          y0.push_back(random_percent(30) ? (random_percent(50) ? -128 : 127) : random_range(-128, 127));
          y1.push_back(random_percent(30) ? (random_percent(50) ? -128 : 127) : random_range(-128, 127));
          continue;
        end
        y0.push_back(clamp_sample(channel_sample(0, a, a_last, b, b_last)
                                  + burst * random_range(-noise_level, noise_level)));
        y1.push_back(clamp_sample(channel_sample(1, a, a_last, b, b_last)
                                  + burst * random_range(-noise_level, noise_level)));
        a_last = a;
        b_last = b;
      end
      pack_words(y0, y1, words);
    endfunction

    // Queues a sector; a word inside it may carry a second smp_first
    function automatic sector_record send_words(logic [31:0] words [$], int inner_first = -1);
      sector_record record = expect_sector(words);
      record.first_word = words_taken + smp_queue.size();
      push_words(words, 0, words.size(), inner_first);
      return record;
    endfunction

    function automatic void push_words(logic [31:0] words [$], int from, int to, int inner_first = -1);
      for (int i = from; i < to; i++)
        smp_queue.push_back({i == 0 || i == inner_first, i == words.size() - 1, words[i]});
    endfunction

    function automatic sector_record send_sector(int steps, int inner_first = -1);
      logic [31:0] words [$];
      make_words(steps, words);
      return send_words(words, inner_first);
    endfunction

    // Words outside a sector; smp_last alone is discarded too
    function automatic void send_junk(int count);
      repeat (count)
        smp_queue.push_back({1'b0, 1'(random_word()), random_word()});
    endfunction

    task automatic det_wait(int cycles);
      repeat (cycles)
        @(posedge det_clk);
    endtask

    task automatic ring_wait(int cycles);
      repeat (cycles)
        @(posedge ring_clk);
    endtask

    task automatic wait_words(longint count);
      int waited = 0;
      while (words_taken < count) begin
        @(posedge det_clk);
        if (++waited > 200000) begin
          fail($sformatf("input stalled at %0d words, waiting for %0d", words_taken, count));
          return;
        end
      end
    endtask

    // Waits until every queued word is taken and every expected beat is out
    task automatic drain(int limit_cycles = 100000);
      int waited = 0;
      while (outstanding() > 0 || smp_queue.size() > 0) begin
        @(posedge det_clk);
        if (++waited > limit_cycles) begin
          fail($sformatf("drain: %0d words not taken, %0d beats missing", smp_queue.size(), outstanding()));
          foreach (sectors[i]) begin
            if (sectors[i].remaining > 0) begin
              for (int b = 0; b < sectors[i].blocks; b++)
                if (sectors[i].block_left[b] > 0)
                  $display("  sector %0d (tag %0d, %0d steps) block %0d: %0d beats missing", sectors[i].id,
                           sectors[i].tag, sectors[i].steps, b, sectors[i].block_left[b]);
            end
          end
          sectors.delete();
          smp_queue.delete();
          return;
        end
      end
      while (sectors.size() > 0 && sectors[0].remaining == 0)
        void'(sectors.pop_front());
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task automatic power_up(int det_low = 0, int ring_low = 0);
      if (det_low == 0)
        det_low = random_range(8, 24);
      if (ring_low == 0)
        ring_low = random_range(8, 12);
      fork
        begin
          det_wait(det_low);
          det_rst_n <= 1'b1;
        end
        begin
          ring_wait(ring_low);
          ring_rst_n <= 1'b1;
        end
      join
      ring_wait(RESET_EDGES + 1);
      det_wait(RESET_EDGES + 2);
      status_check(1'b0, 1'b0, "after power-up");
      reg_check(REG_ID);
    endtask

    // Queues restart_words as soon as the reset acts, so that the first word
    // waits at the port for the first cycle after the reset
    task automatic det_reset_pulse(int cycles);
      int count = det_reset_count;
      @(posedge det_clk);
      det_rst_n <= 1'b0;
      for (int i = 0; i < cycles; i++) begin
        @(posedge det_clk);
        if (det_reset_count != count && restart_words.size() > 0) begin
          restart_record = send_words(restart_words);
          restart_words.delete();
        end
      end
      det_rst_n <= 1'b1;
    endtask

    task automatic ring_reset_pulse(int cycles);
      @(posedge ring_clk);
      ring_rst_n <= 1'b0;
      ring_wait(cycles);
      ring_rst_n <= 1'b1;
    endtask

    // First frame header sampled at the ring edge given by the interface, the
    // first edge after the release counting as one; called at the release edge
    task automatic ring_first_frame_after_reset();
      @(negedge ring_clk);
      repeat (FIRST_FRAME_EDGE - 2)
        @(negedge ring_clk);
      ring_tx.delete();
      ring_posted = 0;
      ring_rx.delete();
      ring_gap_max = 0;
      status_check(1'b0, 1'b0, "in the first frame after ring reset");
      ring_gap_max = 1;
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    task automatic bring_up();
      power_up();
      zone_rows(0, 0);
      zone_load_idle(0, target_main, 16'h2020);
    endtask

    // Peak-rate input with llr_ready high; throughput over whole blocks
    task automatic run_workload();
      sector_record first;
      sector_record second;
      int           block_from = 4;
      int           block_to;
      int           pairs;
      longint       cycles;

      bring_up();
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};
      first_word_cycle = -1;
      first  = send_sector(36000);
      second = send_sector(5000);
      drain();

      block_to = block_from + 4 * ((first.blocks - 2 - block_from) / 4);
      if (block_to > block_from && first.block_done.exists(block_from) && first.block_done.exists(block_to)) begin
        pairs  = 448 * (block_to - block_from);
        cycles = first.block_done[block_to] - first.block_done[block_from];
        $display("steady state: %0d pairs from block %0d to block %0d in %0d cycles", pairs, block_from,
                 block_to, cycles);
        $display("FIGURE pairs_per_kcycle %0d", (1000 * longint'(pairs)) / cycles);
      end else begin
        fail("workload: blocks for the steady-state figure did not complete");
      end
      $display("FIGURE cycles %0d", last_beat_cycle - first_word_cycle);
      $display("first sector: %0d beats, last beat %0d cycles after the first word", first.steps - 32,
               first.block_done[first.blocks - 1] - first_word_cycle);
      $display("whole run: %0d beats in %0d cycles", beats_taken, last_beat_cycle - first_word_cycle);
    endtask

    // Output held off at peak input long enough that the lag rule stops the
    // lane's contexts with jobs queued, and the sample buffers then fill
    task automatic long_drop(bit [1:0] lanes, int steps, int words, int cycles);
      longint start = words_taken;
      void'(send_sector(steps));
      wait_words(start + words);
      longest_stall = 0;
      for (int lane = 0; lane < 2; lane++)
        if (lanes[lane])
          ready_low_until[lane] = det_cycle + cycles;
      det_wait(cycles);
      $display("llr_ready low on lanes %02b for %0d cycles: smp_ready low for up to %0d cycles in a row", lanes,
               cycles, longest_stall);
      if (longest_stall < cycles / 4)
        fail($sformatf("smp_ready held low for at most %0d cycles while lanes %02b were held off for %0d",
                       longest_stall, lanes, cycles));
      drain();
    endtask

    // llr_ready drops: one cycle swept over chunk bursts, long on one and both
    task automatic run_backpressure();
      bring_up();

      // Design review R1: a one-cycle drop at every offset within a chunk's output
      sweep_enabled = 1'b1;
      void'(send_sector(5400));
      drain();
      sweep_enabled = 1'b0;

      // Long drops on one channel and on both
      long_drop((seed / 2) % 2 ? 2'b10 : 2'b01, 6000, 600, 3000);
      long_drop(2'b11, 6000, 400, 2500);

      // Random ready on both
      ready_percent[0] = random_range(30, 70);
      ready_percent[1] = random_range(30, 70);
      void'(send_sector(1400));
      void'(send_sector(1800));
      drain();

      // Noise against random and edge-value coefficients, with scales small
      // enough that every margin bit reaches the LLR
      full_range = 1'b1;
      for (int zone = 2; zone < 5; zone++) begin
        zone_rows(zone, (zone == 2) ? 1 : 3);
        zone_load_idle(zone, {random_word(), random_word()}, 16'(random_range(8, 40) * 257));
        void'(send_sector(2400));
        void'(send_sector(1600));
        drain();
      end
      full_range = 1'b0;
    endtask

    // Random input gaps and random llr_ready
    task automatic run_gaps();
      bring_up();
      zone_rows(2, 1);
      long_drops = 1'b1;
      for (int i = 0; i < 8; i++) begin

        // Second half: full-range samples against random coefficients and taps
        if (i == 4) begin
          drain();
          zone_load_idle(2, {random_word(), random_word()}, {8'(random_range(4, 48)), 8'(random_range(4, 48))});
          full_range = 1'b1;
        end

        smp_gap_percent  = random_range(0, 70);
        ready_percent[0] = random_range(25, 100);
        ready_percent[1] = random_range(25, 100);
        send_junk(random_range(0, 3));
        void'(send_sector(2 * random_range(17, 1000)));
        if (random_percent(50))
          drain();
      end
      drain();
      long_drops = 1'b0;
      full_range = 1'b0;
    endtask

    // Sector framing: short sectors, every final position, discards
    task automatic run_framing();
      int lengths [$] = '{2, 32, 34, 64, 100, 300, 480, 482, 500, 510, 512, 544, 576, 960, 1056, 66, 34};
      longint start;
      bring_up();
      smp_gap_percent = 20;
      ready_percent   = '{85, 95};

      // Discarded words, then each length class with words between sectors
      send_junk(5);
      foreach (lengths[i]) begin
        void'(send_sector(lengths[i]));
        send_junk(random_range(0, 2));
      end
      void'(send_sector(1024, 300));
      send_junk(2);
      drain();

      // Design review R5: back-to-back one-block sectors, one channel held
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};
      ready_low_until[0] = det_cycle + 2500;
      repeat (7)
        void'(send_sector(200));
      drain();

      // Final chunk decode against the next block's writes
      ready_percent = '{100, 100};
      foreach (lengths[i])
        if (lengths[i] >= 512)
          void'(send_sector(lengths[i]));
      void'(send_sector(512));
      drain();

      // Same final blocks under light backpressure
      ready_percent = '{70, 80};
      void'(send_sector(960));
      void'(send_sector(64));
      void'(send_sector(512));
      void'(send_sector(34));
      drain();
    endtask

    // Sector numbers across sectors without blocks and short sectors
    task automatic run_tags();
      bring_up();
      tag_watch       = 1'b1;
      input_strict    = 1'b1;
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};

      // Fifteen one-word sectors between two one-block sectors, so the
      // second sector runs on the other lane, first with llr_ready high
      void'(send_sector(200));
      repeat (15)
        void'(send_sector(2));
      void'(send_sector(200));
      drain();

      // Same with both channels held
      ready_low_until = '{det_cycle + 3000, det_cycle + 3000};
      tag_reported    = 1'b0;
      void'(send_sector(200));
      repeat (15)
        void'(send_sector(2));
      void'(send_sector(200));
      drain();

      // Sectors of 32 steps give no block either. One more block moves the
      // repeated number to the first sector's lane, whose channel is held.
      ready_low_until[model.next_block % 2] = det_cycle + 3000;
      tag_reported = 1'b0;
      void'(send_sector(200));
      void'(send_sector(200));
      repeat (14)
        void'(send_sector(32));
      void'(send_sector(200));
      drain();

      // Two blocks in each context, both channels held. The older block's
      // number comes back first, while the sector before it is still open.
      ready_low_until = '{det_cycle + 3000, det_cycle + 3000};
      tag_reported    = 1'b0;
      repeat (4)
        void'(send_sector(200));
      repeat (8)
        void'(send_sector(2));
      repeat (4)
        void'(send_sector(200));
      repeat (4)
        void'(send_sector(2));
      drain();
      input_strict = 1'b0;

      // Shortest sectors with a block, back to back, both channels held
      ready_low_until = '{det_cycle + 8000, det_cycle + 8000};
      tag_reported    = 1'b0;
      repeat (48)
        void'(send_sector(34));
      drain();

      $display("tags: at most %0d sector numbers in flight (cycle %0d) and %0d blocks", tag_span_max, tag_span_cycle,
               tag_blocks_max);
      $display("tags: %0d beats under a repeated sector number, beats waiting in %0d cycles", tag_aliases,
               tag_held_cycles);
      $display("tags: %0d first words waited for their number, at most %0d cycles past its last beat",
               number_waits, number_wait_max);
      tag_watch = 1'b0;

      // The number hold must have acted in each group with a repeated number
      if (number_waits < 4)
        fail($sformatf("tags: only %0d first words waited for their number", number_waits));

      // Beats must have waited at the port, or nothing was in flight
      if (tag_held_cycles < 5000)
        fail($sformatf("tags: beats waited at the port in only %0d cycles", tag_held_cycles));

      // The input register and the four-word buffer may hold the first
      // words of one block more than the detector holds.
      if (tag_blocks_max > 13)
        fail($sformatf("tags: %0d blocks had beats to come at once, against the specification's twelve",
                       tag_blocks_max));
    endtask

    // Registers, table rows, busy and overrun, hops and unlisted addresses
    task automatic run_ring();
      int           order [$];
      logic [31:0]  data;
      ring_frame_t  frame;
      longint       start;

      power_up();

      // Every register written and read back
      for (int address = REG_COMMAND; address < REG_STAGE0 + 8; address++) begin
        if (address == 7)
          continue;
        if (address == REG_COMMAND)
          command(OP_NONE, random_range(0, 63));
        else
          reg_write(address, random_word());
      end
      reg_check_all("after the first writes");
      ring_wait(4);
      status_check(1'b0, 1'b0, "after COMMAND with no op");

      // Unlisted addresses read 0 and ignore writes
      order = '{16'h0007, 16'h0010, 16'h0013, 16'h0102, 16'h0103, 16'h1006, 16'h8008, 16'hFFFF, 16'h0020};
      foreach (order[i]) begin
        reg_write(order[i], 32'hFFFF_FFFF);
        reg_check(order[i]);
      end
      reg_check_all("after writes to unlisted addresses");
      status_check(1'b0, 1'b0, "after writes to unlisted addresses");

      // Frames for other nodes and frames already served
      ring_gap_max = 3;
      for (int i = 0; i < 40; i++) begin
        int hop = (i % 4 == 0) ? 0 : random_range(1, 255);
        ring_post(make_header(hop, random_word() % 2, hop == 0, random_range(0, 15)), random_word());
      end
      ring_drain(frame);
      ring_gap_max = 1;
      reg_check_all("after frames for other nodes");

      // Table rows written and read back
      order = '{0, 63, 17, 42, 5, 6};
      foreach (order[i])
        table_write(order[i], random_row());
      foreach (order[i])
        table_check(order[i]);

      // Busy right after a command, then a command dropped while busy
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, random_word());
      ring_drain(frame);
      ring_gap_max = 0;
      post_command(OP_WRITE, 9);
      ring_post(make_header(0, 1'b0, 1'b0, REG_STATUS), 32'h0);
      ring_gap_max = 1;
      ring_drain(frame);
      if (frame.data !== 32'h1)
        fail($sformatf("ring: STATUS %08h right after WRITE_ROW, expected busy", frame.data));
      wait_not_busy(40, "WRITE_ROW 9");
      begin
        logic [255:0] row;
        for (int i = 0; i < 8; i++)
          row[32 * i +: 32] = shadow[REG_STAGE0 + i];
        model.write_row(9, row);
      end
      ring_gap_max = 0;
      post_command(OP_WRITE, 10);
      reg_post_write(REG_COMMAND, {18'h0, 6'd3, 6'h0, 2'(OP_READ)}, 1'b1);
      ring_drain(frame);
      ring_gap_max = 1;
      reg_check(REG_COMMAND, "after a COMMAND write while busy");
      wait_not_busy(40, "WRITE_ROW 10");
      status_check(1'b0, 1'b1, "after a COMMAND write while busy");
      reg_write(REG_STATUS, 32'h2);
      status_check(1'b0, 1'b0, "after clearing overrun");
      begin
        logic [255:0] row;
        for (int i = 0; i < 8; i++)
          row[32 * i +: 32] = shadow[REG_STAGE0 + i];
        model.write_row(10, row);
      end
      table_check(9);
      table_check(10);

      // Zone 0 for traffic, zone 1 requested while a sector is open
      zone_rows(0, 0);
      zone_rows(1, 1);
      zone_load_idle(0, target_main, 16'h2020);
      zone_registers(1, target_other, 16'h1430);
      start = words_taken;
      smp_gap_percent = 70;
      void'(send_sector(3000));
      wait_words(start + 60);
      command(OP_ZONE);
      status_check(1'b1, 1'b0, "while ZONE_LOAD waits for the sector");

      // Each crossing register and COMMAND dropped while busy
      order = '{REG_STAGE0, REG_STAGE0 + 1, REG_STAGE0 + 2, REG_STAGE0 + 3, REG_STAGE0 + 4, REG_STAGE0 + 5,
                REG_STAGE0 + 6, REG_STAGE0 + 7, REG_ZONE, REG_TARGET0, REG_TARGET1, REG_SCALE, REG_COMMAND};
      foreach (order[i]) begin
        reg_write(order[i], ~shadow[order[i]], 1'b1);
        reg_check(order[i], "after a write while busy");
        status_check(1'b1, 1'b1, $sformatf("after a write to %0d while busy", order[i]));
        if (i % 3 == 0) begin
          reg_write(REG_STATUS, 32'h1);
          status_check(1'b1, 1'b1, "after writing 1 to the busy bit");
        end
        reg_write(REG_STATUS, 32'h2);
        status_check(1'b1, 1'b0, "after clearing overrun while busy");
      end
      model.zone_load(1, target_other, 16'h1430);
      smp_gap_percent = 0;
      wait_not_busy(4000, "ZONE_LOAD 1 behind an open sector");
      void'(send_sector(1200));
      drain();
      reg_check_all("at the end");

      // STATUS.cmd_lost on the node as it stands
      cmd_lost_cases();
    endtask

    // Zone loads: during traffic, back to back, idle, and seeks
    task automatic run_zone();
      int          lengths [4] = '{34, 64, 66, 100};
      longint      start;
      logic [31:0] data;

      power_up();
      zone_rows(0, 0);
      zone_rows(1, 0);
      zone_rows(2, 1);
      zone_rows(3, 0);
      zone_load_idle(0, target_main, 16'h2020);
      ready_percent = '{90, 100};

      // Design review R4: load requested during a sector with the next queued behind it
      zone_registers(1, target_other, 16'h1828);
      start = words_taken;
      void'(send_sector(2000));
      wait_words(start + 80);
      command(OP_ZONE);
      model.zone_load(1, target_other, 16'h1828);
      void'(send_sector(1500));
      wait_not_busy(4000, "ZONE_LOAD 1 during traffic");
      drain();

      // Load while the input is idle completes, and a following write is kept
      zone_registers(2, target_main, 16'h3010);
      command(OP_ZONE);
      wait_not_busy(60, "ZONE_LOAD 2 while idle");
      model.zone_load(2, target_main, 16'h3010);
      reg_write(REG_ZONE, 32'h3);
      reg_check(REG_ZONE, "right after an idle ZONE_LOAD");
      status_check(1'b0, 1'b0, "after a ZONE write once busy cleared");

      // Seek to another zone right after
      reg_write(REG_SCALE, 32'h0000_2420);
      command(OP_ZONE);
      wait_not_busy(60, "ZONE_LOAD 3 right after ZONE_LOAD 2");
      model.zone_load(3, target_main, 16'h2420);
      void'(send_sector(1100));
      drain();

      // Load requested with no sector open, input offered right after
      zone_registers(2, target_other, 16'h2020);
      command(OP_ZONE);
      model.zone_load(2, target_other, 16'h2020);
      det_wait(20);
      void'(send_sector(900));
      wait_not_busy(200, "ZONE_LOAD 2 with input waiting");
      drain();

      // Back-to-back one-block sectors with the load requested inside one
      zone_registers(0, target_main, 16'h2020);
      smp_gap_percent = 0;
      void'(send_sector(300));
      start = words_taken + smp_queue.size();
      void'(send_sector(300));
      wait_words(start + 20);
      command(OP_ZONE);
      model.zone_load(0, target_main, 16'h2020);
      void'(send_sector(300));
      void'(send_sector(600));
      wait_not_busy(2000, "ZONE_LOAD 0 between one-block sectors");
      drain();

      // Load requested inside short sectors, which end while the traceback
      // has nothing queued, so only the splitter's drain holds the load back
      foreach (lengths[i]) begin
        logic [31:0]  words [$];
        sector_record record;
        int           zone = (i % 2) ? 1 : 3;
        logic [15:0]  scale = 16'(16'h2C0C + 16'h0101 * i);
        zone_registers(zone, target_other, scale);
        make_words(lengths[i], words);
        record = expect_sector(words);
        start  = words_taken + smp_queue.size();
        push_words(words, 0, words.size() / 2);
        wait_words(start + words.size() / 2);
        command(OP_ZONE);
        model.zone_load(zone, target_other, scale);
        push_words(words, words.size() / 2, words.size());
        void'(send_sector(random_range(34, 300) * 2));
        wait_not_busy(400, "ZONE_LOAD inside a short sector");
        drain();
      end

      // Every zone once more, each with its own decode
      for (int zone = 3; zone >= 0; zone--) begin
        zone_load_idle(zone, (zone % 2) ? target_other : target_main, 16'(16'h1010 * (zone + 1)));
        void'(send_sector(700));
        drain();
      end
    endtask

    // Command handshake swept against a reset pulse on one clock
    task automatic sweep_command(bit on_ring, int offset, int op, int row);
      logic [255:0] old_row = model.read_row(row);
      logic [255:0] new_row;
      logic [255:0] stage_before;
      logic [31:0]  data;
      ring_frame_t  frame;

      // A fresh stage: the new row of WRITE_ROW, stale contents for READ_ROW
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, random_word());
      ring_drain(frame);
      for (int i = 0; i < 8; i++)
        stage_before[32 * i +: 32] = shadow[REG_STAGE0 + i];
      new_row = (op == OP_WRITE) ? stage_before : old_row;

      // Command, then the reset at the offset
      post_command(op, row);
      if (on_ring) begin
        ring_wait(offset);
        ring_reset_pulse(8);
        ring_first_frame_after_reset();
      end else begin
        det_wait(offset);
        det_reset_pulse(8);
        ring_drain(frame);
        det_wait(RESET_EDGES + 1);
      end
      wait_not_busy(60, $sformatf("op %0d swept at offset %0d", op, offset));

      // Row and stage: a det reset repeats the command, a ring reset may cancel it
      reg_write(REG_STATUS, 32'h2);
      for (int i = 0; i < 8; i++)
        shadow_known[REG_STAGE0 + i] = 1'b0;
      if (op == OP_READ) begin
        int     matches_old = 0;
        int     matches_new = 0;
        for (int i = 0; i < 8; i++) begin
          reg_read(REG_STAGE0 + i, data);
          matches_old += (data == stage_before[32 * i +: 32]);
          matches_new += (data == old_row[32 * i +: 32]);
        end
        if (matches_new != 8 && (on_ring == 0 || matches_old != 8))
          fail($sformatf("READ_ROW %0d with reset at offset %0d: stage is %0d words old, %0d words of the row",
                         row, offset, matches_old, matches_new));
      end else begin
        logic [255:0] expected_new = new_row;
        int           matches_old = 0;
        int           matches_new = 0;
        command(OP_READ, row);
        wait_not_busy(40, "READ_ROW after the sweep");
        for (int i = 0; i < 8; i++) begin
          reg_read(REG_STAGE0 + i, data);
          matches_old += (data == old_row[32 * i +: 32]);
          matches_new += (data == expected_new[32 * i +: 32]);
        end
        if (matches_new == 8)
          model.write_row(row, expected_new);
        else if (!(on_ring && matches_old == 8))
          fail($sformatf("WRITE_ROW %0d with reset at offset %0d: row is %0d words old, %0d words new",
                         row, offset, matches_old, matches_new));
      end
      for (int i = 0; i < 8; i++)
        shadow_known[REG_STAGE0 + i] = 1'b0;
    endtask

    // Zone load swept against a reset; a ring reset may cancel it, never split it
    task automatic sweep_zone_load(bit on_ring, int offset, int zone, logic [63:0] target, logic [15:0] scale);
      sector_record record;
      ring_frame_t  frame;
      zone_registers(zone, target, scale);
      post_command(OP_ZONE);
      if (on_ring) begin
        model_alt  = copy_model(model);
        alt_active = 1'b1;
      end
      model.zone_load(zone, target, scale);
      if (on_ring) begin
        ring_wait(offset);
        ring_reset_pulse(8);
        ring_first_frame_after_reset();
      end else begin
        det_wait(offset);
        det_reset_pulse(8);
        ring_drain(frame);
      end
      wait_not_busy(60, $sformatf("ZONE_LOAD swept at offset %0d", offset));
      reg_write(REG_TARGET0, target[31:0]);
      reg_check(REG_TARGET0, "after the reset");
      record = send_sector(1000);
      drain();
      if (on_ring) begin
        $display("ring reset %0d cycles after ZONE_LOAD: %s", offset,
                 (record.variant == 1) ? "load cancelled" : (record.variant == 0) ? "load completed"
                                                          : "zones give the same beats");
        if (record.variant == 1)
          model = model_alt;
        alt_active = 1'b0;
      end
    endtask

    // Det reset: mid-traffic, minimum length, against commands
    task automatic run_det_reset();
      logic [31:0] words [$];
      longint      start;
      bring_up();
      zone_rows(1, 0);
      for (int row = 36; row < 40; row++)
        table_write(row, random_row());

      // Mid-traffic at minimum length, a word in the first cycle after
      ready_percent = '{70, 80};
      start = words_taken;
      void'(send_sector(3000));
      wait_words(start + 700);
      make_words(1000, restart_words);
      det_reset_pulse(8);
      drain();

      // Long reset with input offered throughout, after a one-block sector
      void'(send_sector(400));
      wait_words(words_taken + 150);
      det_wait(random_range(0, 300));
      make_words(600, restart_words);
      det_reset_pulse(60);
      drain();

      // Reset at every offset of a command handshake
      for (int offset = 0; offset < 96; offset += 4)
        sweep_command(1'b0, offset, (offset % 8 == 0) ? OP_WRITE : OP_READ, 36 + (offset / 4) % 4);
      for (int offset = 0; offset < 48; offset += 12)
        sweep_zone_load(1'b0, offset, (offset / 12) % 2, (offset % 24 == 0) ? target_other : target_main,
                        16'(16'h1020 + offset));
    endtask

    // Ring reset: mid-traffic, minimum length, against commands and zone loads
    task automatic run_ring_reset();
      longint      start;
      ring_frame_t frame;
      bring_up();
      zone_rows(1, 1);
      for (int row = 36; row < 40; row++)
        table_write(row, random_row());

      // Mid-traffic with frames in flight, first frame right after
      ready_percent = '{80, 60};
      start = words_taken;
      void'(send_sector(2600));
      wait_words(start + 500);
      for (int i = 0; i < 6; i++)
        ring_post(make_header(0, 1'b0, 1'b0, REG_ID), random_word());
      ring_wait(3);
      ring_reset_pulse(8);
      ring_first_frame_after_reset();
      reg_check(REG_ID, "after ring reset in traffic");
      drain();

      // Reset at every offset of a command handshake
      for (int offset = 0; offset < 14; offset++)
        sweep_command(1'b1, offset, (offset % 2 == 0) ? OP_WRITE : OP_READ, 36 + offset % 4);

      // Zone load torn by a ring reset must leave both lanes on one zone
      for (int offset = 0; offset < 6; offset++)
        sweep_zone_load(1'b1, offset, 1 - offset % 2, (offset % 2) ? target_main : target_other,
                        (offset % 2) ? 16'h2020 : 16'h0C34);

      // Load waiting on an open sector is cancelled by a ring reset
      zone_registers(1, target_other, 16'h0808);
      start = words_taken;
      void'(send_sector(2000));
      wait_words(start + 100);
      command(OP_ZONE);
      status_check(1'b1, 1'b0, "while ZONE_LOAD waits");
      ring_reset_pulse(8);
      ring_first_frame_after_reset();
      reg_write(REG_TARGET0, 32'h1234_5678);
      reg_check(REG_TARGET0, "right after ring reset");
      void'(send_sector(1000));
      drain();
    endtask

    // Both resets: together, overlapping, and held across a row commit
    task automatic run_both_resets();
      logic [31:0]  words [$];
      logic [255:0] row_a;
      longint       start;
      ring_frame_t  frame;

      power_up(8, 8);
      zone_rows(0, 0);
      zone_load_idle(0, target_main, 16'h2020);
      ready_percent = '{85, 85};

      // Together at minimum length, in traffic
      start = words_taken;
      void'(send_sector(2000));
      wait_words(start + 500);
      make_words(800, restart_words);
      fork
        det_reset_pulse(8);
        ring_reset_pulse(8);
      join
      ring_first_frame_after_reset();
      drain();

      // Overlapping in both orders
      for (int order = 0; order < 3; order++) begin
        start = words_taken;
        void'(send_sector(1200));
        wait_words(start + 300);
        make_words(500, restart_words);
        fork
          begin
            if (order == 1)
              ring_wait(3);
            det_reset_pulse((order == 2) ? 30 : 8);
          end
          begin
            if (order == 0)
              det_wait(5);
            ring_reset_pulse(8);
          end
        join
        ring_first_frame_after_reset();
        drain();
      end

      // Design review R4: det reset held while a row commit waits
      row_a = random_row();
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, row_a[32 * i +: 32]);
      ring_drain(frame);
      @(posedge det_clk);
      det_rst_n <= 1'b0;
      det_wait(RESET_EDGES + 2);
      command(OP_WRITE, 44);
      ring_wait(10);
      status_check(1'b1, 1'b0, "with WRITE_ROW waiting on det reset");
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_STAGE0 + i, random_word(), 1'b1);
        reg_check(REG_STAGE0 + i, "after a stage write during det reset");
      end
      status_check(1'b1, 1'b1, "after stage writes during det reset");
      @(posedge det_clk);
      det_rst_n <= 1'b1;
      wait_not_busy(40, "WRITE_ROW released by det reset");
      reg_write(REG_STATUS, 32'h2);
      model.write_row(44, row_a);
      table_check(44);

      // Ring reset drops a request that det reset held back
      @(posedge det_clk);
      det_rst_n <= 1'b0;
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, random_word());
      ring_drain(frame);
      command(OP_WRITE, 44);
      ring_wait(4);
      ring_reset_pulse(8);
      ring_first_frame_after_reset();
      ring_wait(20);
      @(posedge det_clk);
      det_rst_n <= 1'b1;
      det_wait(20);
      status_check(1'b0, 1'b0, "after the request was dropped");
      table_check(44);

      // Traffic after all of it
      void'(send_sector(1500));
      drain();
    endtask

    // Noiseless sector from given bits, with sample overrides at given steps
    function automatic void case_words(bit a [$], bit b [$], int steps [$], int reader0 [$], int reader1 [$],
                                       ref int y0 [$], ref logic [31:0] words [$]);
      int y1 [$];
      y0.delete();
      for (int k = 0; k < a.size(); k++) begin
        bit a_last = (k == 0) ? 1'b0 : a[k - 1];
        bit b_last = (k == 0) ? 1'b0 : b[k - 1];
        y0.push_back(channel_sample(0, a[k], a_last, b[k], b_last));
        y1.push_back(channel_sample(1, a[k], a_last, b[k], b_last));
      end
      foreach (steps[i]) begin
        y0[steps[i]] = reader0[i];
        y1[steps[i]] = y1[steps[i]] + reader1[i];
      end
      pack_words(y0, y1, words);
    endfunction

    function automatic void print_case(string name, int step, bit a [$], int y0 [$]);
      logic [31:0] beat;
      for (int k = step - 2; k <= step + 2; k++) begin
        int margin_a = -1;
        int margin_b = -1;
        foreach (model.decisions[i])
          if (model.decisions[i].sector_step == k) begin
            margin_a = model.decisions[i].margin_a;
            margin_b = model.decisions[i].margin_b;
          end
        beat = beat_log.exists(k) ? beat_log[k] : 32'h0;
        $display("%s: step %0d a %0d y0 %4d: llr_a %3d llr_b %3d, model margins %0d %0d", name, k, a[k], y0[k],
                 $signed(beat[5:0]), $signed(beat[11:6]), margin_a, margin_b);
      end
    endfunction

    // Exact llr_a of one logged step
    function automatic void expect_llr_a(string name, int step, int expected);
      logic [31:0] beat;
      if (!beat_log.exists(step)) begin
        fail($sformatf("%s: no beat for step %0d", name, step));
        return;
      end
      beat = beat_log[step];
      if ($signed(beat[5:0]) != expected)
        fail($sformatf("%s: llr_a at step %0d is %0d, expected %0d", name, step, $signed(beat[5:0]), expected));
    endfunction

    // Design review R2, merged paths and the soft-output update
    task automatic run_llr_cases();
      bit          a [$];
      bit          b [$];
      int          y0 [$];
      logic [31:0] words [$];
      logic [31:0] beat;
      logic [63:0] target_soft;
      int          merged_steps [2] = '{160, 200};

      power_up();
      zone_rows(5, 2);
      for (int row = 24; row < 28; row++)
        table_write(row, {8{(row < 26) ? 32'h0002_0000 : 32'h0003_0000}});
      target_soft = {taps(24, -24, 64, 0), taps(32, 32, 0, 0)};

      // Random bits with the cases' patterns forced
      for (int k = 0; k < 480; k++) begin
        a.push_back(random_word() % 2);
        b.push_back(random_word() % 2);
      end
      a[99]  = 1;
      a[100] = 1;
      a[101] = 1;
      for (int k = 149; k < 160; k++)
        a[k] = 1;
      a[160] = 0;
      a[161] = 0;
      a[199] = 1;
      a[200] = 0;
      a[201] = 0;
      for (int k = 298; k < 304; k++)
        a[k] = 1;
      for (int k = 398; k < 405; k++) begin
        a[k] = 1;
        b[k] = 1;
      end

      // R2: taps 32 and 32, y[k] = 32 and y[k+1] = 64, so the bit is sure.
      // Merged paths: y[200] = 40 favours the wrong bit by 16 on every path,
      // the clean step after shows the right one. At step 160 the same
      // follows three near ties that closed (steps 150, 153 and 156).
      zone_load_idle(5, target_cases, 16'h2020);
      channel_taps = '{'{32, 32, 0, 0}, '{0, 0, 32, 32}};
      case_words(a, b, '{100, 150, 153, 156, 160, 200}, '{32, 32, 32, 32, 40, 40}, '{0, 0, 0, 0, 0, 0}, y0,
                 words);
      log_record = send_words(words);
      drain();
      print_case("R2 margin case", 100, a, y0);
      print_case("merged-path case after near ties", 160, a, y0);
      print_case("merged-path case", 200, a, y0);
      beat = beat_log.exists(100) ? beat_log[100] : 32'h0;
      if ($signed(beat[5:0]) >= 0)
        fail($sformatf("R2 case: llr_a at step 100 is %0d, expected a sure 1", $signed(beat[5:0])));
      foreach (merged_steps[i]) begin
        beat = beat_log.exists(merged_steps[i]) ? beat_log[merged_steps[i]] : 32'h0;
        if ($signed(beat[5:0]) <= 0)
          fail($sformatf("merged-path case: llr_a at step %0d is %0d, expected a 0", merged_steps[i],
                         $signed(beat[5:0])));
      end

      // Soft-output update, both cases in one sector. Limit: the path with
      // a[300] and a[301] inverted ties at step 301 and loses by 160 at 302,
      // so bit 300 is sure. Fading lead: the path with a[400] and a[401]
      // inverted trails by 136 at step 401 and merges only 8 behind at 402.
      beat_log.delete();
      zone_load_idle(6, target_soft, 16'h2020);
      channel_taps = '{'{32, 32, 0, 0}, '{24, -24, 64, 0}};
      case_words(a, b, '{300, 301, 400, 402}, '{32, 0, 36, 0}, '{-24, 0, -24, 40}, y0, words);
      log_record = send_words(words);
      drain();
      print_case("soft-output limit case", 300, a, y0);
      print_case("fading-lead case", 401, a, y0);
      expect_llr_a("soft-output limit case", 300, -16);
      expect_llr_a("fading-lead case", 400, -4);
      expect_llr_a("fading-lead case", 401, -4);
    endtask

    // STATUS.cmd_lost against commands, data writes, clears and resets
    task automatic cmd_lost_cases();
      int           guarded [$] = '{REG_ZONE, REG_TARGET0, REG_TARGET1, REG_SCALE, REG_STAGE0, REG_STAGE0 + 3,
                                    REG_STAGE0 + 7};
      logic [255:0] row;
      logic [31:0]  words [$];
      longint       start;
      ring_frame_t  frame;

      reg_write(REG_STATUS, 32'h6);
      zone_rows(1, 0);
      status_expect(32'h0, "after clearing STATUS and commands accepted while idle");

      // STATUS in the frame right after an accepted WRITE_ROW
      row = random_row();
      for (int i = 0; i < 8; i++)
        reg_post_write(REG_STAGE0 + i, row[32 * i +: 32]);
      ring_drain(frame);
      ring_gap_max = 0;
      post_command(OP_WRITE, 12);
      ring_post(make_header(0, 1'b0, 1'b0, REG_STATUS), 32'h0);
      ring_gap_max = 1;
      ring_drain(frame);
      if (frame.data !== 32'h1)
        fail($sformatf("ring: STATUS %08h right after an accepted WRITE_ROW, expected busy alone", frame.data));
      wait_not_busy(40, "WRITE_ROW 12");
      model.write_row(12, row);
      command(OP_NONE, 5);
      status_expect(32'h0, "after COMMAND with no op while idle");

      // Zone load held busy by an open sector whose last words wait
      zone_registers(1, target_other, 16'h1828);
      make_words(1200, words);
      void'(expect_sector(words));
      start = words_taken + smp_queue.size();
      push_words(words, 0, 100);
      wait_words(start + 100);
      command(OP_ZONE);
      model.zone_load(1, target_other, 16'h1828);
      status_expect(32'h1, "while ZONE_LOAD waits for the sector");

      // COMMAND while busy sets overrun and cmd_lost
      reg_write(REG_COMMAND, {18'h0, 6'd7, 6'h0, 2'(OP_WRITE)}, 1'b1);
      reg_check(REG_COMMAND, "after a COMMAND write while busy");
      status_expect(32'h7, "after a COMMAND write while busy");

      // Writing 0, or 1 to other bits, clears nothing
      reg_write(REG_STATUS, 32'h0);
      status_expect(32'h7, "after writing 0 to STATUS");
      reg_write(REG_STATUS, 32'hFFFF_FFF9);
      status_expect(32'h7, "after writing 1 to every bit but 1 and 2");

      // Each bit clears alone
      reg_write(REG_STATUS, 32'h2);
      status_expect(32'h5, "after clearing overrun with cmd_lost set");
      reg_write(REG_STATUS, 32'h4);
      status_expect(32'h1, "after clearing cmd_lost");
      reg_write(REG_COMMAND, {18'h0, 6'd0, 6'h0, 2'(OP_NONE)}, 1'b1);
      status_expect(32'h7, "after a COMMAND write with no op while busy");
      reg_write(REG_STATUS, 32'h4);
      status_expect(32'h3, "after clearing cmd_lost with overrun set");
      reg_write(REG_STATUS, 32'h2);
      status_expect(32'h1, "after clearing overrun");
      reg_write(REG_COMMAND, {18'h0, 6'd20, 6'h0, 2'(OP_READ)}, 1'b1);
      reg_write(REG_STATUS, 32'h6);
      status_expect(32'h1, "after clearing both bits at once");

      // Data writes while busy set overrun alone
      foreach (guarded[i]) begin
        reg_write(guarded[i], ~shadow[guarded[i]], 1'b1);
        reg_check(guarded[i], "after a write while busy");
        status_expect(32'h3, $sformatf("after a write to %0d while busy", guarded[i]));
        reg_write(REG_STATUS, 32'h2);
      end

      // A data write leaves a set cmd_lost set
      reg_write(REG_COMMAND, {18'h0, 6'd3, 6'h0, 2'(OP_ZONE)}, 1'b1);
      reg_write(REG_STATUS, 32'h2);
      reg_write(REG_SCALE, ~shadow[REG_SCALE], 1'b1);
      status_expect(32'h7, "after a SCALE write while busy with cmd_lost set");
      reg_write(REG_STATUS, 32'h2);

      // Writes that busy does not guard set neither bit
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(16'h0007, 32'hFFFF_FFFF);
      status_expect(32'h5, "after writes to ID and an unlisted address while busy");

      // cmd_lost outlasts busy and a det reset
      push_words(words, 100, words.size());
      wait_not_busy(4000, "ZONE_LOAD 1 behind an open sector");
      drain();
      status_expect(32'h4, "after the ZONE_LOAD completed");
      det_reset_pulse(8);
      det_wait(RESET_EDGES + 2);
      status_expect(32'h4, "after a det reset");
      void'(send_sector(600));
      drain();

      // Ring reset at minimum length clears it, first while idle
      ring_reset_pulse(8);
      ring_first_frame_after_reset();
      status_expect(32'h0, "after a ring reset while idle");

      // Then while busy, with both bits set. The load repeats the current
      // zone, so the beats do not depend on whether the reset cancels it.
      zone_registers(1, target_other, 16'h1828);
      make_words(800, words);
      void'(expect_sector(words));
      start = words_taken + smp_queue.size();
      push_words(words, 0, 60);
      wait_words(start + 60);
      command(OP_ZONE);
      reg_write(REG_COMMAND, {18'h0, 6'd9, 6'h0, 2'(OP_WRITE)}, 1'b1);
      status_expect(32'h7, "before a ring reset while busy");
      ring_reset_pulse(8);
      ring_first_frame_after_reset();
      status_expect(32'h0, "after a ring reset while busy");
      push_words(words, 60, words.size());
      drain();

      // Commands accepted after it leave it clear
      zone_load_idle(0, target_main, 16'h2020);
      table_check(12);
      status_expect(32'h0, "after commands accepted once the ring reset ended");
      void'(send_sector(600));
      drain();
      reg_check(REG_ID, "at the end");
    endtask

    task automatic run_cmd_lost();
      bring_up();
      status_expect(32'h0, "after power-up and commands accepted while idle");
      cmd_lost_cases();
    endtask

    // ==========================================================================
    // Zone loads against open sectors and resets
    // ==========================================================================

    // Variant that every beat of a sector matched (2 for both, -1 for neither)
    function automatic int whole_zone(sector_record record);
      bit all_first  = record.variant_beats[0] == record.beats_seen;
      bit all_second = record.two_variants && record.variant_beats[1] == record.beats_seen;
      if (record.beats_seen == 0)
        return -1;
      return (all_first && all_second) ? 2 : all_first ? 0 : all_second ? 1 : -1;
    endfunction

    // Fails a sector decoded with a mix of the two zones, or with the wrong one
    function automatic int judge_zone(sector_record record, string names [2], int required, string context_text);
      int zone = whole_zone(record);
      if (zone < 0)
        fail({$sformatf("%s: sector %0d decoded with neither zone whole, %0d of %0d beats match zone %s, ",
                        context_text, record.id, record.variant_beats[0], record.beats_seen, names[0]),
              $sformatf("%0d match zone %s; first beat on neither, %s of zone %s", record.variant_beats[1],
                        names[1], record.first_other, names[0])});
      else if (required >= 0 && zone != required && zone != 2)
        fail($sformatf("%s: sector %0d decoded with zone %s, expected zone %s (%0d of %0d beats match zone %s)",
                       context_text, record.id, names[zone], names[required], record.variant_beats[required],
                       record.beats_seen, names[required]));
      return zone;
    endfunction

    // Waits for the det_clk edge that is the given count after the COMMAND
    // data beat was taken, the first edge after that beat counting as one
    task automatic wait_command_edge(int edges);
      int seen    = 0;
      int waited  = 0;
      while (seen < edges) begin
        @(posedge det_clk);
        if (command_beat_time >= 0 && $realtime > command_beat_time)
          seen++;
        if (++waited > 2000) begin
          fail("COMMAND data beat never reached the node");
          return;
        end
      end
    endtask

    // Polls STATUS until busy clears, failing if it clears while the sector has beats to come
    task automatic busy_until_sector(sector_record record, int limit_frames, string context_text);
      logic [31:0] data;
      for (int poll = 0; poll < limit_frames; poll++) begin
        reg_read(REG_STATUS, data);
        if (data[0] == 1'b0) begin
          if (record != null && record.remaining > 0)
            fail($sformatf("%s: STATUS.busy reads 0 while sector %0d has %0d of %0d beats to come", context_text,
                           record.id, record.remaining, record.steps - 32));
          return;
        end
      end
      fail($sformatf("%s: busy never cleared", context_text));
    endtask

    // ZONE_LOAD on an empty detector, a sector's first word offered at the
    // given det_clk edge after the COMMAND data beat is taken (0 for the
    // last edge before it). A sector whose first word is taken before
    // smp_ready falls is open, so it keeps the old zone and the load waits
    // for its last beat.
    task automatic pending_case(int offset, logic [15:0] scale_new, ref int outcomes [3]);
      string        names [2] = '{"A", "B"};
      logic [31:0]  words [$];
      sector_record record;
      ring_frame_t  frame;
      int           zone;
      int           expected;
      string        label;
      realtime      beat_time;

      zone_load_idle(0, target_main, 16'h2020);
      zone_registers(1, target_other, scale_new);
      model_alt = copy_model(model);
      model_alt.zone_load(1, target_other, scale_new);
      alt_active = 1'b1;
      make_words(600, words);

      // Command beats back to back. The node takes the data beat one ring
      // cycle after the bench drives it.
      ring_gap_max = 0;
      post_command(OP_ZONE);
      ring_gap_max = 1;
      while (ring_tx.size() > 0)
        @(posedge det_clk);
      beat_time = ring_edge_time + 10.0;
      while ($realtime <= beat_time + (offset - 1) * period_ns)
        @(posedge det_clk);
      watch_word        = words_taken + smp_queue.size();
      watch_taken_cycle = -1;
      watch_low_cycle   = -1;
      watch_words_early = 0;
      watch_armed       = 1'b1;
      record     = send_words(words);
      alt_active = 1'b0;
      ring_drain(frame);
      label = $sformatf("zone_pending offset %0d", offset);

      // Old zone if the first word went in before smp_ready fell
      det_wait(40);
      expected = (watch_taken_cycle >= 0 && (watch_low_cycle < 0 || watch_taken_cycle < watch_low_cycle)) ? 0 : 1;
      busy_until_sector((expected == 0) ? record : null, 4000, label);
      watch_armed = 1'b0;
      drain();
      zone = judge_zone(record, names, expected, $sformatf("%s, %0d words taken before smp_ready fell", label,
                                                          watch_words_early));
      $display("%s: first word taken at %0d, smp_ready low from %0d, words taken before it %0d; zone %s, expected %s",
               label, watch_taken_cycle - command_beat_cycle, watch_low_cycle - command_beat_cycle, watch_words_early,
               (zone < 0) ? "mixed" : (zone == 2) ? "either" : names[zone], names[expected]);
      outcomes[expected]++;
      model.zone_load(1, target_other, scale_new);
    endtask

    // Sector open at the port, its first words held in the input buffer
    // while the load arrives, then a first word taken around the load's hold
    task automatic run_zone_pending();
      logic [255:0] rows_new [4];
      logic [15:0]  scale_new = 16'h1438;
      string        names [2] = '{"A", "B"};
      sector_record first;
      sector_record second;
      sector_record third;
      int           held_words;
      int           outcomes [3] = '{0, 0, 0};

      power_up();
      zone_rows(0, 0);
      zone_load_idle(0, target_main, 16'h2020);
      for (int i = 0; i < 4; i++)
        rows_new[i] = plain_row();
      tally_zones     = 1'b1;
      smp_gap_percent = 0;
      ready_low_until = '{det_cycle + 1000000, det_cycle + 1000000};

      // Zone B known to the second variant only, as the ring writes it later
      first     = send_sector(3200);
      model_alt = copy_model(model);
      for (int i = 0; i < 4; i++)
        model_alt.write_row(4 + i, rows_new[i]);
      model_alt.zone_load(1, target_other, scale_new);
      alt_active = 1'b1;
      second     = send_sector(600);
      alt_active = 1'b0;
      wait_words(1601);
      det_wait(2000);
      held_words = int'(words_taken) - 1600;
      $display("zone_pending: %0d words of S2 taken, smp_ready low for %0d cycles, llr_ready low on both lanes",
               held_words, stall_run);
      if (held_words < 1)
        fail("zone_pending: S2's first word was not taken before the load, so the case is not reached");

      // Zone B written, ZONE_LOAD, llr_ready high 20 ring_clk cycles later
      for (int i = 0; i < 4; i++)
        table_write(4 + i, rows_new[i]);
      zone_registers(1, target_other, scale_new);
      post_command(OP_ZONE);
      while (ring_tx.size() > 0)
        @(posedge ring_clk);
      ring_wait(20);
      ready_low_until = '{0, 0};
      begin
        ring_frame_t frame;
        ring_drain(frame);
      end
      busy_until_sector(second, 4000, "zone_pending: ZONE_LOAD behind S2");
      model.zone_load(1, target_other, scale_new);
      third = send_sector(600);
      drain();
      void'(judge_zone(first, names, 0, "zone_pending S1"));
      void'(judge_zone(second, names, 0, "zone_pending S2, open at the port before ZONE_LOAD"));
      void'(judge_zone(third, names, 0, "zone_pending sector after the load"));
      $display("zone_pending: S2 beats matching zone A %0d, zone B %0d, of %0d", second.variant_beats[0],
               second.variant_beats[1], second.beats_seen);

      // First word offered at each det_clk edge around the hold
      for (int offset = -4; offset <= 8; offset++)
        pending_case(offset, scale_new, outcomes);
      $display("zone_pending: %0d sectors with the first word taken before the hold, %0d held at the port",
               outcomes[0], outcomes[1]);
      tally_zones = 1'b0;
    endtask

    // Zone load cut by det_rst_n, which falls at the given det_clk edge after
    // the COMMAND data beat is taken, alone or with ring_rst_n after it or
    // before it
    task automatic zone_reset_case(int arrangement, int offset, bit long_wait);
      string        names [2] = '{"B", "A"};
      string        label;
      sector_record during;
      sector_record after;
      ring_frame_t  frame;
      int           zone_during;
      int           zone_after;
      string        arrangements [3] = '{"det reset", "det then ring reset", "ring then det reset"};
      label = $sformatf("zone_reset %s at offset %0d", arrangements[arrangement], offset);

      // Zone A in the lanes, zone B requested
      zone_load_idle(0, target_main, 16'h2020);
      zone_registers(1, target_other, 16'h1438);
      model_alt = copy_model(model);
      model.zone_load(1, target_other, 16'h1438);
      alt_active = 1'b1;
      make_words(600, restart_words);
      restart_record    = null;
      command_beat_time = -1.0;
      post_command(OP_ZONE);

      // Resets, the sector's first word offered from inside the det reset
      wait_command_edge(1);
      fork
        begin
          if (arrangement == 2) begin
            ring_reset_pulse(8);
            ring_first_frame_after_reset();
          end
        end
        begin
          wait_command_edge(offset - 2);
          det_reset_pulse(8);
          if (arrangement == 1) begin
            ring_reset_pulse(8);
            ring_first_frame_after_reset();
          end
        end
      join
      if (arrangement == 0)
        ring_drain(frame);
      drain();
      during = restart_record;
      wait_not_busy(200, label);

      // Later sector, on one zone. A det reset alone leaves the request
      // standing, so the load runs again and zone B is definite.
      if (long_wait)
        det_wait(20000);
      after = send_sector(600);
      drain();
      alt_active = 1'b0;
      if (during == null) begin
        fail($sformatf("%s: the sector offered during the reset was not queued", label));
        zone_during = -1;
      end else begin
        zone_during = judge_zone(during, names, -1, $sformatf("%s, sector offered during the reset", label));
      end
      zone_after = judge_zone(after, names, (arrangement == 0) ? 0 : -1,
                              $sformatf("%s, sector %0s after it", label, long_wait ? "20,000 cycles" : "right"));
      $display("%s: sector during the reset on zone %s, sector after on zone %s", label,
               (zone_during < 0) ? "mixed" : (zone_during == 2) ? "either" : names[zone_during],
               (zone_after < 0) ? "mixed" : (zone_after == 2) ? "either" : names[zone_after]);
    endtask

    task automatic run_zone_reset();
      power_up();
      zone_rows(0, 0);
      zone_rows(1, 0);
      zone_load_idle(0, target_main, 16'h2020);
      tally_zones     = 1'b1;
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};
      for (int arrangement = 0; arrangement < 3; arrangement++)
        for (int offset = 10; offset <= 16; offset++)
          zone_reset_case(arrangement, offset, offset == 13);
      tally_zones = 1'b0;
    endtask

    // ==========================================================================
    // Exact max-log LLRs of one zone
    // ==========================================================================

    function automatic int signed_byte(logic [7:0] value);
      return int'($signed(value));
    endfunction

    // Noiseless sample m_r(p) of a target response
    function automatic int target_sample(logic [63:0] target, int reader, bit a_now, bit a_last, bit b_now,
                                         bit b_last);
      return signed_byte(target[32 * reader +: 8]) * (a_now ? 1 : -1)
           + signed_byte(target[32 * reader + 8 +: 8]) * (a_last ? 1 : -1)
           + signed_byte(target[32 * reader + 16 +: 8]) * (b_now ? 1 : -1)
           + signed_byte(target[32 * reader + 24 +: 8]) * (b_last ? 1 : -1);
    endfunction

    function automatic int exact_lambda(logic [1023:0] coef, logic [63:0] target, int reader, int pattern, int sample,
                                        int previous);
      logic [31:0] entry = coef[32 * (16 * reader + pattern) +: 32];
      int          mean  = target_sample(target, reader, pattern[1], pattern[3], pattern[0], pattern[2]);
      int          prior = signed_byte(target[32 * reader +: 8]) * (pattern[3] ? 1 : -1)
                         + signed_byte(target[32 * reader + 16 +: 8]) * (pattern[2] ? 1 : -1);
      int          error = sample - mean - ((signed_byte(entry[7:0]) * (previous - prior)) >>> 4);
      int          value = (((error < 0) ? -error : error) << entry[17:16]) / 4 + int'(entry[15:8]);
      return (value > 255) ? 255 : value;
    endfunction

    function automatic logic [5:0] exact_llr(bit value, int margin, int scale);
      int magnitude = (margin * scale) / (1 << MW);
      if (magnitude > 31)
        magnitude = 31;
      return value ? 6'(-magnitude) : 6'(magnitude);
    endfunction

    // LLR pair of one step, {llr_b, llr_a} as in a beat, from the best
    // metric of each pair at that step
    function automatic logic [11:0] step_llrs(int total [4], logic [15:0] scale);
      int decided = 0;
      int other_a = 1 << 30;
      int other_b = 1 << 30;
      int top     = (1 << MW) - 1;
      for (int d = 1; d < 4; d++)
        if (total[d] < total[decided])
          decided = d;
      for (int d = 0; d < 4; d++) begin
        if (d[1] != decided[1] && total[d] - total[decided] < other_a)
          other_a = total[d] - total[decided];
        if (d[0] != decided[0] && total[d] - total[decided] < other_b)
          other_b = total[d] - total[decided];
      end
      return {exact_llr(decided[0], (other_b > top) ? top : other_b, scale[15:8]),
              exact_llr(decided[1], (other_a > top) ? top : other_a, scale[7:0])};
    endfunction

    // Best metric from each state at every step to the last step, ending in
    // any state or in the given one
    function automatic void backward_pass(ref int metric [512][16], input int last, ref int backward [512][4],
                                          input int finish = -1);
      for (int s = 0; s < 4; s++)
        backward[last][s] = (finish < 0 || s == finish) ? 0 : 1 << 30;
      for (int k = last - 1; k >= 0; k--)
        for (int s = 0; s < 4; s++) begin
          backward[k][s] = 1 << 30;
          for (int d = 0; d < 4; d++)
            if (metric[k + 1][4 * s + d] + backward[k + 1][d] < backward[k][s])
              backward[k][s] = metric[k + 1][4 * s + d] + backward[k + 1][d];
        end
    endfunction

    // End slot of the best path against each decided bit, {b, a}. It is 0
    // where that path ends in the best state, ties between end states or
    // trails by the largest margin. Slots rank the end states by metric.
    function automatic logic [7:0] open_pair(int ended [4][4], int slot [4]);
      logic [7:0] pair    = '0;
      int         decided = 0;
      int         best    [4];
      for (int d = 0; d < 4; d++) begin
        best[d] = ended[0][d];
        for (int e = 1; e < 4; e++)
          if (ended[e][d] < best[d])
            best[d] = ended[e][d];
      end
      for (int d = 1; d < 4; d++)
        if (best[d] < best[decided])
          decided = d;
      for (int track = 0; track < 2; track++) begin
        int cost [4];
        int least = 1 << 30;
        int ends  = 0;
        int found = 0;
        for (int e = 0; e < 4; e++) begin
          cost[e] = 1 << 30;
          for (int d = 0; d < 4; d++)
            if (d[1 - track] != decided[1 - track] && ended[e][d] < cost[e])
              cost[e] = ended[e][d];
          if (cost[e] < least)
            least = cost[e];
        end
        for (int e = 0; e < 4; e++)
          if (cost[e] == least) begin
            ends++;
            found = e;
          end
        if (ends == 1 && least - best[decided] < (1 << MW) - 1)
          pair[4 * track +: 4] = 4'(slot[found]);
      end
      return pair;
    endfunction

    // Min-sum over the four states of one block, every state at 0 before
    // step 0. The exact LLRs take the end state free at the block's last
    // step. The windowed ones end at the step where traceback decodes the
    // chunk (the end of the next chunk), as the specification defines the
    // margins. Open pairs mark the beats of chunk-end jobs whose margin a
    // path sets that has not merged with the best one at the job's start.
    // Off path counts the jobs whose first row has its best state off the
    // decided path.
    function automatic void exact_block(int y0 [$], int y1 [$], int first, int length, logic [1023:0] coef,
                                        logic [63:0] target, logic [15:0] scale, ref logic [11:0] exact [int],
                                        ref logic [11:0] windowed [int], ref logic [7:0] open [int],
                                        ref int off_path [4]);
      int metric   [512][16];
      int forward  [512][4];
      int backward [512][4];
      int finished [512][4];
      int ended    [32][4][4];
      int slot     [4];
      int total    [4];
      int keep     = (length > 480) ? 480 : length;

      // Branch metrics
      for (int k = 0; k < length; k++)
        for (int p = 0; p < 16; p++)
          metric[k][p] = exact_lambda(coef, target, 0, p, y0[first + k], (k == 0) ? 0 : y0[first + k - 1])
                       + exact_lambda(coef, target, 1, p, y1[first + k], (k == 0) ? 0 : y1[first + k - 1]);

      // Forward
      for (int k = 0; k < length; k++)
        for (int d = 0; d < 4; d++) begin
          forward[k][d] = 1 << 30;
          for (int s = 0; s < 4; s++)
            if (((k == 0) ? 0 : forward[k - 1][s]) + metric[k][4 * s + d] < forward[k][d])
              forward[k][d] = ((k == 0) ? 0 : forward[k - 1][s]) + metric[k][4 * s + d];
        end

      // Whole block
      backward_pass(metric, length - 1, backward);
      for (int k = 32; k < keep; k++) begin
        for (int d = 0; d < 4; d++)
          total[d] = forward[k][d] + backward[k][d];
        exact[first + k] = step_llrs(total, scale);
      end

      // Decision depth
      for (int chunk = 1; 32 * chunk < keep; chunk++) begin
        int last = (32 * chunk + 63 < length) ? 32 * chunk + 63 : length - 1;
        backward_pass(metric, last, backward);
        for (int k = 32 * chunk; k < 32 * chunk + 32 && k < keep; k++) begin
          for (int d = 0; d < 4; d++)
            total[d] = forward[k][d] + backward[k][d];
          windowed[first + k] = step_llrs(total, scale);
        end

        // Open paths, except in the flush job of a block's last kept chunk
        if (length <= 480 && 32 * chunk + 32 >= length)
          continue;
        for (int e = 0; e < 4; e++) begin
          slot[e] = 0;
          for (int d = 0; d < 4; d++)
            slot[e] += (forward[last][d] < forward[last][e]) || (forward[last][d] == forward[last][e] && d < e);
          backward_pass(metric, last, finished, e);
          for (int k = 32 * chunk; k < 32 * chunk + 32 && k < keep; k++)
            for (int d = 0; d < 4; d++)
              ended[k - 32 * chunk][e][d] = forward[k][d] + finished[k][d];
        end
        for (int k = 32 * chunk; k < 32 * chunk + 32 && k < keep; k++)
          open[first + k] = open_pair(ended[k - 32 * chunk], slot);

        // Best state of the job's first row off the decided path, by the
        // end slot of its best continuation
        begin
          int top   = 0;
          int best  = forward[last][0];
          int least = 1 << 30;
          int ends  = 0;
          int found = 0;
          for (int d = 1; d < 4; d++) begin
            if (forward[32 * chunk + 31][d] < forward[32 * chunk + 31][top])
              top = d;
            if (forward[last][d] < best)
              best = forward[last][d];
          end
          for (int e = 0; e < 4; e++) begin
            if (ended[31][e][top] < least) begin
              least = ended[31][e][top];
              ends  = 0;
              found = e;
            end
            ends += (ended[31][e][top] == least);
          end
          if (least > best && ends == 1 && least - best < (1 << MW) - 1)
            off_path[slot[found]]++;
        end
      end
    endfunction

    // Bit of a track that alternates in runs of 40 to 200 steps, holding
    // even at even sector steps, between random stretches of 2 to 30 steps
    function automatic bit run_bit(bit value, int step, bit even, ref int left, ref bit alternating);
      if (left == 0) begin
        alternating = !alternating;
        left        = alternating ? random_range(40, 200) : random_range(2, 30);
      end
      left--;
      return alternating ? even ^ step[0] : value;
    endfunction

    // One sector of random bits through the zone, every beat against its
    // exact LLRs. Runs selects the tracks (a in bit 0, b in bit 1) that
    // alternate in long runs, holding phase at even steps. Such sectors hold
    // events that outlast the decision depth, so their beats are held to the
    // LLRs over the decision depth instead. With chunk_ones, b is 1 at every
    // chunk end (sector steps 32j + 31).
    task automatic exact_sector(int steps, int noise, logic [1023:0] coef, logic [63:0] target, logic [15:0] scale,
                                ref track_count_t count, input bit [1:0] runs = 2'b00, bit [1:0] phase = 2'b00,
                                bit chunk_ones = 1'b0);
      int           y0 [$];
      int           y1 [$];
      logic [31:0]  words [$];
      logic [11:0]  exact [int];
      logic [11:0]  windowed [int];
      logic [7:0]   open [int];
      int           off_path [4] = '{0, 0, 0, 0};
      bit           a_last = random_word() % 2;
      bit           b_last = random_word() % 2;
      int           left_a = 0;
      int           left_b = 0;
      bit           alternating_a = 1'b1;
      bit           alternating_b = 1'b1;
      bit           depth = runs != 2'b00;
      sector_record record;

      // Samples
      for (int k = 0; k < steps; k++) begin
        bit a = random_word() % 2;
        bit b = random_word() % 2;
        if (runs[0])
          a = run_bit(a, k, phase[0], left_a, alternating_a);
        if (runs[1])
          b = run_bit(b, k, phase[1], left_b, alternating_b);
        if (chunk_ones && k % 32 == 31)
          b = 1'b1;
        y0.push_back(clamp_sample(target_sample(target, 0, a, a_last, b, b_last) + random_range(-noise, noise)));
        y1.push_back(clamp_sample(target_sample(target, 1, a, a_last, b, b_last) + random_range(-noise, noise)));
        a_last = a;
        b_last = b;
      end
      pack_words(y0, y1, words);
      beat_log.delete();
      record     = send_words(words);
      log_record = record;
      drain();
      log_record = null;
      count.model += record.beats_seen - record.variant_beats[0];

      for (int block = 0; 448 * block + 32 < steps; block++)
        exact_block(y0, y1, 448 * block, block_length(steps, block), coef, target, scale, exact, windowed, open,
                    off_path);
      for (int s = 1; s < 4; s++)
        count.off_path[s] += off_path[s];

      // Beats against the exact LLRs
      foreach (exact[step]) begin
        logic [11:0] want   = depth ? windowed[step] : exact[step];
        logic [11:0] other  = depth ? exact[step] : windowed[step];
        logic [5:0]  got_a  = beat_log.exists(step) ? beat_log[step][5:0] : 6'h0;
        logic [5:0]  got_b  = beat_log.exists(step) ? beat_log[step][11:6] : 6'h0;
        logic [5:0]  want_a = want[5:0];
        logic [5:0]  want_b = want[11:6];
        int          size_a = $signed(got_a) * $signed(got_a) - $signed(want_a) * $signed(want_a);
        int          size_b = $signed(got_b) * $signed(got_b) - $signed(want_b) * $signed(want_b);
        bit          usual  = ($signed(want_a) == 22 || $signed(want_a) == -22)
                              && ($signed(want_b) == 19 || $signed(want_b) == -19);
        if (!beat_log.exists(step)) begin
          fail($sformatf("%s: no beat for sector step %0d", test_name, step));
          continue;
        end
        count.beats++;
        count.plain_a += ($signed(want_a) != 22 && $signed(want_a) != -22);
        count.plain_b += ($signed(want_b) != 19 && $signed(want_b) != -19);
        if (noise == 0 && !depth && !usual)
          $display("%s: sector %0d of %0d steps, step %0d: exact llr_a %0d, llr_b %0d", test_name, record.id, steps,
                   step, $signed(want_a), $signed(want_b));
        count.beyond_a += (exact[step][5:0] != windowed[step][5:0]);
        count.beyond_b += (exact[step][11:6] != windowed[step][11:6]);
        if (open.exists(step)) begin
          count.open_slot[open[step][3:0]]++;
          count.open_slot[open[step][7:4]]++;
        end
        if (got_a != want_a) begin
          count.off_a++;
          count.above_a   += (size_a > 0);
          count.other_a   += (got_a == other[5:0]);
          count.saturated += ($signed(got_a) == 31 || $signed(got_a) == -31) && size_a > 0
                             && $signed(want_a) <= 8 && $signed(want_a) >= -8;
          if (count.off_a <= 3)
            $display("%s: sector %0d step %0d llr_a %0d, exact %0d over the %s, %0d over the %s", test_name,
                     record.id, step, $signed(got_a), $signed(want_a), depth ? "decision depth" : "whole block",
                     $signed(other[5:0]), depth ? "whole block" : "decision depth");
        end
        if (got_b != want_b) begin
          count.off_b++;
          count.above_b += (size_b > 0);
          count.other_b += (got_b == other[11:6]);
          if (count.off_b <= 3)
            $display("%s: sector %0d step %0d llr_b %0d, exact %0d over the %s, %0d over the %s", test_name,
                     record.id, step, $signed(got_b), $signed(want_b), depth ? "decision depth" : "whole block",
                     $signed(other[11:6]), depth ? "whole block" : "decision depth");
        end
        count.bits += (want_a != 0 && got_a[5] != want_a[5]) || (want_b != 0 && got_b[5] != want_b[5]);
      end
    endtask

    // The reference is the whole block's LLRs, or with depth set the LLRs
    // over the decision depth
    function automatic void report_tracks(string name, track_count_t count, bit depth = 1'b0);
      string other = depth ? "as over the whole block" : "as windowed";
      $display("%s %s: %0d beats, %0d with a bit decided otherwise, %0d off the model", test_name, name, count.beats,
               count.bits, count.model);
      $display("%s %s: llr_a off on %0d (%0d above, %0d below, %0d %s, %0d at 31 for 8 or less)", test_name, name,
               count.off_a, count.above_a, count.off_a - count.above_a, count.other_a, other, count.saturated);
      $display("%s %s: llr_b off on %0d (%0d above, %0d below, %0d %s)", test_name, name, count.off_b,
               count.above_b, count.off_b - count.above_b, count.other_b, other);
      if (!depth)
        $display("%s %s: exact llr_a other than 22 on %0d, llr_b other than 19 on %0d", test_name, name,
                 count.plain_a, count.plain_b);
      $display("%s %s: windowed llr_a other than exact on %0d, llr_b on %0d", test_name, name, count.beyond_a,
               count.beyond_b);
      $display("%s %s: margins set by a path open at the job's start in slot 1 on %0d, 2 on %0d, 3 on %0d",
               test_name, name, count.open_slot[1], count.open_slot[2], count.open_slot[3]);
      $display("%s %s: jobs that start off the first row's best state, ending in slot 1 on %0d, 2 on %0d, 3 on %0d",
               test_name, name, count.off_path[1], count.off_path[2], count.off_path[3]);
      if (count.off_a != 0 || count.off_b != 0)
        fail($sformatf("%s %s: off the exact max-log LLR, llr_a on %0d of %0d beats (%0d above), llr_b on %0d",
                       test_name, name, count.off_a, count.beats, count.above_a, count.off_b));
      if (count.model != 0)
        fail($sformatf("%s %s: %0d beats differ from the reference model", test_name, name, count.model));
    endfunction

    // Zero table, taps (14, 8, 39, -10) and (29, 39, -20, 10), scales 32
    task automatic run_llr_tracks();
      logic [63:0]   target = {32'h0AEC_271D, 32'hF627_080E};
      logic [15:0]   scale  = 16'h2020;
      logic [1023:0] coef   = '0;
      track_count_t  count;

      power_up();
      for (int row = 28; row < 32; row++)
        table_write(row, '0);
      zone_load_idle(7, target, scale);
      tally_zones     = 1'b1;
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};

      // Noiseless
      count = '{default: 0};
      for (int i = 0; i < 4; i++)
        exact_sector(600 + 400 * i, 0, coef, target, scale, count);
      report_tracks("noiseless", count);

      // Uniform noise of 24 on every sample
      count = '{default: 0};
      for (int i = 0; i < 6; i++)
        exact_sector(2 * random_range(300, 900), 24, coef, target, scale, count);
      report_tracks("noise 24", count);
      tally_zones = 1'b0;
    endtask

    // Tracks with h0 = h1 on both readers, whose bits alternate in long runs.
    // Inside a run the path with that track's bits inverted gives the same
    // samples, so it trails the best path by the cost of its first step and
    // has not merged at the job's start. Each sector draws its own taps and
    // noise.
    task automatic run_llr_events();
      logic [1023:0] coef  = '0;
      track_count_t  count = '{default: 0};

      power_up();
      for (int row = 28; row < 32; row++)
        table_write(row, '0);
      tally_zones     = 1'b1;
      smp_gap_percent = 0;
      ready_percent   = '{100, 100};

      // Open events, the other track with random taps or runs of its own
      for (int i = 0; i < 8; i++) begin
        bit [1:0]    runs = random_percent(33) ? 2'b11 : 2'(random_range(1, 2));
        int          tap [2][4];
        logic [63:0] target;
        for (int reader = 0; reader < 2; reader++)
          for (int track = 0; track < 2; track++) begin
            if (runs[track]) begin
              tap[reader][2 * track]     = random_range(4, 16) * (random_percent(50) ? 1 : -1);
              tap[reader][2 * track + 1] = tap[reader][2 * track] + (random_percent(50) ? random_range(-2, 2) : 0);
            end else begin
              tap[reader][2 * track]     = random_range(-16, 40);
              tap[reader][2 * track + 1] = random_range(-24, 24);
            end
          end
        target = {taps(tap[1][0], tap[1][1], tap[1][2], tap[1][3]), taps(tap[0][0], tap[0][1], tap[0][2], tap[0][3])};
        zone_load_idle(7, target, 16'h2020);
        exact_sector(2 * random_range(400, 900), random_range(0, 12), coef, target, 16'h2020, count, runs,
                     2'(random_word()));
      end
      report_tracks("open events", count, 1'b1);

      // Hidden twins. Only reader 0 sees b's current bit, at a tap of 2, and
      // b is 1 at every chunk end, so its twin with b = 0 ties there and takes
      // slot 0 ahead of the decided path (ties go to the lower pair). The
      // twin's cheapest continuation enters the inverted run of track a,
      // whose first step partly cancels the late tap of b, and stays open.
      // Polarity and phase make that path end in slot 3 and set the margin
      // of b, and scales of 64 resolve every margin step.
      count = '{default: 0};
      for (int i = 0; i < 12; i++) begin
        int          polarity = random_percent(50) ? 1 : -1;
        int          tap [2][4];
        logic [63:0] target;
        for (int reader = 0; reader < 2; reader++) begin
          tap[reader][0] = random_range(4, 8) * (random_percent(50) ? 1 : -1);
          tap[reader][1] = tap[reader][0];
          tap[reader][2] = 0;
          tap[reader][3] = polarity * random_range(3, 4) * tap[reader][0];
        end
        tap[0][2] = (tap[0][0] > 0) ? -2 * polarity : 2 * polarity;
        target = {taps(tap[1][0], tap[1][1], tap[1][2], tap[1][3]), taps(tap[0][0], tap[0][1], tap[0][2], tap[0][3])};
        zone_load_idle(7, target, 16'h4040);
        exact_sector(2 * random_range(400, 900), random_range(0, 3), coef, target, 16'h4040, count, 2'b01,
                     {1'b0, polarity < 0}, 1'b1);
      end
      report_tracks("hidden twins", count, 1'b1);
      tally_zones = 1'b0;
    endtask

  endclass

  bench_routines bench = new();

  // ==========================================================================
  // Detector clock side: reset tracking, port checks and drivers
  // ==========================================================================

  always @(posedge det_clk) begin
    det_cycle++;
    det_pin_history = {det_pin_history[6:0], det_rst_n};
    det_in_reset    = !det_pin_history[RESET_EDGES + 1];

    // Ports while the det reset acts
    if (det_in_reset) begin
      if (!det_reset_seen) begin
        det_reset_seen = 1'b1;
        det_reset_count++;
        bench.det_resync();
      end
      det_checks = 1'b1;
      if (smp_ready !== 1'b0)
        bench.fail("smp_ready high while det reset acts");
      if (llr_valid !== 2'b00)
        bench.fail("llr_valid high while det reset acts");
      if (llr_data !== '0)
        bench.fail($sformatf("llr_data %016h is not 0 while det reset acts", llr_data));
      llr_hold    = '{32'h0, 32'h0};
      llr_stalled = '0;
    end else begin
      det_reset_seen = 1'b0;
      if (det_checks) begin
        bench.check_llr_channels();
        if (tag_watch)
          bench.watch_tags();
        if (watch_armed && watch_low_cycle < 0 && smp_ready === 1'b0)
          watch_low_cycle = det_cycle;
        if (smp_valid && smp_ready && smp_queue.size() > 0) begin
          if (watch_armed && words_taken == watch_word)
            watch_taken_cycle = det_cycle;
          if (watch_armed && watch_low_cycle < 0 && words_taken >= watch_word && watch_word >= 0)
            watch_words_early++;
          bench.check_opening();
          void'(smp_queue.pop_front());
          words_taken++;
          if (first_word_cycle < 0)
            first_word_cycle = det_cycle;
        end
        if (smp_valid && !smp_ready) begin
          input_stall_cycles++;
          stall_run++;
          if (stall_run > longest_stall)
            longest_stall = stall_run;
          if (input_strict && smp_queue.size() > 0)
            bench.check_input_wait();
        end else begin
          stall_run     = 0;
          wait_reported = 1'b0;
        end
      end
    end

    // Sample driver: a word stays valid until taken
    if (smp_valid && !smp_ready && smp_queue.size() > 0) begin
      smp_valid <= 1'b1;
    end else if (smp_queue.size() > 0 && !bench.random_percent(smp_gap_percent)) begin
      smp_valid <= 1'b1;
      smp_data  <= smp_queue[0].data;
      smp_first <= smp_queue[0].first;
      smp_last  <= smp_queue[0].last;
    end else begin
      smp_valid <= 1'b0;
      smp_data  <= bench.random_word();
      smp_first <= bench.random_word() % 2;
      smp_last  <= bench.random_word() % 2;
    end

    // LLR ready driver, with long random drops where enabled
    for (int lane = 0; lane < 2; lane++) begin
      if (long_drops && det_cycle >= ready_low_until[lane] && bench.random_word() % 1500 == 0)
        ready_low_until[lane] = det_cycle + bench.random_range(200, 2500);
      if (det_cycle < ready_low_until[lane] || det_cycle + 1 == ready_drop_at[lane])
        llr_ready[lane] <= 1'b0;
      else
        llr_ready[lane] <= bench.random_percent(ready_percent[lane]);
    end
  end

  // ==========================================================================
  // Ring clock side: reference of the node's pass-through and frames
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
    ring_pin_history = {ring_pin_history[6:0], ring_rst_n};

    // Outputs against the expectation formed at the previous edge
    if (expect_known) begin
      if (ring_out_valid !== expect_valid)
        bench.fail($sformatf("ring: ring_out_valid %0b, expected %0b", ring_out_valid, expect_valid));
      else if (!expect_read && ring_out_data !== expect_data)
        bench.fail($sformatf("ring: ring_out_data %08h, expected %08h (valid %0b)", ring_out_data,
                       expect_data, expect_valid));
      if (expect_valid && expect_frame_end)
        ring_rx.push_back({expect_header, ring_out_data});
    end

    // Expectation for the outputs after this edge
    expect_read      = 1'b0;
    expect_frame_end = 1'b0;
    if (!ring_pin_history[RESET_EDGES]) begin
      ring_checks  = 1'b1;
      expect_known = 1'b1;
      expect_valid = 1'b0;
      expect_data  = '0;
      ring_phase   = 1'b0;
      ring_rx.delete();
      cmd_lost_expected = 1'b0;
    end else if (ring_checks) begin
      expect_known = 1'b1;
      expect_valid = ring_in_valid;
      expect_data  = ring_in_data;
      if (ring_in_valid && !ring_phase) begin
        expect_data     = bench.header_out(ring_in_data);
        expect_header   = expect_data;
        ring_target     = !ring_in_data[22] && ring_in_data[31:24] == 0;
        ring_write      = ring_in_data[23];
        ring_phase      = 1'b1;
      end else if (ring_in_valid) begin
        if (ring_target && ring_write && expect_header[15:0] == REG_COMMAND) begin
          command_beat_time  = $realtime;
          command_beat_cycle = det_cycle;
        end
        expect_read      = ring_target && !ring_write;
        expect_frame_end = 1'b1;
        ring_phase       = 1'b0;
      end
    end

    // Ring driver
    if (ring_tx.size() > 0) begin
      ring_in_valid <= ring_tx[0].valid;
      ring_in_data  <= ring_tx[0].valid ? ring_tx[0].data : bench.random_word();
      void'(ring_tx.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= bench.random_word();
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));

    // One or more tests, separated by commas
    begin
      int from = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list.getc(i) == ",") begin
          tests.push_back(test_list.substr(from, i - 1));
          from = i + 1;
        end
      end
    end

    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    model = new();
    bench.reset_contexts();
    target_main  = {bench.taps(10, 5, 36, 18), bench.taps(36, 18, 10, 5)};
    target_other = {bench.taps(-8, 4, 33, 20), bench.taps(30, -12, 14, 6)};
    target_cases = {bench.taps(0, 0, 32, 32), bench.taps(32, 32, 0, 0)};
    for (int i = 0; i < 16; i++) begin
      shadow[i]       = '0;
      shadow_known[i] = 1'b0;
    end
    llr_hold = '{32'h0, 32'h0};
    llr_last = '{32'h0, 32'h0};

    foreach (tests[t]) begin
      test_name = tests[t];

      // A later test starts from both resets and the bench's settings
      if (t > 0) begin
        det_rst_n  <= 1'b0;
        ring_rst_n <= 1'b0;
        bench.defaults();
      end

      case (test_name)
        "workload":     bench.run_workload();
        "backpressure": bench.run_backpressure();
        "gaps":         bench.run_gaps();
        "framing":      bench.run_framing();
        "ring":         bench.run_ring();
        "zone":         bench.run_zone();
        "det_reset":    bench.run_det_reset();
        "ring_reset":   bench.run_ring_reset();
        "both_resets":  bench.run_both_resets();
        "llr_cases":    bench.run_llr_cases();
        "tags":         bench.run_tags();
        "cmd_lost":     bench.run_cmd_lost();
        "zone_pending": bench.run_zone_pending();
        "zone_reset":   bench.run_zone_reset();
        "llr_tracks":   bench.run_llr_tracks();
        "llr_events":   bench.run_llr_events();
        default:        bench.fail($sformatf("unknown test %s", test_name));
      endcase

      // Nothing more may come out
      bench.det_wait(300);
      if (bench.outstanding() != 0)
        bench.fail($sformatf("%0d expected beats never came out", bench.outstanding()));
      if (model.rank_faults != 0)
        bench.fail($sformatf("model: %0d survivor slots without exactly one candidate", model.rank_faults));
      $display("%s: %0d beats checked, %0d det cycles, %0d ring cycles, %0d cycles of input held off, %0d swept drops",
               test_name, beats_taken, det_cycle, ring_cycle, input_stall_cycles, sweep_drops);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_list, error_count);
    end
    $finish;
  end

  // Watchdog for each test of the run, and an early stop once the errors pile up
  initial begin
    do
      @(posedge det_clk);
    while (det_cycle < 400000 * tests.size() && error_count < 3 * ERROR_LIMIT);
    if (error_count >= 3 * ERROR_LIMIT)
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
    else
      $display("BENCH FAIL %s: watchdog at det cycle %0d", test_name, det_cycle);
    $finish;
  end

endmodule
