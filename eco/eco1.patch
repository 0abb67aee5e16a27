diff --git a/rtl/heq.v b/rtl/heq.v
index d4b3fd2..3954906 100644
--- a/rtl/heq.v
+++ b/rtl/heq.v
@@ -160,6 +160,7 @@ module heq #(
     // combiner and output
     wire         corrected_valid;
     wire [111:0] corrected_data;
+    wire [3:0]   corrected_clamped;
     wire         capture_valid;
     wire [223:0] capture_data;
 
@@ -178,6 +179,7 @@ module heq #(
         .fir_cube         (fir_cube),
         .corrected_valid  (corrected_valid),
         .corrected_data   (corrected_data),
+        .corrected_clamped (corrected_clamped),
         .capture_valid    (capture_valid),
         .capture_data     (capture_data)
     );
@@ -304,7 +306,8 @@ module heq #(
         .held_gain         (held_gain),
         .agc_reg           (agc_reg),
         .pass_count        (pass_count),
-        .discard_count     (discard_count)
+        .discard_count     (discard_count),
+        .corrected_clamped (corrected_clamped)
     );
 
     heq_axi_slave u_axi_slave (
diff --git a/rtl/heq_combiner.v b/rtl/heq_combiner.v
index ac6d53f..2ace7e8 100644
--- a/rtl/heq_combiner.v
+++ b/rtl/heq_combiner.v
@@ -2,6 +2,7 @@
 // ahead of the local cube branch, and both are then subtracted from the band sample of the same frame
 // (held in a frame delay), rounded and saturated to 14 bits. The basis terms are delayed alongside, so
 // the capture word of each band pairs the corrected output of a frame with that frame's own basis.
+// We also tell the register block which bands of each output frame were clamped.
 module heq_combiner (
     input  wire         clk,
     input  wire         reset,
@@ -17,6 +18,7 @@ module heq_combiner (
     input  wire [111:0] fir_cube,
     output wire         corrected_valid,
     output wire [111:0] corrected_data,
+    output wire [3:0]   corrected_clamped,
     output wire         capture_valid,
     output wire [223:0] capture_data
 );
@@ -34,6 +36,14 @@ module heq_combiner (
         end
     endfunction
 
+    // Clamp decision of saturate
+    function clamped;
+        input signed [14:0] value;
+        begin
+            clamped = (value > 15'sd8191) | (value < -15'sd8192);
+        end
+    endfunction
+
     // Valid chain
     reg difference_valid;
     reg output_valid;
@@ -156,6 +166,7 @@ module heq_combiner (
 
     // Rounding and saturation
     wire [111:0] corrected_next;
+    wire [3:0]   band_clamped;
 
     generate
         for (b = 0; b < 4; b = b + 1) begin : requantize
@@ -165,6 +176,7 @@ module heq_combiner (
             wire [18:0] biased_q = difference_q + 19'd7 + {18'd0, ~difference_q[18]};
 
             assign corrected_next[b*28 +: 28] = {saturate(biased_i[18:4]), saturate(biased_q[18:4])};
+            assign band_clamped[b] = clamped(biased_i[18:4]) | clamped(biased_q[18:4]);
         end
     endgenerate
 
@@ -179,6 +191,11 @@ module heq_combiner (
     assign corrected_valid = output_valid;
     assign corrected_data = corrected;
 
+    // Clamped bands of the output frame
+    // The clamp is taken from the difference register, which still holds the frame in the cycle of
+    // corrected_valid, so no register is added beside corrected for it.
+    assign corrected_clamped = band_clamped & {4{output_valid}};
+
     // Capture words
     // The valid is masked in the first cycle of reset, before the register has cleared.
     assign capture_valid = output_valid & ~reset;
diff --git a/rtl/heq_regs.v b/rtl/heq_regs.v
index 0f4d471..5f7db54 100644
--- a/rtl/heq_regs.v
+++ b/rtl/heq_regs.v
@@ -3,6 +3,7 @@
 // buffer access, and answered by a level response that we drop when the request falls. Our own reset
 // trails core_reset by three cycles, so that every transfer the AXI side can still accept is
 // performed, and the response registers trail it by two more, so that the last answer is still seen.
+// The sticky saturation flags of STATUS are kept here as well.
 module heq_regs #(
     parameter TAPS = 3
 ) (
@@ -51,10 +52,13 @@ module heq_regs #(
     input  wire [4:0]       held_gain,
     input  wire [4:0]       agc_reg,
     input  wire [15:0]      pass_count,
-    input  wire [15:0]      discard_count
+    input  wire [15:0]      discard_count,
+
+    // clamped bands of the output frame
+    input  wire [3:0]       corrected_clamped
 );
 
-    localparam [31:0] IDENTIFIER = 32'h48455110 + TAPS;
+    localparam [31:0] IDENTIFIER = 32'h48455120 + TAPS;
 
     reg  [4:0]  reset_delay;
     reg         request_seen;
@@ -62,6 +66,7 @@ module heq_regs #(
     reg         capture_busy;
     reg         abandoned;
     reg  [63:0] capture_data;
+    reg  [3:0]  sat_flags;
     reg  [31:0] read_value;
     reg         mapped;
 
@@ -165,6 +170,23 @@ module heq_regs #(
         end
     end
 
+    // saturation flags
+    // The flags are on the free-running clock, so a clear or a core reset acts while no frame flows,
+    // and a clamp in the cycle of a clear of its band wins, so that no clip is lost. A flag is set on
+    // the edge that raises chan_strobe for its frame. When the core reset masks that strobe, the flag
+    // stands for one cycle before the reset clears it, so STATUS reads the flags as 0 during reset.
+    wire       command_write = start_write & (offset == 12'h00C);
+    wire [3:0] sat_clear = {4{command_write}} & request_data[5:2];
+    wire [3:0] sat_status = sat_flags & ~{4{reset}};
+
+    always @(posedge clk) begin
+        if (reset) begin
+            sat_flags <= 4'd0;
+        end else begin
+            sat_flags <= corrected_clamped | (sat_flags & ~sat_clear);
+        end
+    end
+
     // read multiplexer
     always @* begin
         read_value = 32'd0;
@@ -172,7 +194,7 @@ module heq_regs #(
         case (offset)
             12'h000: read_value = IDENTIFIER;
             12'h004: read_value = {20'd0, lms_step, 6'd0, freeze, lms_enable};
-            12'h008: read_value = {11'd0, agc_reg, 3'd0, held_gain, 3'd0, load_active, stale, pass_active, frozen, bank_valid};
+            12'h008: read_value = {4'd0, sat_status, 3'd0, agc_reg, 3'd0, held_gain, 3'd0, load_active, stale, pass_active, frozen, bank_valid};
             12'h00C: read_value = 32'd0;
             12'h010: read_value = {discard_count, pass_count};
             12'h020: read_value = {24'd0, tap_address};
@@ -254,8 +276,8 @@ module heq_regs #(
             reload_command <= 1'b0;
             pass_command <= 1'b0;
         end else begin
-            reload_command <= start_write & (offset == 12'h00C) & request_data[0];
-            pass_command <= start_write & (offset == 12'h00C) & request_data[1];
+            reload_command <= command_write & request_data[0];
+            pass_command <= command_write & request_data[1];
         end
     end
 
