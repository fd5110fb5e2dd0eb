diff --git a/designs/spur_canceller.json b/designs/spur_canceller.json
index bdedff0..8c99b89 100644
--- a/designs/spur_canceller.json
+++ b/designs/spur_canceller.json
@@ -22,6 +22,7 @@
     "rtl/sram_1r1w_64x64.v",
     "rtl/tone_lookup.v",
     "rtl/tone_sum.v",
+    "rtl/track_lane.v",
     "rtl/weight_lane.v",
     "rtl/weight_valid.v"
   ],
diff --git a/designs/spur_chain.json b/designs/spur_chain.json
index cb55d51..4a752b2 100644
--- a/designs/spur_chain.json
+++ b/designs/spur_chain.json
@@ -11,6 +11,7 @@
     "rtl/tone_lookup.v",
     "rtl/sine_rom.v",
     "rtl/lms_lane.v",
+    "rtl/track_lane.v",
     "rtl/weight_lane.v",
     "rtl/weight_valid.v",
     "rtl/clock_gate.v",
diff --git a/rtl/chain_config.v b/rtl/chain_config.v
index 8fd6943..491b78f 100644
--- a/rtl/chain_config.v
+++ b/rtl/chain_config.v
@@ -23,6 +23,8 @@ module chain_config #(
     output reg  [16*LANES-1:0] spur_enable,
     output reg                 plan_select,
     output reg  [7:0]          freeze_periods,
+    output reg  [16*LANES-1:0] track_enable,
+    output reg  [3:0]          track_shift,
 
     // status of the latest period
     input  wire                overrun,
@@ -94,7 +96,7 @@ module chain_config #(
     wire       request_register = (request_address[9:8] == 2'b00);
     wire       request_weight   = request_address[9];
     wire [5:0] request_spur     = request_address[6:1];
-    wire       register_listed  = (request_address[7:0] <= 8'd2);
+    wire       register_listed  = (request_address[7:0] <= 8'd4);
     wire       spur_listed      = ({26'd0, request_spur} < SPURS);
     wire       request_error    = request_register ? ~register_listed : ~spur_listed;
 
@@ -216,7 +218,7 @@ module chain_config #(
     // ------------------------------------------------------------------------
 
     wire       register_write = answer_done & held_write & ~held_error;
-    wire [1:0] register_index = held_address[1:0];
+    wire [2:0] register_index = held_address[2:0];
     reg        overrun_flag;
 
     always @(posedge clk)
@@ -225,21 +227,33 @@ module chain_config #(
             plan_select    <= 1'b0;
             freeze_periods <= 8'd2;
         end else if (register_write) begin
-            if (register_index == 2'd0)
+            if (register_index == 3'd0)
                 spur_enable <= held_data[16*LANES-1:0];
-            if (register_index == 2'd1) begin
+            if (register_index == 3'd1) begin
                 plan_select    <= held_data[0];
                 freeze_periods <= held_data[15:8];
             end
         end
 
+    // tracking registers
+    always @(posedge clk)
+        if (!rst_n) begin
+            track_enable <= {16*LANES{1'b0}};
+            track_shift  <= 4'd0;
+        end else if (register_write) begin
+            if (register_index == 3'd3)
+                track_enable <= held_data[16*LANES-1:0];
+            if (register_index == 3'd4)
+                track_shift <= held_data[3:0];
+        end
+
     // an overrun in the cycle of the clearing write leaves the bit set
     always @(posedge clk)
         if (!rst_n)
             overrun_flag <= 1'b0;
         else if (overrun)
             overrun_flag <= 1'b1;
-        else if (register_write && register_index == 2'd2 && held_data[0])
+        else if (register_write && register_index == 3'd2 && held_data[0])
             overrun_flag <= 1'b0;
 
     reg [63:0] register_value;
@@ -247,9 +261,11 @@ module chain_config #(
     always @* begin
         register_value = 64'd0;
         case (register_index)
-            2'd0:    register_value[16*LANES-1:0] = spur_enable;
-            2'd1:    register_value[15:0] = {freeze_periods, 7'd0, plan_select};
-            default: register_value[5:0] = {period_frozen, period_buffer, period_bank, 1'b0, overrun_flag};
+            3'd0:    register_value[16*LANES-1:0] = spur_enable;
+            3'd1:    register_value[15:0] = {freeze_periods, 7'd0, plan_select};
+            3'd2:    register_value[5:0] = {period_frozen, period_buffer, period_bank, 1'b0, overrun_flag};
+            3'd3:    register_value[16*LANES-1:0] = track_enable;
+            default: register_value[3:0] = track_shift;
         endcase
     end
 
diff --git a/rtl/chain_lane.v b/rtl/chain_lane.v
index bfdcc60..b601029 100644
--- a/rtl/chain_lane.v
+++ b/rtl/chain_lane.v
@@ -23,6 +23,11 @@ module chain_lane #(
     input  wire        swap_latched,
     input  wire        swap_clear,
 
+    // tracking enables of the period, and the shift by period parity
+    input  wire [15:0] track_enable,
+    input  wire [3:0]  shift_even,
+    input  wire [3:0]  shift_odd,
+
     // rounded residual by period parity, {I, Q}
     input  wire [15:0] error_even,
     input  wire [15:0] error_odd,
@@ -80,6 +85,7 @@ module chain_lane #(
     reg        issue_adapt;
     reg        issue_merge_weight;
     reg        issue_merge_plan;
+    reg        issue_track;
 
     reg [8:0]  stage_valid;
     reg [1:0]  stage_read;
@@ -88,6 +94,7 @@ module chain_lane #(
     reg [4:0]  stage_adapt;
     reg [4:0]  stage_merge_weight;
     reg [6:0]  stage_merge_plan;
+    reg [6:0]  stage_track;
     reg [27:0] stage_slot;
     reg [9:0]  stage_bank;
     reg [6:0]  stage_buffer;
@@ -131,6 +138,7 @@ module chain_lane #(
         issue_adapt         <= spur_enable[slot_index] & adapt_allowed;
         issue_merge_weight  <= merge_here & host_weight;
         issue_merge_plan    <= merge_here & ~host_weight;
+        issue_track         <= spur_enable[slot_index] & adapt_allowed & track_enable[slot_index] & ~(merge_here & host_weight);
     end
 
     // ------------------------------------------------------------------------
@@ -152,6 +160,7 @@ module chain_lane #(
         stage_adapt        <= {stage_adapt[3:0], issue_adapt};
         stage_merge_weight <= {stage_merge_weight[3:0], issue_merge_weight};
         stage_merge_plan   <= {stage_merge_plan[5:0], issue_merge_plan};
+        stage_track        <= {stage_track[5:0], issue_track};
         stage_slot         <= {stage_slot[23:0], issue_slot};
         stage_bank         <= {stage_bank[7:0], issue_bank};
         stage_buffer       <= {stage_buffer[5:0], issue_buffer};
@@ -166,8 +175,10 @@ module chain_lane #(
 
     reg         plan_write;
     reg         plan_write_host;
+    reg         plan_write_frequency;
     reg  [4:0]  plan_write_address;
     wire [23:0] next_phase;
+    wire [21:0] next_frequency;
 
     reg         weight_write;
     reg         weight_write_loop;
@@ -184,9 +195,9 @@ module chain_lane #(
         .read_data       (plan_data),
         .write_enable    (plan_write),
         .write_address   (plan_write_address),
-        .write_data      ({host_data[45:24], next_phase}),
+        .write_data      ({next_frequency, next_phase}),
         .write_phase     (1'b1),
-        .write_frequency (plan_write_host)
+        .write_frequency (plan_write_frequency)
     );
 
     sram_1r1w_64x64 u_weight (
@@ -246,6 +257,7 @@ module chain_lane #(
     wire plan_old_in_flight = |({stage_valid[6:0], issue_valid} & ({stage_tag[6:0], issue_tag} ^ {8{parity}}));
     wire direct_plan = ~loop_plan_write & host_direct & host_here & ~host_weight & gate_enable & ~plan_old_in_flight;
     wire load_host_phase = direct_plan | (stage_valid[6] & stage_merge_plan[6]);
+    wire track_write = stage_valid[6] & stage_track[6];
 
     nco_lane u_nco (
         .clk               (lane_clk),
@@ -266,11 +278,13 @@ module chain_lane #(
     // plan write-back, stage 7
     always @(posedge lane_clk)
         if (!rst_n) begin
-            plan_write      <= 1'b0;
-            plan_write_host <= 1'b0;
+            plan_write           <= 1'b0;
+            plan_write_host      <= 1'b0;
+            plan_write_frequency <= 1'b0;
         end else begin
-            plan_write      <= loop_plan_write | direct_plan;
-            plan_write_host <= load_host_phase;
+            plan_write           <= loop_plan_write | direct_plan;
+            plan_write_host      <= load_host_phase;
+            plan_write_frequency <= load_host_phase | track_write;
         end
 
     always @(posedge lane_clk)
@@ -294,6 +308,11 @@ module chain_lane #(
 
     assign direct_taken = direct_plan | direct_weight;
 
+    wire [23:0] read_weight_i;
+    wire [23:0] read_weight_q;
+    wire [20:0] delta_i;
+    wire [20:0] delta_q;
+
     lms_lane u_lms (
         .clk           (lane_clk),
         .error_i       (error[15:8]),
@@ -308,6 +327,10 @@ module chain_lane #(
         .load_host     (load_host_weight),
         .host_weight_i (host_data[23:0]),
         .host_weight_q (host_data[47:24]),
+        .read_weight_i (read_weight_i),
+        .read_weight_q (read_weight_q),
+        .delta_i       (delta_i),
+        .delta_q       (delta_q),
         .new_weight_i  (new_weight_i),
         .new_weight_q  (new_weight_q)
     );
@@ -331,6 +354,23 @@ module chain_lane #(
 
     assign write_done = gate_enable & ((plan_write & plan_write_host) | (weight_write & weight_write_host));
 
+    // ------------------------------------------------------------------------
+    // Frequency tracking
+    // ------------------------------------------------------------------------
+
+    track_lane u_track (
+        .clk            (lane_clk),
+        .frequency      (plan_entry[45:24]),
+        .weight_i       (read_weight_i),
+        .weight_q       (read_weight_q),
+        .delta_i        (delta_i),
+        .delta_q        (delta_q),
+        .shift          (stage_tag[4] ? shift_odd : shift_even),
+        .load_host      (load_host_phase),
+        .host_frequency (host_data[45:24]),
+        .next_frequency (next_frequency)
+    );
+
     // ------------------------------------------------------------------------
     // Lane product
     // ------------------------------------------------------------------------
diff --git a/rtl/chain_sequencer.v b/rtl/chain_sequencer.v
index 8915c59..3be933d 100644
--- a/rtl/chain_sequencer.v
+++ b/rtl/chain_sequencer.v
@@ -18,6 +18,8 @@ module chain_sequencer #(
     input  wire [16*LANES-1:0] spur_enable,
     input  wire                plan_select,
     input  wire [7:0]          freeze_periods,
+    input  wire [16*LANES-1:0] track_enable,
+    input  wire [3:0]          track_shift,
     input  wire [LANES-1:0]    host_pending,
 
     // period start, for the cycle of the captured sample
@@ -35,6 +37,11 @@ module chain_sequencer #(
     output reg  [LANES-1:0]    lane_on,
     output reg  [LANES-1:0]    adapt_allowed,
     output reg  [16*LANES-1:0] spur_enable_latched,
+    output reg  [16*LANES-1:0] track_enable_latched,
+
+    // tracking shift by period parity
+    output reg  [3:0]          track_shift_even,
+    output reg  [3:0]          track_shift_odd,
 
     // slot count and lane gates
     output reg                 slot_valid,
@@ -162,6 +169,21 @@ module chain_sequencer #(
             spur_enable_latched <= spur_enable;
         end
 
+    // Tracking enables and shift. The last slots of a period use the shift
+    // after the next period has started, so it is kept for each parity.
+    always @(posedge clk)
+        if (!rst_n) begin
+            track_enable_latched <= {16*LANES{1'b0}};
+            track_shift_even     <= 4'd0;
+            track_shift_odd      <= 4'd0;
+        end else if (period_start) begin
+            track_enable_latched <= track_enable;
+            if (parity)
+                track_shift_even <= track_shift;
+            else
+                track_shift_odd <= track_shift;
+        end
+
     // ------------------------------------------------------------------------
     // Slot count
     // ------------------------------------------------------------------------
diff --git a/rtl/lms_lane.v b/rtl/lms_lane.v
index 35ada70..f7391ad 100644
--- a/rtl/lms_lane.v
+++ b/rtl/lms_lane.v
@@ -22,6 +22,12 @@ module lms_lane (
     input  wire [23:0] host_weight_i,
     input  wire [23:0] host_weight_q,
 
+    // stage 4, weight before its update and the update, for tracking
+    output wire [23:0] read_weight_i,
+    output wire [23:0] read_weight_q,
+    output reg  [20:0] delta_i,
+    output reg  [20:0] delta_q,
+
     // stage 5
     output reg  [23:0] new_weight_i,
     output reg  [23:0] new_weight_q
@@ -105,8 +111,6 @@ module lms_lane (
     wire signed [20:0] rounded_i   = (partial_i >>> 1) + $signed({20'd0, partial_i[0]});
     wire signed [20:0] rounded_q   = (partial_q >>> 1) + $signed({20'd0, partial_q[0]});
 
-    reg signed [20:0] delta_i;
-    reg signed [20:0] delta_q;
     reg        [23:0] weight_i_4;
     reg        [23:0] weight_q_4;
 
@@ -117,6 +121,9 @@ module lms_lane (
         weight_q_4 <= weight_q_3;
     end
 
+    assign read_weight_i = weight_i_4;
+    assign read_weight_q = weight_q_4;
+
     // ------------------------------------------------------------------------
     // Stage 5: saturating weight add
     // ------------------------------------------------------------------------
diff --git a/rtl/spur_chain.v b/rtl/spur_chain.v
index 4920d0c..efb8eb6 100644
--- a/rtl/spur_chain.v
+++ b/rtl/spur_chain.v
@@ -77,6 +77,11 @@ module spur_chain #(
     wire [LANES-1:0]    lane_on;
     wire [LANES-1:0]    adapt_allowed;
     wire [16*LANES-1:0] spur_enable_latched;
+    wire [16*LANES-1:0] track_enable;
+    wire [3:0]          track_shift;
+    wire [16*LANES-1:0] track_enable_latched;
+    wire [3:0]          track_shift_even;
+    wire [3:0]          track_shift_odd;
     wire                slot_valid;
     wire [3:0]          slot_index;
     wire                idle;
@@ -85,32 +90,37 @@ module spur_chain #(
     chain_sequencer #(
         .LANES (LANES)
     ) u_sequencer (
-        .clk                 (core_clk),
-        .rst_n               (reset_n),
-        .gain_valid          (gain_valid),
-        .gain_state          (gain_state),
-        .sample_valid        (sample_valid),
-        .spur_enable         (spur_enable),
-        .plan_select         (plan_select),
-        .freeze_periods      (freeze_periods),
-        .host_pending        (host_pending),
-        .period_start        (period_start),
-        .swap_clear          (swap_clear),
-        .next_bank           (next_bank),
-        .next_lane_on        (next_lane_on),
-        .parity              (parity),
-        .bank                (bank),
-        .buffer              (buffer),
-        .frozen              (frozen),
-        .swapped             (swapped),
-        .lane_on             (lane_on),
-        .adapt_allowed       (adapt_allowed),
-        .spur_enable_latched (spur_enable_latched),
-        .slot_valid          (slot_valid),
-        .slot_index          (slot_index),
-        .idle                (idle),
-        .gate_enable         (gate_enable),
-        .evt_overrun         (evt_overrun)
+        .clk                  (core_clk),
+        .rst_n                (reset_n),
+        .gain_valid           (gain_valid),
+        .gain_state           (gain_state),
+        .sample_valid         (sample_valid),
+        .spur_enable          (spur_enable),
+        .plan_select          (plan_select),
+        .freeze_periods       (freeze_periods),
+        .track_enable         (track_enable),
+        .track_shift          (track_shift),
+        .host_pending         (host_pending),
+        .period_start         (period_start),
+        .swap_clear           (swap_clear),
+        .next_bank            (next_bank),
+        .next_lane_on         (next_lane_on),
+        .parity               (parity),
+        .bank                 (bank),
+        .buffer               (buffer),
+        .frozen               (frozen),
+        .swapped              (swapped),
+        .lane_on              (lane_on),
+        .adapt_allowed        (adapt_allowed),
+        .spur_enable_latched  (spur_enable_latched),
+        .track_enable_latched (track_enable_latched),
+        .track_shift_even     (track_shift_even),
+        .track_shift_odd      (track_shift_odd),
+        .slot_valid           (slot_valid),
+        .slot_index           (slot_index),
+        .idle                 (idle),
+        .gate_enable          (gate_enable),
+        .evt_overrun          (evt_overrun)
     );
 
     // ------------------------------------------------------------------------
@@ -195,6 +205,8 @@ module spur_chain #(
         .spur_enable       (spur_enable),
         .plan_select       (plan_select),
         .freeze_periods    (freeze_periods),
+        .track_enable      (track_enable),
+        .track_shift       (track_shift),
         .overrun           (evt_overrun),
         .period_bank       (bank),
         .period_buffer     (buffer),
@@ -244,6 +256,9 @@ module spur_chain #(
                 .parity        (parity),
                 .swap_latched  (swapped),
                 .swap_clear    (swap_clear),
+                .track_enable  (track_enable_latched[16*lane +: 16]),
+                .shift_even    (track_shift_even),
+                .shift_odd     (track_shift_odd),
                 .error_even    (error_even),
                 .error_odd     (error_odd),
                 .host_lane     (host_lane),
diff --git a/rtl/track_lane.v b/rtl/track_lane.v
new file mode 100644
index 0000000..2c37528
--- /dev/null
+++ b/rtl/track_lane.v
@@ -0,0 +1,128 @@
+// ---------------------------------------------------------------------------
+// track_lane.v : frequency increment and tracked frequency word
+// ---------------------------------------------------------------------------
+`default_nettype none
+
+module track_lane (
+    input  wire        clk,
+
+    // plan entry, stage 1
+    input  wire [21:0] frequency,
+
+    // stage 4, weight before its update and the update, of which only the
+    // bits from the rounding point up are used
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  wire [23:0] weight_i,
+    input  wire [23:0] weight_q,
+    input  wire [20:0] delta_i,
+    input  wire [20:0] delta_q,
+    /* verilator lint_on UNUSEDSIGNAL */
+    input  wire [3:0]  shift,
+
+    // host word for the write-back, stage 6
+    input  wire        load_host,
+    input  wire [21:0] host_frequency,
+
+    // stage 7
+    output reg  [21:0] next_frequency
+);
+
+    // ------------------------------------------------------------------------
+    // Frequency word, stages 2 to 6
+    // ------------------------------------------------------------------------
+
+    reg [21:0] frequency_2;
+    reg [21:0] frequency_3;
+    reg [21:0] frequency_4;
+    reg [21:0] frequency_5;
+    reg [21:0] frequency_6;
+
+    always @(posedge clk) begin
+        frequency_2 <= frequency;
+        frequency_3 <= frequency_2;
+        frequency_4 <= frequency_3;
+        frequency_5 <= frequency_4;
+        frequency_6 <= frequency_5;
+    end
+
+    // ------------------------------------------------------------------------
+    // Stage 5: weight and update rounded to 6 bits
+    // ------------------------------------------------------------------------
+
+    reg signed [5:0] coarse_weight_i;
+    reg signed [5:0] coarse_weight_q;
+    reg signed [5:0] coarse_delta_i;
+    reg signed [5:0] coarse_delta_q;
+    reg        [3:0] shift_5;
+
+    always @(posedge clk) begin
+        coarse_weight_i <= round_weight(weight_i[23:15]);
+        coarse_weight_q <= round_weight(weight_q[23:15]);
+        coarse_delta_i  <= round_delta(delta_i[20:3]);
+        coarse_delta_q  <= round_delta(delta_q[20:3]);
+        shift_5         <= shift;
+    end
+
+    // ------------------------------------------------------------------------
+    // Stage 6: detector and rounding bias
+    // ------------------------------------------------------------------------
+
+    // The bias of rnd(P, S) is added here, beside the products, so that
+    // stage 7 holds only the shift and the saturating add. For S of 12 or
+    // more the biased value is positive and below 2^S, and shifts to 0.
+    wire signed [15:0] product_iq = coarse_weight_i * coarse_delta_q;
+    wire signed [15:0] product_qi = coarse_weight_q * coarse_delta_i;
+    wire signed [15:0] bias       = (shift_5 == 4'd0) ? 16'sd0 : $signed(16'd1 << (shift_5 - 4'd1));
+
+    reg signed [15:0] detector;
+    reg        [3:0]  shift_6;
+
+    always @(posedge clk) begin
+        detector <= product_iq - product_qi + bias;
+        shift_6  <= shift_5;
+    end
+
+    // ------------------------------------------------------------------------
+    // Stage 7: rounding shift and saturating add
+    // ------------------------------------------------------------------------
+
+    wire signed [15:0] increment = detector >>> shift_6;
+    wire signed [22:0] sum       = $signed({frequency_6[21], frequency_6}) + $signed({{7{increment[15]}}, increment});
+    wire        [21:0] tracked   = (sum[22] == sum[21]) ? sum[21:0] : {sum[22], {21{~sum[22]}}};
+
+    always @(posedge clk)
+        next_frequency <= load_host ? host_frequency : tracked;
+
+    // ------------------------------------------------------------------------
+    // Functions
+    // ------------------------------------------------------------------------
+
+    // sat6(rnd(w, 16)), from w[23:15]
+    function [5:0] round_weight;
+        input [8:0] value;
+        reg   [8:0] rounded;
+        begin
+            rounded = {value[8], value[8:1]} + {8'd0, value[0]};
+            if (rounded[8:5] == 4'b0000 || rounded[8:5] == 4'b1111)
+                round_weight = rounded[5:0];
+            else
+                round_weight = rounded[8] ? 6'h20 : 6'h1f;
+        end
+    endfunction
+
+    // sat6(rnd(d, 4)), from d[20:3]
+    function [5:0] round_delta;
+        input [17:0] value;
+        reg   [17:0] rounded;
+        begin
+            rounded = {value[17], value[17:1]} + {17'd0, value[0]};
+            if (rounded[17:5] == 13'd0 || rounded[17:5] == 13'h1fff)
+                round_delta = rounded[5:0];
+            else
+                round_delta = rounded[17] ? 6'h20 : 6'h1f;
+        end
+    endfunction
+
+endmodule
+
+`default_nettype wire
