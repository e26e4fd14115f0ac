diff -ruN a/rtl/atka_budget_ctrl.sv b/rtl/atka_budget_ctrl.sv
--- a/rtl/atka_budget_ctrl.sv	2026-12-25 19:50:33.032139446 +0000
+++ b/rtl/atka_budget_ctrl.sv	2026-12-25 19:50:33.296151290 +0000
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
+    logic [14:0]     limit;
+    logic            over_half;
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
 
@@ -234,15 +240,19 @@
         select_index <= choice_index;
     end
 
-    // Update the carry, limited to zero and one budget
+    // Update the carry, limited to zero and one budget, or to zero and half a
+    // budget (rounded down) with the half-carry limit. The remainder exceeds
+    // floor(budget / 2) exactly when carry + ceil(budget / 2) exceeds the charge.
     assign funds = select_sof ? 16'(budget_held) : funds_carry;
     assign carry_in = select_sof ? 15'd0 : carry;
     assign remain = 17'(funds) - select_charge;
     assign over = 17'(carry_in) > select_charge;
+    assign over_half = 17'(carry_in) + 17'(budget_held[14:1]) + 17'(budget_held[0]) > select_charge;
+    assign limit = half_carry_held ? {1'b0, budget_held[14:1]} : budget_held;
 
     always_comb begin
-        if (over) begin
-            carry_next = budget_held;
+        if (half_carry_held ? over_half : over) begin
+            carry_next = limit;
         end else if (remain[16]) begin
             carry_next = 15'd0;
         end else begin
diff -ruN a/rtl/atka_enc.sv b/rtl/atka_enc.sv
--- a/rtl/atka_enc.sv	2026-12-25 19:50:33.032611146 +0000
+++ b/rtl/atka_enc.sv	2026-12-25 19:50:33.295815218 +0000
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
--- a/rtl/atka_regfile.sv	2026-12-25 19:50:33.032947444 +0000
+++ b/rtl/atka_regfile.sv	2026-12-25 19:50:33.295307670 +0000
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
