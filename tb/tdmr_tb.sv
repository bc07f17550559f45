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
  localparam logic [31:0] ID_VALUE      = 32'h7D3E_0100;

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
    bit          two_variants;
    int          variant;
    logic [31:0] expected   [int];
    int          block_left [int];
    longint      block_done [int];

    function new();
      variant    = -1;
      first_word = -1;
    endfunction
  endclass

  // Run control
  int unsigned random_state = 32'h2545_F491;
  string       test_name    = "workload";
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

  // Sector numbers in flight
  bit           tag_watch        = 1'b0;
  int           tag_span_max     = 0;
  int           tag_blocks_max   = 0;
  int           tag_aliases      = 0;
  bit           tag_reported     = 1'b0;
  longint       tag_held_cycles  = 0;
  longint       tag_span_cycle   = 0;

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

  // Ring beats to send and frames come back
  ring_beat_t   ring_tx [$];
  ring_frame_t  ring_rx [$];
  int           ring_gap_max     = 1;
  int           ring_posted      = 0;
  logic [7:0]   ring_pin_history = '1;
  bit           ring_checks      = 1'b0;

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

      // A later sector with the same number while this one still has beats to come
      foreach (sectors[i]) begin
        if (record != null && sectors[i] != record && sectors[i].tag == tag && sectors[i].remaining > 0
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
      if (record.two_variants && record.variant < 0) begin
        if (match0 && !match1)
          record.variant = 0;
        else if (match1 && !match0)
          record.variant = 1;
      end
      if (!(record.variant == 1 ? match1 : (match0 || (record.variant < 0 && match1))))
        fail($sformatf("lane %0d sector %0d: expected %s, got %s", lane, record.id,
                       beat_text(record.expected[record.variant == 1 ? key1 : key0]), beat_text(data)));

      record.expected.delete(key0);
      if (record.two_variants)
        record.expected.delete(key1);
      record.remaining--;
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
      if (data !== {30'h0, overrun, busy})
        fail($sformatf("ring: STATUS %08h, expected busy %0b overrun %0b %s", data, busy, overrun,
                       context_text));
    endtask

    task automatic wait_not_busy(int limit_frames, string context_text);
      logic [31:0] data;
      for (int poll = 0; poll < limit_frames; poll++) begin
        reg_read(REG_STATUS, data);
        if (data[0] == 1'b0) begin
          if (data[31:2] != 0)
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
          void'(send_words(restart_words));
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
      tag_watch = 1'b0;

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
        if (smp_valid && smp_ready && smp_queue.size() > 0) begin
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
        end else begin
          stall_run = 0;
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
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  // Watchdog, and an early stop once the errors pile up
  initial begin
    longint limit = 400000;
    while (det_cycle < limit && error_count < 3 * ERROR_LIMIT)
      @(posedge det_clk);
    if (error_count >= 3 * ERROR_LIMIT)
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
    else
      $display("BENCH FAIL %s: watchdog at det cycle %0d", test_name, det_cycle);
    $finish;
  end

endmodule
