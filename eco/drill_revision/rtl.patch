--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -138,7 +138,7 @@
   always_comb begin
     read_value = 32'd0;
     case (frame_address_q)
-      RA_ID:      read_value = {ID_BLOCK, ID_VERSION, revision};
+      RA_ID:      read_value = {ID_BLOCK, ID_VERSION, revision[ID_REVISION_W-1:1], revision_high[0]};
       RA_STATUS:  read_value = {30'd0, overrun_q, busy};
       RA_COMMAND: read_value = {18'd0, cmd_row, 6'd0, cmd_op};
       RA_ZONE:    read_value = {28'd0, zone};
