--- a/rtl/chain_bridge.v
+++ b/rtl/chain_bridge.v
@@ -37,6 +37,7 @@
     reg        command_deferred;
     reg        tick_seen;
     reg [7:0]  request_waiting;
+    reg        request_sent;
     reg        hold_valid;
     reg        hold_error;
     reg [63:0] hold_rdata;
@@ -95,8 +96,13 @@
     wire       command_new      = (cmd_toggle ^ command_seen) & forward;
     wire       command_released = command_deferred & core_rst_n;
     wire [7:0] target           = 8'd1 << chain_index;
-    wire [7:0] request          = ({8{(command_new & core_rst_n) | command_released}} & target) | request_waiting;
-    wire [7:0] send             = request & cfg_req_ready & {8{core_rst_n}};
+
+    // A request waits only while the slave holds its command. A register
+    // reset drops it, so that it is never sent with a later command's
+    // fields.
+    wire [7:0] request = (({8{(command_new & core_rst_n) | command_released}} & target) | request_waiting)
+                       & {8{forward}};
+    wire [7:0] send    = request & cfg_req_ready & {8{core_rst_n}};
 
     always @(posedge core_clk) begin
         command_seen     <= cmd_toggle;
@@ -114,8 +120,9 @@
         end
     end
 
-    // The command fields stay stable until the response is taken, so these
-    // registers load every cycle and are valid whenever a request is sent.
+    // The command fields stay stable while the slave holds the command, so
+    // these registers load every cycle and are valid whenever a request is
+    // sent.
     always @(posedge core_clk) begin
         cfg_req_write <= cmd_write;
         cfg_req_addr  <= {cmd_addr[11:3], cmd_addr[2] & ~entry};
@@ -126,9 +133,19 @@
     // Core side, response
     // -----------------------------------------------------------------------
 
+    // A response counts only once the held command's request has gone out.
+    // An access left outstanding by a register reset is answered before its
+    // chain takes another request, so its response finds the flag clear and
+    // is dropped. The flag sets one cycle after the send, from the request
+    // register, which is still two cycles before the earliest response, and
+    // clears with the command.
+    always @(posedge core_clk) begin
+        request_sent <= forward & ((request_sent & ~command_new) | (|cfg_req_valid));
+    end
+
     // The hold clears once the register side stops waiting, by taking the
     // response or by its own reset, so a late response finds nothing to load.
-    wire response_arrived = cfg_rsp_valid[chain_index];
+    wire response_arrived = cfg_rsp_valid[chain_index] & request_sent;
 
     always @(posedge core_clk) begin
         if (!forward) begin
