--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -39,6 +39,7 @@
   logic        ack_sync;
   logic        busy;
   logic        overrun_q;
+  logic        cmd_lost_q;
 
   logic        address_status;
   logic        address_command;
@@ -53,6 +54,7 @@
   logic        access_write;
   logic        write_accept;
   logic        write_dropped;
+  logic        command_dropped;
   logic        command_start;
   logic        copy_readback;
 
@@ -138,8 +140,8 @@
   always_comb begin
     read_value = 32'd0;
     case (frame_address_q)
-      RA_ID:      read_value = {ID_BLOCK, ID_VERSION, revision};
-      RA_STATUS:  read_value = {30'd0, overrun_q, busy};
+      RA_ID:      read_value = {ID_BLOCK, ID_VERSION, revision[ID_REVISION_W-1:1], revision_high[0]};
+      RA_STATUS:  read_value = {29'd0, cmd_lost_q, overrun_q, busy};
       RA_COMMAND: read_value = {18'd0, cmd_row, 6'd0, cmd_op};
       RA_ZONE:    read_value = {28'd0, zone};
       RA_TARGET0: read_value = target[31:0];
@@ -187,11 +189,12 @@
   assign busy = cmd_req | ack_sync;
 
   // Register writes
-  assign access_write  = beat & data_beat_q & frame_target_q & frame_write_q;
-  assign write_accept  = access_write & ~busy;
-  assign write_dropped = access_write & busy & address_guarded;
-  assign command_start = write_accept & address_command & (ring_in_data[1:0] != 2'd0);
-  assign copy_readback = cmd_req & ack_sync & (cmd_op == OP_READ_ROW) & ~rst;
+  assign access_write    = beat & data_beat_q & frame_target_q & frame_write_q;
+  assign write_accept    = access_write & ~busy;
+  assign write_dropped   = access_write & busy & address_guarded;
+  assign command_dropped = write_dropped & address_command;
+  assign command_start   = write_accept & address_command & (ring_in_data[1:0] != 2'd0);
+  assign copy_readback   = cmd_req & ack_sync & (cmd_op == OP_READ_ROW) & ~rst;
 
   // Status and request
   always_ff @(posedge clk) begin
@@ -204,6 +207,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cmd_lost_q <= 1'b0;
+    end else if (command_dropped) begin
+      cmd_lost_q <= 1'b1;
+    end else if (access_write && address_status && ring_in_data[2]) begin
+      cmd_lost_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cmd_req <= 1'b0;
