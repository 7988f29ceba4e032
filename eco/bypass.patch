diff -ruN a/rtl/xeng_apb.sv b/rtl/xeng_apb.sv
--- a/rtl/xeng_apb.sv
+++ b/rtl/xeng_apb.sv
@@ -14,6 +14,7 @@
   output logic        pslverr,
   output logic        request,
   output logic        held_enable,
+  output logic        held_bypass,
   output logic [7:0]  held_length,
   output logic [7:0]  held_threshold,
   output logic [7:0]  held_median_step,
@@ -89,6 +90,7 @@
   // REGISTERS
 
   logic       enable;
+  logic       bypass;
   logic [7:0] length;
   logic [7:0] threshold;
   logic [7:0] median_step;
@@ -97,13 +99,17 @@
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      bypass <= 1'b0;
       length <= 8'd16;
       threshold <= 8'h40;
       median_step <= 8'h02;
       mad_step <= 8'h01;
     end else if (write) begin
       case (index)
-        CTRL:        enable <= pwdata[0];
+        CTRL: begin
+          enable <= pwdata[0];
+          bypass <= pwdata[1];
+        end
         LENGTH:      length <= pwdata[7:0];
         THRESHOLD:   threshold <= pwdata[7:0];
         MEDIAN_STEP: median_step <= pwdata[7:0];
@@ -136,12 +142,14 @@
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       held_enable <= 1'b0;
+      held_bypass <= 1'b0;
       held_length <= 8'd16;
       held_threshold <= 8'h40;
       held_median_step <= 8'h02;
       held_mad_step <= 8'h01;
     end else if (start) begin
       held_enable <= enable;
+      held_bypass <= bypass;
       held_length <= length;
       held_threshold <= threshold;
       held_median_step <= median_step;
@@ -158,7 +166,7 @@
   always_comb begin
     read_value = '0;
     case (index)
-      CTRL:        read_value[0] = enable;
+      CTRL:        read_value[1:0] = {bypass, enable};
       LENGTH:      read_value[7:0] = length;
       THRESHOLD:   read_value[7:0] = threshold;
       MEDIAN_STEP: read_value[7:0] = median_step;
diff -ruN a/rtl/xeng_blank.sv b/rtl/xeng_blank.sv
--- a/rtl/xeng_blank.sv
+++ b/rtl/xeng_blank.sv
@@ -2,6 +2,7 @@
 module xeng_blank (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        bypass,
   input  logic [7:0]  threshold,
   input  logic [7:0]  median_step,
   input  logic [7:0]  mad_step,
@@ -117,6 +118,7 @@
 
   // BLOCK-SET SETTINGS
 
+  logic       bypass_held;
   logic [7:0] threshold_held;
   logic [7:0] median_step_held;
   logic [7:0] mad_step_held;
@@ -125,6 +127,7 @@
 
   always_ff @(posedge clk) begin
     if (valid1 && sample1 == 4'd0 && channel1 == 2'd0 && word1 == 3'd0) begin
+      bypass_held <= bypass;
       threshold_held <= threshold;
       median_step_held <= median_step;
       mad_step_held <= mad_step;
@@ -182,6 +185,7 @@
   // STAGE 3: DEVIATION AND THRESHOLD PRODUCT
 
   logic [47:0]      data3;
+  logic             bypass3;  // bypass of the word's block-set, taken with THRESHOLD
   logic [1:0]       channel3;
   logic [2:0]       word3;
   logic             bank3;
@@ -194,6 +198,7 @@
 
   always_ff @(posedge clk) begin
     data3 <= data2;
+    bypass3 <= bypass_held;
     sample3 <= sample2;
     channel3 <= channel2;
     word3 <= word2;
@@ -241,7 +246,7 @@
   always_ff @(posedge clk) begin
     for (int n = 0; n < 4; n++) begin
       out_data[12*n +: 8] <= data3[12*n +: 8];
-      out_data[12*n+8 +: 4] <= blanked3[n] ? 4'd0 : data3[12*n+8 +: 4];
+      out_data[12*n+8 +: 4] <= (blanked3[n] && !bypass3) ? 4'd0 : data3[12*n+8 +: 4];
     end
     out_sample <= sample3;
     out_channel <= channel3;
diff -ruN a/rtl/xeng_config.sv b/rtl/xeng_config.sv
--- a/rtl/xeng_config.sv
+++ b/rtl/xeng_config.sv
@@ -5,6 +5,7 @@
   input  logic       presetn,
   input  logic       request,
   input  logic       held_enable,
+  input  logic       held_bypass,
   input  logic [7:0] held_length,
   input  logic [7:0] held_threshold,
   input  logic [7:0] held_median_step,
@@ -12,6 +13,7 @@
   output logic       acknowledge,
   output logic       loaded,
   output logic       enable,
+  output logic       bypass,
   output logic [7:0] length,
   output logic [7:0] threshold,
   output logic [7:0] median_step,
@@ -67,6 +69,7 @@
   end
 
   logic       staged_enable;
+  logic       staged_bypass;
   logic [7:0] staged_length;
   logic [7:0] staged_threshold;
   logic [7:0] staged_median_step;
@@ -75,6 +78,7 @@
   always_ff @(posedge clk) begin
     if (capture) begin
       staged_enable <= held_enable;
+      staged_bypass <= held_bypass;
       staged_length <= held_length;
       staged_threshold <= held_threshold;
       staged_median_step <= held_median_step;
@@ -85,12 +89,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      bypass <= 1'b0;
       length <= '0;
       threshold <= '0;
       median_step <= '0;
       mad_step <= '0;
     end else if (commit) begin
       enable <= staged_enable;
+      bypass <= staged_bypass;
       length <= staged_length;
       threshold <= staged_threshold;
       median_step <= staged_median_step;
diff -ruN a/rtl/xeng_top.sv b/rtl/xeng_top.sv
--- a/rtl/xeng_top.sv
+++ b/rtl/xeng_top.sv
@@ -90,11 +90,13 @@
   logic       acknowledge;
   logic       loaded;
   logic       held_enable;
+  logic       held_bypass;
   logic [7:0] held_length;
   logic [7:0] held_threshold;
   logic [7:0] held_median_step;
   logic [7:0] held_mad_step;
   logic       enable;
+  logic       bypass;
   logic [7:0] length;
   logic [7:0] threshold;
   logic [7:0] median_step;
@@ -114,6 +116,7 @@
     .pslverr          (apb_pslverr),
     .request          (request),
     .held_enable      (held_enable),
+    .held_bypass      (held_bypass),
     .held_length      (held_length),
     .held_threshold   (held_threshold),
     .held_median_step (held_median_step),
@@ -129,6 +132,7 @@
     .presetn          (presetn),
     .request          (request),
     .held_enable      (held_enable),
+    .held_bypass      (held_bypass),
     .held_length      (held_length),
     .held_threshold   (held_threshold),
     .held_median_step (held_median_step),
@@ -136,6 +140,7 @@
     .acknowledge      (acknowledge),
     .loaded           (loaded),
     .enable           (enable),
+    .bypass           (bypass),
     .length           (length),
     .threshold        (threshold),
     .median_step      (median_step),
@@ -192,6 +197,7 @@
   xeng_blank u_blank (
     .clk           (blank_clk),
     .rst_n         (core_rst_n),
+    .bypass        (bypass),
     .threshold     (threshold),
     .median_step   (median_step),
     .mad_step      (mad_step),
