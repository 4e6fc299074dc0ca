diff --git a/rtl/vdll_channel_bank.sv b/rtl/vdll_channel_bank.sv
index e646b30..3aef155 100644
--- a/rtl/vdll_channel_bank.sv
+++ b/rtl/vdll_channel_bank.sv
@@ -18,6 +18,7 @@ module vdll_channel_bank #(
   input  logic [1:0]              read_register,
   output logic [31:0]             read_data,
   output logic [NUM_CHANNELS-1:0] channel_valid,
+  output logic [NUM_CHANNELS-1:0] channel_enabled,
   output logic                    dump_write,
   output logic [6:0]              dump_address,
   output logic [31:0]             dump_data,
@@ -124,6 +125,7 @@ module vdll_channel_bank #(
     logic [31:0] pending_carrier_word;
     logic [20:0] status;
     logic        enabled;
+    logic        update_enabled;
     logic        config_selected;
     logic        config_clk;
     logic        code_init_clk;
@@ -193,6 +195,18 @@ module vdll_channel_bank #(
 
     assign channel_valid[c] = (age == 2'd2) & enabled;
 
+    // The channel takes its configuration at every tick, overruns too, so the enable that an update counts
+    // with is kept from the tick that dumped. The dump starts in the first cycle of the new configuration.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        update_enabled <= 1'b0;
+      end else if (dump_start) begin
+        update_enabled <= enabled;
+      end
+    end
+
+    assign channel_enabled[c] = update_enabled;
+
     // pending rate words
     vdll_clock_gate u_code_word_gate (
       .clk         (clk),
diff --git a/rtl/vdll_engine.sv b/rtl/vdll_engine.sv
index 56af4ef..778c672 100644
--- a/rtl/vdll_engine.sv
+++ b/rtl/vdll_engine.sv
@@ -9,6 +9,7 @@ module vdll_engine #(
   input  logic                    sat_half,
   input  logic                    corr_buffer,
   input  logic [NUM_CHANNELS-1:0] channel_valid,
+  input  logic [NUM_CHANNELS-1:0] channel_enabled,
   output logic                    filt_enable,
   output logic                    filt_write,
   output logic [7:0]              filt_address,
@@ -152,6 +153,7 @@ module vdll_engine #(
   logic [71:0] accumulator_sum;
   logic [47:0] result;
   logic        saturating;
+  logic        write_enabled;
   logic [47:0] numerator;
   logic [47:0] denominator;
   logic        numerator_write;
@@ -291,6 +293,7 @@ module vdll_engine #(
 
   // loops over c and k
   // loop_again holds index + 1 < count ahead of time, so the fetch address needs no compare
+  // The NEXT that ends a loop steps its index too, so after a channel loop c is NUM_CHANNELS, which is no channel.
   assign loop_first_count = (base_a == '0) ? 8'(NUM_CHANNELS) : base_a;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -308,7 +311,7 @@ module vdll_engine #(
       loop_start[select] <= fetch_address;
       loop_word[select] <= rom_word;
       loop_again[select] <= loop_first_count > 8'd1;
-    end else if (issue & next_taken) begin
+    end else if (issue & (opcode == OP_NEXT)) begin
       loop_index[select] <= loop_index[select] + 8'd1;
       loop_again[select] <= {1'b0, loop_index[select]} + 9'd2 < {1'b0, loop_count[select]};
     end
@@ -528,6 +531,17 @@ module vdll_engine #(
     .saturating    (saturating)
   );
 
+  // A write-back counts when its channel was enabled at the update's tick, or when it has no channel. The
+  // write-backs ahead of the first loop after a reset see channel 0, and none of them can saturate.
+  always_comb begin
+    write_enabled = 1'b1;
+    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
+      if (write_channel == 4'(channel)) begin
+        write_enabled = channel_enabled[channel];
+      end
+    end
+  end
+
   // divider and its operand registers
   vdll_clock_gate u_numerator_gate (
     .clk         (clk),
@@ -627,7 +641,7 @@ module vdll_engine #(
 
       numerator_write <= write_stage & (write_destination == DEST_NUMERATOR);
       denominator_write <= write_stage & (write_destination == DEST_DENOMINATOR);
-      saturation <= write_stage & saturating;
+      saturation <= write_stage & saturating & write_enabled;
     end
   end
 
diff --git a/rtl/vdll_regfile.sv b/rtl/vdll_regfile.sv
index b914356..7484872 100644
--- a/rtl/vdll_regfile.sv
+++ b/rtl/vdll_regfile.sv
@@ -51,7 +51,7 @@ module vdll_regfile #(
   input  logic [31:0] corr_read_data
 );
 
-  localparam logic [31:0] IDENTITY = {16'h5644, 8'h02, 8'(NUM_CHANNELS)};
+  localparam logic [31:0] IDENTITY = {16'h5644, 8'h03, 8'(NUM_CHANNELS)};
 
   localparam int RAM_GAIN0 = 0;
   localparam int RAM_GAIN1 = 1;
diff --git a/rtl/vdll_top.sv b/rtl/vdll_top.sv
index e6a6d98..9b38d2c 100644
--- a/rtl/vdll_top.sv
+++ b/rtl/vdll_top.sv
@@ -87,6 +87,7 @@ module vdll_top #(
   logic [1:0] read_register;
   logic [31:0] channel_read_data;
   logic [NUM_CHANNELS-1:0] channel_valid;
+  logic [NUM_CHANNELS-1:0] channel_enabled;
   logic dump_write;
   logic [6:0] dump_address;
   logic [31:0] dump_data;
@@ -382,6 +383,7 @@ module vdll_top #(
     .read_register(read_register),
     .read_data(channel_read_data),
     .channel_valid(channel_valid),
+    .channel_enabled(channel_enabled),
     .dump_write(dump_write),
     .dump_address(dump_address),
     .dump_data(dump_data),
@@ -413,6 +415,7 @@ module vdll_top #(
     .sat_half(sat_half),
     .corr_buffer(corr_buffer),
     .channel_valid(channel_valid),
+    .channel_enabled(channel_enabled),
     .filt_enable(engine_filt_enable),
     .filt_write(engine_filt_write),
     .filt_address(engine_filt_address),
