diff -ruN a/rtl/atka_budget_ctrl.sv b/rtl/atka_budget_ctrl.sv
--- a/rtl/atka_budget_ctrl.sv	2026-12-25 21:55:39.641265260 +0000
+++ b/rtl/atka_budget_ctrl.sv	2026-12-25 22:40:37.243256371 +0000
@@ -11,6 +11,7 @@
     input  logic            last_coef,
     input  logic [8*N-1:0]  cfg_ladder,
     input  logic [14:0]     cfg_budget,
+    input  logic            cfg_half_carry,
     output logic [1:0]      dq_count,
     output logic [7:0]      dq0_scale,
     output logic [2:0]      dq0_index,
@@ -51,6 +52,9 @@
     endfunction
 
     logic [14:0]     budget_held;
+    logic            half_carry_held;
+    logic [14:0]     carry_update;
+    logic [14:0]     carry_limited;
     logic [15:0]     funds_carry;
     logic [14:0]     space_carry;
     logic [14:0]     space_fresh;
@@ -94,12 +98,14 @@
     logic            pop;
     logic [7:0]      elapsed;
 
-    // Sample the budget at the slice's last coefficient
+    // Sample the budget and the half-carry limit at the slice's last coefficient
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             budget_held <= 15'd0;
+            half_carry_held <= 1'b0;
         end else if (last_coef) begin
             budget_held <= cfg_budget;
+            half_carry_held <= cfg_half_carry;
         end
     end
 
@@ -253,9 +259,25 @@
     // Number the slice within its frame
     assign slice_number = select_sof ? 16'd0 : next_slice;
 
+    // Limit a decision's carry to half a budget with the half-carry limit. The
+    // limiter takes the carry's next state, reset and hold included, and the
+    // remainder, so that it stands apart from the carry arithmetic.
+    assign carry_update = !rst_n ? 15'd0 : (select_valid ? carry_next : carry);
+
+    atka_carry_limit u_carry_limit (
+        .update  (carry_update),
+        .remain  (remain),
+        .budget  (budget_held),
+        .enable  (half_carry_held && select_valid && rst_n),
+        .limited (carry_limited)
+    );
+
+    always_ff @(posedge clk) begin
+        carry <= carry_limited;
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            carry <= 15'd0;
             next_slice <= 16'd0;
             decision_valid <= 1'b0;
             decision_index <= 3'd0;
@@ -263,7 +285,6 @@
         end else begin
             decision_valid <= select_valid;
             if (select_valid) begin
-                carry <= carry_next;
                 next_slice <= slice_number + 16'd1;
                 decision_index <= select_index;
                 decision_all_zero <= select_all_zero;
diff -ruN a/rtl/atka_carry_limit.sv b/rtl/atka_carry_limit.sv
--- a/rtl/atka_carry_limit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/atka_carry_limit.sv	2026-12-25 22:40:37.243496038 +0000
@@ -0,0 +1,17 @@
+// Carry limit
+
+module atka_carry_limit (
+    input  logic [14:0] update,
+    input  logic [16:0] remain,
+    input  logic [14:0] budget,
+    input  logic        enable,
+    output logic [14:0] limited
+);
+
+    logic exceed;
+
+    // Take half the budget, rounded down, where the remainder exceeds it
+    assign exceed = enable && !remain[16] && remain[15:0] > 16'(budget[14:1]);
+    assign limited = exceed ? {1'b0, budget[14:1]} : update;
+
+endmodule
diff -ruN a/rtl/atka_enc.sv b/rtl/atka_enc.sv
--- a/rtl/atka_enc.sv	2026-12-25 21:55:39.641720010 +0000
+++ b/rtl/atka_enc.sv	2026-12-25 22:40:37.006920888 +0000
@@ -59,6 +59,7 @@
   // Configuration and status
   logic                cfg_enable;
   logic [14:0]         cfg_budget;
+  logic                cfg_half_carry;
   logic [8*N-1:0]      cfg_ladder;
   logic [511:0]        cfg_wgreen;
   logic [511:0]        cfg_wcolour;
@@ -279,6 +280,7 @@
     .last_coef         (last_coef),
     .cfg_ladder        (cfg_ladder),
     .cfg_budget        (cfg_budget),
+    .cfg_half_carry    (cfg_half_carry),
     .dq_count          (dq_count),
     .dq0_scale         (dq0_scale),
     .dq0_index         (dq0_index),
@@ -542,6 +544,7 @@
     .read_error        (read_error),
     .cfg_enable        (cfg_enable),
     .cfg_budget        (cfg_budget),
+    .cfg_half_carry    (cfg_half_carry),
     .cfg_ladder        (cfg_ladder),
     .cfg_wgreen        (cfg_wgreen),
     .cfg_wcolour       (cfg_wcolour),
diff -ruN a/rtl/atka_regfile.sv b/rtl/atka_regfile.sv
--- a/rtl/atka_regfile.sv	2026-12-25 21:55:39.642002005 +0000
+++ b/rtl/atka_regfile.sv	2026-12-25 22:40:37.007164776 +0000
@@ -18,6 +18,7 @@
 
   output logic           cfg_enable,
   output logic [14:0]    cfg_budget,
+  output logic           cfg_half_carry,
   output logic [8*N-1:0] cfg_ladder,
   output logic [511:0]   cfg_wgreen,
   output logic [511:0]   cfg_wcolour,
@@ -107,6 +108,7 @@
     if (!rst_n) begin
       cfg_enable <= 1'b0;
       cfg_budget <= 15'd8192;
+      cfg_half_carry <= 1'b0;
     end else begin
       if (write_accept && write_address == CTRL && write_byte_enable[0]) begin
         cfg_enable <= write_data[0];
@@ -116,6 +118,7 @@
       end
       if (write_accept && write_address == BUDGET && write_byte_enable[1]) begin
         cfg_budget[14:8] <= write_data[14:8];
+        cfg_half_carry <= write_data[15];
       end
     end
   end
@@ -190,7 +193,7 @@
     case (read_address)
       CTRL: read_word[0] = cfg_enable;
       STATUS: read_word = status_word;
-      BUDGET: read_word[14:0] = cfg_budget;
+      BUDGET: read_word[15:0] = {cfg_half_carry, cfg_budget};
       CARRY: read_word[14:0] = carry;
       NCAND: read_word[3:0] = 4'(N);
       LATENCY: read_word[7:0] = latency;
diff -ruN a/rtl/atka_stream_in.sv b/rtl/atka_stream_in.sv
--- a/rtl/atka_stream_in.sv
+++ b/rtl/atka_stream_in.sv
@@ -208,8 +208,13 @@
   end
 
   // Report a slice in progress
-  // A start beat held for the enable does not count, so that the weights can still
-  // be written before the encoder is enabled.
-  assign in_busy = slice_open || (cfg_enable && (!skid_empty || edge_beat));
+  // Only an open slice or a start beat that waits for a line-buffer row counts. A beat
+  // that framing drops belongs to no slice, and a start beat held for the enable does
+  // not count, so that the weights can still be written before the encoder is enabled.
+  logic sos_held;
+
+  assign sos_held = (skid_count != 2'd0 && skid_sos[0]) || (skid_count == 2'd2 && skid_sos[1]) ||
+                    (edge_beat && edge_sos);
+  assign in_busy = slice_open || (cfg_enable && sos_held);
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/atka_coef_buffer.sv",
     "rtl/atka_rate_candidate.sv",
     "rtl/atka_rate_estimator.sv",
+    "rtl/atka_carry_limit.sv",
     "rtl/atka_budget_ctrl.sv",
     "rtl/atka_coder.sv",
     "rtl/atka_packer.sv",
