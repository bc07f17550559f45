--- a/tb/tdmr_tb.sv
+++ b/tb/tdmr_tb.sv
@@ -24,7 +24,7 @@
 
   localparam int          ERROR_LIMIT   = 30;
   localparam int          SWEEP_SPAN    = 72;
-  localparam logic [31:0] ID_VALUE      = 32'h7D3E_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h7D3E_0101;
 
   // Longest wait of a word at the port where no hold applies, and of a first
   // word after its number is free. Traceback reports a block's last beat the
@@ -245,6 +245,7 @@
   // Register shadow
   logic [31:0]  shadow       [16];
   bit           shadow_known [16];
+  bit           cmd_lost_expected = 1'b0;
 
   // Targets, TARGET1 in the upper half, and the channel that makes samples
   logic [63:0]  target_main  = '0;
@@ -688,6 +689,10 @@
         shadow[address]       = data & register_mask(address);
         shadow_known[address] = 1'b1;
       end
+      if (dropped && address == REG_COMMAND)
+        cmd_lost_expected = 1'b1;
+      else if (address == REG_STATUS && data[2])
+        cmd_lost_expected = 1'b0;
     endtask
 
     task automatic reg_write(int address, logic [31:0] data, bit dropped = 1'b0);
@@ -727,9 +732,16 @@
     task automatic status_check(bit busy, bit overrun, string context_text);
       logic [31:0] data;
       reg_read(REG_STATUS, data);
-      if (data !== {30'h0, overrun, busy})
-        fail($sformatf("ring: STATUS %08h, expected busy %0b overrun %0b %s", data, busy, overrun,
-                       context_text));
+      if (data !== {29'h0, cmd_lost_expected, overrun, busy})
+        fail($sformatf("ring: STATUS %08h, expected busy %0b overrun %0b cmd_lost %0b %s", data, busy, overrun,
+                       cmd_lost_expected, context_text));
+    endtask
+
+    task automatic status_expect(logic [31:0] expected, string context_text);
+      logic [31:0] data;
+      reg_read(REG_STATUS, data);
+      if (data !== expected)
+        fail($sformatf("ring: STATUS %08h, expected %08h %s", data, expected, context_text));
     endtask
 
     task automatic wait_not_busy(int limit_frames, string context_text);
@@ -737,7 +749,7 @@
       for (int poll = 0; poll < limit_frames; poll++) begin
         reg_read(REG_STATUS, data);
         if (data[0] == 1'b0) begin
-          if (data[31:2] != 0)
+          if (data[31:2] !== {29'h0, cmd_lost_expected})
             fail($sformatf("ring: STATUS %08h after %s", data, context_text));
           return;
         end
@@ -1388,6 +1400,9 @@
       void'(send_sector(1200));
       drain();
       reg_check_all("at the end");
+
+      // STATUS.cmd_lost on the node as it stands
+      cmd_lost_cases();
     endtask
 
     // Zone loads: during traffic, back to back, idle, and seeks
@@ -1880,6 +1895,141 @@
       expect_llr_a("fading-lead case", 401, -4);
     endtask
 
+    // STATUS.cmd_lost against commands, data writes, clears and resets
+    task automatic cmd_lost_cases();
+      int           guarded [$] = '{REG_ZONE, REG_TARGET0, REG_TARGET1, REG_SCALE, REG_STAGE0, REG_STAGE0 + 3,
+                                    REG_STAGE0 + 7};
+      logic [255:0] row;
+      logic [31:0]  words [$];
+      longint       start;
+      ring_frame_t  frame;
+
+      reg_write(REG_STATUS, 32'h6);
+      zone_rows(1, 0);
+      status_expect(32'h0, "after clearing STATUS and commands accepted while idle");
+
+      // STATUS in the frame right after an accepted WRITE_ROW
+      row = random_row();
+      for (int i = 0; i < 8; i++)
+        reg_post_write(REG_STAGE0 + i, row[32 * i +: 32]);
+      ring_drain(frame);
+      ring_gap_max = 0;
+      post_command(OP_WRITE, 12);
+      ring_post(make_header(0, 1'b0, 1'b0, REG_STATUS), 32'h0);
+      ring_gap_max = 1;
+      ring_drain(frame);
+      if (frame.data !== 32'h1)
+        fail($sformatf("ring: STATUS %08h right after an accepted WRITE_ROW, expected busy alone", frame.data));
+      wait_not_busy(40, "WRITE_ROW 12");
+      model.write_row(12, row);
+      command(OP_NONE, 5);
+      status_expect(32'h0, "after COMMAND with no op while idle");
+
+      // Zone load held busy by an open sector whose last words wait
+      zone_registers(1, target_other, 16'h1828);
+      make_words(1200, words);
+      void'(expect_sector(words));
+      start = words_taken + smp_queue.size();
+      push_words(words, 0, 100);
+      wait_words(start + 100);
+      command(OP_ZONE);
+      model.zone_load(1, target_other, 16'h1828);
+      status_expect(32'h1, "while ZONE_LOAD waits for the sector");
+
+      // COMMAND while busy sets overrun and cmd_lost
+      reg_write(REG_COMMAND, {18'h0, 6'd7, 6'h0, 2'(OP_WRITE)}, 1'b1);
+      reg_check(REG_COMMAND, "after a COMMAND write while busy");
+      status_expect(32'h7, "after a COMMAND write while busy");
+
+      // Writing 0, or 1 to other bits, clears nothing
+      reg_write(REG_STATUS, 32'h0);
+      status_expect(32'h7, "after writing 0 to STATUS");
+      reg_write(REG_STATUS, 32'hFFFF_FFF9);
+      status_expect(32'h7, "after writing 1 to every bit but 1 and 2");
+
+      // Each bit clears alone
+      reg_write(REG_STATUS, 32'h2);
+      status_expect(32'h5, "after clearing overrun with cmd_lost set");
+      reg_write(REG_STATUS, 32'h4);
+      status_expect(32'h1, "after clearing cmd_lost");
+      reg_write(REG_COMMAND, {18'h0, 6'd0, 6'h0, 2'(OP_NONE)}, 1'b1);
+      status_expect(32'h7, "after a COMMAND write with no op while busy");
+      reg_write(REG_STATUS, 32'h4);
+      status_expect(32'h3, "after clearing cmd_lost with overrun set");
+      reg_write(REG_STATUS, 32'h2);
+      status_expect(32'h1, "after clearing overrun");
+      reg_write(REG_COMMAND, {18'h0, 6'd20, 6'h0, 2'(OP_READ)}, 1'b1);
+      reg_write(REG_STATUS, 32'h6);
+      status_expect(32'h1, "after clearing both bits at once");
+
+      // Data writes while busy set overrun alone
+      foreach (guarded[i]) begin
+        reg_write(guarded[i], ~shadow[guarded[i]], 1'b1);
+        reg_check(guarded[i], "after a write while busy");
+        status_expect(32'h3, $sformatf("after a write to %0d while busy", guarded[i]));
+        reg_write(REG_STATUS, 32'h2);
+      end
+
+      // A data write leaves a set cmd_lost set
+      reg_write(REG_COMMAND, {18'h0, 6'd3, 6'h0, 2'(OP_ZONE)}, 1'b1);
+      reg_write(REG_STATUS, 32'h2);
+      reg_write(REG_SCALE, ~shadow[REG_SCALE], 1'b1);
+      status_expect(32'h7, "after a SCALE write while busy with cmd_lost set");
+      reg_write(REG_STATUS, 32'h2);
+
+      // Writes that busy does not guard set neither bit
+      reg_write(REG_ID, 32'hFFFF_FFFF);
+      reg_write(16'h0007, 32'hFFFF_FFFF);
+      status_expect(32'h5, "after writes to ID and an unlisted address while busy");
+
+      // cmd_lost outlasts busy and a det reset
+      push_words(words, 100, words.size());
+      wait_not_busy(4000, "ZONE_LOAD 1 behind an open sector");
+      drain();
+      status_expect(32'h4, "after the ZONE_LOAD completed");
+      det_reset_pulse(8);
+      det_wait(RESET_EDGES + 2);
+      status_expect(32'h4, "after a det reset");
+      void'(send_sector(600));
+      drain();
+
+      // Ring reset at minimum length clears it, first while idle
+      ring_reset_pulse(8);
+      ring_first_frame_after_reset();
+      status_expect(32'h0, "after a ring reset while idle");
+
+      // Then while busy, with both bits set. The load repeats the current
+      // zone, so the beats do not depend on whether the reset cancels it.
+      zone_registers(1, target_other, 16'h1828);
+      make_words(800, words);
+      void'(expect_sector(words));
+      start = words_taken + smp_queue.size();
+      push_words(words, 0, 60);
+      wait_words(start + 60);
+      command(OP_ZONE);
+      reg_write(REG_COMMAND, {18'h0, 6'd9, 6'h0, 2'(OP_WRITE)}, 1'b1);
+      status_expect(32'h7, "before a ring reset while busy");
+      ring_reset_pulse(8);
+      ring_first_frame_after_reset();
+      status_expect(32'h0, "after a ring reset while busy");
+      push_words(words, 60, words.size());
+      drain();
+
+      // Commands accepted after it leave it clear
+      zone_load_idle(0, target_main, 16'h2020);
+      table_check(12);
+      status_expect(32'h0, "after commands accepted once the ring reset ended");
+      void'(send_sector(600));
+      drain();
+      reg_check(REG_ID, "at the end");
+    endtask
+
+    task automatic run_cmd_lost();
+      bring_up();
+      status_expect(32'h0, "after power-up and commands accepted while idle");
+      cmd_lost_cases();
+    endtask
+
   endclass
 
   bench_routines bench = new();
@@ -1991,6 +2141,7 @@
       expect_data  = '0;
       ring_phase   = 1'b0;
       ring_rx.delete();
+      cmd_lost_expected = 1'b0;
     end else if (ring_checks) begin
       expect_known = 1'b1;
       expect_valid = ring_in_valid;
@@ -2053,6 +2204,7 @@
       "both_resets":  bench.run_both_resets();
       "llr_cases":    bench.run_llr_cases();
       "tags":         bench.run_tags();
+      "cmd_lost":     bench.run_cmd_lost();
       default:        bench.fail($sformatf("unknown test %s", test_name));
     endcase
 
