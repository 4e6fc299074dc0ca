diff --git a/rtl/vdll_engine.sv b/rtl/vdll_engine.sv
index e7f6d7b..56af4ef 100644
--- a/rtl/vdll_engine.sv
+++ b/rtl/vdll_engine.sv
@@ -29,7 +29,8 @@ module vdll_engine #(
   output logic                    rate_select,
   output logic [3:0]              rate_channel,
   output logic [31:0]             rate_data,
-  output logic                    load
+  output logic                    load,
+  output logic                    saturation
 );
 
   localparam logic [3:0] OP_MUL = 4'd1;
@@ -150,6 +151,7 @@ module vdll_engine #(
   logic [71:0] accumulator;
   logic [71:0] accumulator_sum;
   logic [47:0] result;
+  logic        saturating;
   logic [47:0] numerator;
   logic [47:0] denominator;
   logic        numerator_write;
@@ -519,8 +521,11 @@ module vdll_engine #(
     .round_enable  (stage_valid[7] & (stage_opcode[7] == OP_WRB)),
     .format_enable (write_stage),
     .narrow        (write_destination == DEST_CORR),
+    .code_word     (write_destination == DEST_CODE),
+    .carrier_word  (write_destination == DEST_CARRIER),
     .clear         (write_clear),
-    .result        (result)
+    .result        (result),
+    .saturating    (saturating)
   );
 
   // divider and its operand registers
@@ -585,6 +590,7 @@ module vdll_engine #(
       rate_channel <= '0;
       numerator_write <= 1'b0;
       denominator_write <= 1'b0;
+      saturation <= 1'b0;
     end else begin
       filt_enable <= read_filt | write_filt;
       filt_write <= write_filt;
@@ -621,6 +627,7 @@ module vdll_engine #(
 
       numerator_write <= write_stage & (write_destination == DEST_NUMERATOR);
       denominator_write <= write_stage & (write_destination == DEST_DENOMINATOR);
+      saturation <= write_stage & saturating;
     end
   end
 
diff --git a/rtl/vdll_regfile.sv b/rtl/vdll_regfile.sv
index 49e002e..b914356 100644
--- a/rtl/vdll_regfile.sv
+++ b/rtl/vdll_regfile.sv
@@ -26,6 +26,7 @@ module vdll_regfile #(
   input  logic [15:0] overrun_count,
   input  logic update_done,
   input  logic overrun,
+  input  logic saturation,
   input  logic bist_busy,
   input  logic bist_pending,
   input  logic bist_done,
@@ -50,7 +51,7 @@ module vdll_regfile #(
   input  logic [31:0] corr_read_data
 );
 
-  localparam logic [31:0] IDENTITY = {16'h5644, 8'h01, 8'(NUM_CHANNELS)};
+  localparam logic [31:0] IDENTITY = {16'h5644, 8'h02, 8'(NUM_CHANNELS)};
 
   localparam int RAM_GAIN0 = 0;
   localparam int RAM_GAIN1 = 1;
@@ -71,15 +72,19 @@ module vdll_regfile #(
   logic command_strobe;
 
   logic target_register;
+  logic target_count;
   logic target_channel;
   logic [4:0] target_ram;
   logic target_wide;
   logic high_half;
   logic [8:0] word_tag;
 
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_clear;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_clear;
+  logic saturation_seen;
+  logic update_saturated;
+  logic [15:0] saturation_count;
   logic [31:0] register_value;
 
   logic [31:0] write_stage_data;
@@ -111,10 +116,12 @@ module vdll_regfile #(
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       target_register <= 1'b0;
+      target_count <= 1'b0;
       target_channel <= 1'b0;
       target_ram <= 5'd0;
     end else begin
       target_register <= command_address[15:5] == 11'd0;
+      target_count <= command_address[15:2] == 14'h0008;
       target_channel <= (command_address[15:8] == 8'h01)
                       && (command_address[7:4] < 4'(NUM_CHANNELS))
                       && (command_address[3:2] != 2'd3);
@@ -142,8 +149,8 @@ module vdll_regfile #(
       3'd0: register_value = IDENTITY;
       3'd1: register_value = {29'd0, sat_half_next, gain_bank_next, run};
       3'd2: register_value = {21'd0, corr_buffer, bist_fail, bist_done, bist_busy | bist_pending, sat_half, gain_bank, update_busy};
-      3'd3: register_value = {30'd0, irq_status};
-      3'd4: register_value = {30'd0, irq_enable};
+      3'd3: register_value = {29'd0, irq_status};
+      3'd4: register_value = {29'd0, irq_enable};
       3'd5: register_value = tick_count;
       3'd6: register_value = {16'd0, update_cycles};
       default: register_value = {16'd0, overrun_count};
@@ -173,13 +180,32 @@ module vdll_regfile #(
 
   // interrupt status, an event wins over a clear in the same cycle
   assign irq_clear = ((state == STATE_DECODE) && target_register && command_write && (command_address[4:2] == 3'd3))
-                   ? command_data[1:0] : 2'd0;
+                   ? command_data[2:0] : 3'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'd0;
+      irq_status <= 3'd0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {overrun, update_done};
+      irq_status <= (irq_status & ~irq_clear) | {update_done & update_saturated, overrun, update_done};
+    end
+  end
+
+  // saturated write-backs, counted here and gathered over each update until its load
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_seen <= 1'b0;
+      update_saturated <= 1'b0;
+      saturation_count <= 16'd0;
+    end else begin
+      saturation_seen <= saturation;
+      if (update_done) begin
+        update_saturated <= 1'b0;
+      end else if (saturation_seen) begin
+        update_saturated <= 1'b1;
+      end
+      if (saturation_seen && (saturation_count != 16'hFFFF)) begin
+        saturation_count <= saturation_count + 16'd1;
+      end
     end
   end
 
@@ -196,6 +222,10 @@ module vdll_regfile #(
           finish = 1'b1;
           finish_error = command_write && register_read_only;
           finish_data = command_write ? 32'd0 : register_value;
+        end else if (target_count) begin
+          finish = 1'b1;
+          finish_error = command_write;
+          finish_data = command_write ? 32'd0 : {16'd0, saturation_count};
         end else if (target_channel) begin
           finish = command_write && (command_address[3:2] == 2'd2);
           finish_error = 1'b1;
@@ -250,7 +280,7 @@ module vdll_regfile #(
       run <= 1'b0;
       gain_bank_next <= 1'b0;
       sat_half_next <= 1'b0;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       config_write <= 1'b0;
       ram_request <= 1'b0;
       ram_select <= 5'd0;
@@ -280,7 +310,7 @@ module vdll_regfile #(
             sat_half_next <= command_data[2];
           end
           if (target_register && command_write && (command_address[4:2] == 3'd4)) begin
-            irq_enable <= command_data[1:0];
+            irq_enable <= command_data[2:0];
           end
           if (target_channel && !(command_write && (command_address[3:2] == 2'd2))) begin
             config_write <= command_write;
diff --git a/rtl/vdll_round_saturate.sv b/rtl/vdll_round_saturate.sv
index 9d870b8..8799699 100644
--- a/rtl/vdll_round_saturate.sv
+++ b/rtl/vdll_round_saturate.sv
@@ -7,8 +7,11 @@ module vdll_round_saturate (
   input  logic        round_enable,
   input  logic        format_enable,
   input  logic        narrow,
+  input  logic        code_word,
+  input  logic        carrier_word,
   input  logic        clear,
-  output logic [47:0] result
+  output logic [47:0] result,
+  output logic        saturating
 );
 
   localparam logic [47:0] MAX48 = {1'b0, {47{1'b1}}};
@@ -29,6 +32,7 @@ module vdll_round_saturate (
   logic [47:0] incremented;
   logic        round_clock;
   logic [47:0] rounded;
+  logic        clipped;
   logic        narrow_fits;
   logic        format_clock;
 
@@ -76,6 +80,7 @@ module vdll_round_saturate (
   );
 
   always_ff @(posedge round_clock) begin
+    clipped <= !quotient_fits | (~quotient[47] & incremented[47]);
     if (!quotient_fits) begin
       rounded <= quotient_negative ? MIN48 : MAX48;
     end else if (~quotient[47] & incremented[47]) begin
@@ -95,6 +100,9 @@ module vdll_round_saturate (
     .gated_clk   (format_clock)
   );
 
+  // a write-back saturates when a limit applies or a rate word cannot hold it, unless it is cleared
+  assign saturating = ~clear & (clipped | ((narrow | carrier_word) & ~narrow_fits) | (code_word & (|rounded[47:32])));
+
   always_ff @(posedge format_clock) begin
     if (clear) begin
       result <= '0;
diff --git a/rtl/vdll_top.sv b/rtl/vdll_top.sv
index 1dd2f60..4c54db8 100644
--- a/rtl/vdll_top.sv
+++ b/rtl/vdll_top.sv
@@ -117,6 +117,8 @@ module vdll_top #(
   logic [3:0] rate_channel;
   logic [31:0] rate_data;
   logic engine_load;
+  logic engine_saturation;
+  logic saturation_relay;
   logic [LOAD_DELAY-1:0] load_pipeline;
 
   logic gain0_enable;
@@ -260,6 +262,7 @@ module vdll_top #(
     .overrun_count(overrun_count),
     .update_done(update_done),
     .overrun(overrun),
+    .saturation(saturation_relay),
     .bist_busy(bist_busy),
     .bist_pending(bist_pending),
     .bist_done(bist_done),
@@ -430,9 +433,19 @@ module vdll_top #(
     .rate_select(rate_select),
     .rate_channel(rate_channel),
     .rate_data(rate_data),
-    .load(engine_load)
+    .load(engine_load),
+    .saturation(engine_saturation)
   );
 
+  // the engine lies far from the register file, so the flag crosses in two steps
+  always_ff @(posedge clk_core or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      saturation_relay <= 1'b0;
+    end else begin
+      saturation_relay <= engine_saturation;
+    end
+  end
+
   // memories and their BIST
   vdll_sram_256x32 u_gain0_ram (
     .clk(clk_core),
