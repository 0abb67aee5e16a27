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
 
diff --git a/tb/heq_tb.sv b/tb/heq_tb.sv
index f5ad483..fd28b17 100644
--- a/tb/heq_tb.sv
+++ b/tb/heq_tb.sv
@@ -28,11 +28,14 @@ module heq_tb;
     localparam logic [31:0] STATUS_LOAD_ACTIVE = 32'h10;
     localparam logic [31:0] STATUS_HELD_GAIN   = 32'h1F00;
     localparam logic [31:0] STATUS_AGC_REG     = 32'h1F_0000;
+    localparam logic [31:0] STATUS_SAT         = 32'h0F00_0000;
     localparam logic [31:0] COMMAND_RELOAD     = 32'h1;
     localparam logic [31:0] COMMAND_PASS       = 32'h2;
+    localparam logic [31:0] COMMAND_CLEAR_ALL  = 32'h3C;
+    localparam int          COMMAND_CLEAR_SHIFT = 2;
     localparam logic [31:0] TAP_CMD_WRITE      = 32'h1;
     localparam logic [31:0] TAP_CMD_READ       = 32'h2;
-    localparam logic [31:0] ID_BASE            = 32'h4845_5110;
+    localparam logic [31:0] ID_BASE            = 32'h4845_5120;
 
     // AXI responses, and the bench's own outcomes of a transfer
     localparam int OKAY      = 0;
@@ -68,10 +71,12 @@ module heq_tb;
     localparam int GAIN_LMS     = 12;
     localparam int GAIN_W       = 17;
     localparam int GAIN_SCRATCH = 20;
+    localparam int GAIN_ZERO    = 31;
 
     // Stream sources
     localparam int SOURCE_BLOCK    = 0;
     localparam int SOURCE_WORKLOAD = 1;
+    localparam int SOURCE_EXTREME  = 2;
 
     // Limits in core cycles
     localparam int LATENCY_LIMIT = 28;
@@ -96,6 +101,13 @@ module heq_tb;
     localparam int PASS_SKIPPED        = 0;
     localparam int PASS_DISCARDED      = 1;
 
+    // The combiner cannot clamp at TAPS 2. Band samples stay within 7,612 and each branch output within
+    // 4,064, so every corrected value stays within 8,120 and the saturation flags must read 0.
+    localparam int CLAMP_FREE_TAPS = 2;
+    localparam int CORRECTED_BOUND = 8120;
+    localparam int SAMPLE_HIGH     = 2047;
+    localparam int SAMPLE_LOW      = -2048;
+
     // Last core edge after core_rst_n falls on which an AXI handshake may complete: two edges of
     // synchronizer and two for the registered ready. The core performs what is accepted up to there.
     localparam int LAST_ACCEPT_EDGE = 4;
@@ -184,6 +196,29 @@ module heq_tb;
     logic [111:0] workload_out   [0:WORKLOAD_FRAMES-1];
     int           taps = 0;
 
+    // Strongest frames of each band, I and Q, high and low, built by the bench
+    localparam int EXTREME_CASES  = 16;
+    localparam int EXTREME_FRAMES = 8 * EXTREME_CASES;
+
+    logic [47:0]  extreme_in     [0:2*EXTREME_FRAMES-1];
+    logic [111:0] extreme_out    [0:EXTREME_FRAMES-1];
+    logic [127:0] extreme_words  [0:8*EXTREME_CASES-1];
+    int           extreme_base = 0;
+
+    // Prototype filter and transform twiddles of the analysis bank, as listed in the plan
+    localparam int PROTOTYPE [0:63] = '{
+            0,   -2,   -5,   -9,  -13,  -15,  -13,   -6,    7,   26,   48,   69,   83,   84,   67,   28,
+          -33, -109, -191, -263, -307, -304, -238,  -98,  117,  399,  730, 1082, 1422, 1716, 1932, 2047,
+         2047, 1932, 1716, 1422, 1082,  730,  399,  117,  -98, -238, -304, -307, -263, -191, -109,  -33,
+           28,   67,   84,   83,   69,   48,   26,    7,   -6,  -13,  -15,  -13,   -9,   -5,   -2,    0};
+    localparam int COSINE [0:15] = '{2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784,
+                                     0, 784, 1448, 1892};
+    localparam int SINE [0:15] = '{0, 784, 1448, 1892, 2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048,
+                                   -1892, -1448, -784};
+
+    // Band whose square lands in band d, from the harmonic map
+    localparam int SQUARE_SOURCE [0:3] = '{3, 0, 2, 1};
+
     // Stream control, written by the test thread
     int     stream_source = SOURCE_BLOCK;
     int     stream_frames = 0;
@@ -295,6 +330,13 @@ module heq_tb;
             end
             return workload_in[2 * number + which];
         end
+        if (stream_source == SOURCE_EXTREME) begin
+            if (extreme_base + number >= EXTREME_FRAMES) begin
+                fail("strongest-frame stream overrun");
+                return '0;
+            end
+            return extreme_in[2 * (extreme_base + number) + which];
+        end
         return block_in[2 * (number % 256) + which];
     endfunction
 
@@ -380,6 +422,13 @@ module heq_tb;
             return;
         end
 
+        if (frame.source == SOURCE_EXTREME) begin
+            if (chan_data !== extreme_out[extreme_base + frame.number])
+                fail($sformatf("strongest frame %0d of block %0d: chan_data %h, expected %h", frame.number,
+                               extreme_base / 8, chan_data, extreme_out[extreme_base + frame.number]));
+            return;
+        end
+
         // Each frame must equal the model under one tap set of the sequence, and never an earlier one
         // than the previous frame used.
         block_outputs[frame.number % 256] = chan_data;
@@ -667,8 +716,15 @@ module heq_tb;
             fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
     endtask
 
+    function automatic void check_flags(input logic [31:0] status, input string what);
+        if ((status & STATUS_SAT) != 0)
+            fail($sformatf("%s: STATUS %08h shows saturation flags %b, where no input can clamp", what, status,
+                           status[27:24]));
+    endfunction
+
     task automatic read_status(output logic [31:0] status);
         read_ok(ADDR_STATUS, status);
+        check_flags(status, "STATUS");
     endtask
 
     task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
@@ -907,7 +963,11 @@ module heq_tb;
                     if (response == OKAY && data !== ID_BASE + 32'(taps))
                         fail($sformatf("ID reads %08h during traffic", data));
                 end
-                default: axi_read(ADDR_STATUS, data, response);
+                default: begin
+                    axi_read(ADDR_STATUS, data, response);
+                    if (response == OKAY)
+                        check_flags(data, "STATUS during traffic");
+                end
             endcase
             if (response == TIMED_OUT)
                 fail("background transfer timed out");
@@ -2359,6 +2419,248 @@ module heq_tb;
         wait_status(STATUS_FROZEN, 0, 200, "freeze release");
     endtask
 
+    // ------------------------------------------------------------------------------------------
+    // saturation: the flags of ECO 1 and their clear bits, with the strongest frames of every band
+
+    // Round to nearest, ties away from zero
+    function automatic longint round_shift(input longint value, input int shift);
+        return (value + (longint'(1) <<< (shift - 1)) - (value < 0 ? 1 : 0)) >>> shift;
+    endfunction
+
+    function automatic longint sym8(input longint value);
+        return value > 127 ? 127 : (value < -127 ? -127 : value);
+    endfunction
+
+    // Band samples of frame n of block c, streamed from a core reset: I of band k in bands[2k], Q in
+    // bands[2k+1]
+    task automatic block_bands(input int c, input int n, output longint bands [0:7]);
+        longint branch [0:7];
+        longint sum;
+        logic [47:0] beat;
+        int m;
+
+        for (int r = 0; r < 8; r++) begin
+            sum = 0;
+            for (int p = 0; p <= n; p++) begin
+                beat = extreme_in[2 * (8 * c + n - p) + r / 4];
+                sum += (p % 2 == 0 ? 1 : -1) * PROTOTYPE[8 * p + 7 - r] * longint'($signed(beat[12 * (r % 4) +: 12]));
+            end
+            branch[r] = round_shift(sum, 8);
+        end
+        for (int k = 0; k < 4; k++) begin
+            bands[2 * k] = 0;
+            bands[2 * k + 1] = 0;
+            for (int r = 0; r < 8; r++) begin
+                m = ((2 * k + 1) * r) % 16;
+                bands[2 * k] += branch[r] * COSINE[m];
+                bands[2 * k + 1] -= branch[r] * SINE[m];
+            end
+            bands[2 * k] = round_shift(bands[2 * k], 15);
+            bands[2 * k + 1] = round_shift(bands[2 * k + 1], 15);
+        end
+    endtask
+
+    // Square (z[0], z[1]) and cube (z[2], z[3]) of band k, the square conjugated for bands 2 and 3
+    task automatic basis_terms(input longint band_i, input longint band_q, input int k, output longint z [0:3]);
+        longint u;
+        longint w;
+        longint power;
+
+        u = band_i >>> 4;
+        w = band_q >>> 4;
+        z[0] = sym8(round_shift(u * u - w * w, 9));
+        z[1] = sym8(round_shift(2 * u * w, 9));
+        if (k >= 2)
+            z[1] = -z[1];
+        power = round_shift(u * u + w * w, 9);
+        z[2] = sym8(round_shift(u * power, 8));
+        z[3] = sym8(round_shift(w * power, 8));
+    endtask
+
+    // 8-bit tap that drives its product with `term` furthest against `direction`
+    function automatic longint opposing_tap(input longint term, input int direction);
+        return term * direction > 0 ? -128 : 127;
+    endfunction
+
+    // Block c of eight frames ends on the frame that drives band c / 4 furthest, in I for c / 2 even and
+    // in Q otherwise, upwards for c even. Each sample takes the sign of its weight in that band value
+    // (polyphase sign, prototype coefficient and twiddle), and the two branches that land in the band get
+    // the taps that subtract most from it in the last two frames. Every other tap is zero, so the other
+    // bands present their band samples.
+    task automatic build_extreme_stream();
+        longint bands [0:7];
+        longint frame_bands [0:7][0:7];
+        longint z [0:3];
+        longint terms [0:7][0:3];
+        longint committed [0:1][0:1][0:1];
+        longint acc_i;
+        longint acc_q;
+        longint correction_i;
+        longint correction_q;
+        logic [111:0] word;
+        int band;
+        int source;
+        int part;
+        int direction;
+        int m;
+        int twiddle;
+        int frame;
+        int weight;
+
+        for (int c = 0; c < EXTREME_CASES; c++) begin
+            band = c / 4;
+            source = SQUARE_SOURCE[band];
+            part = (c / 2) % 2;
+            direction = c % 2 == 0 ? 1 : -1;
+            for (int r = 0; r < 8; r++) begin
+                m = ((2 * band + 1) * r) % 16;
+                twiddle = part == 0 ? COSINE[m] : -SINE[m];
+                for (int p = 0; p < 8; p++) begin
+                    weight = direction * (twiddle < 0 ? -1 : 1) * (p % 2 == 0 ? 1 : -1) * PROTOTYPE[8 * p + 7 - r];
+                    frame = 8 * c + 7 - p;
+                    extreme_in[2 * frame + r / 4][12 * (r % 4) +: 12] = weight < 0 ? 12'(SAMPLE_LOW) : 12'(SAMPLE_HIGH);
+                end
+            end
+
+            // Cube of the band (terms 0, 1) and the square that lands in it (terms 2, 3), frame by frame
+            for (int n = 0; n < 8; n++) begin
+                block_bands(c, n, bands);
+                for (int i = 0; i < 8; i++)
+                    frame_bands[n][i] = bands[i];
+                basis_terms(bands[2 * band], bands[2 * band + 1], band, z);
+                terms[n][0] = z[2];
+                terms[n][1] = z[3];
+                basis_terms(bands[2 * source], bands[2 * source + 1], source, z);
+                terms[n][2] = z[0];
+                terms[n][3] = z[1];
+            end
+
+            // Committed taps against frames 7 and 6. I of y is gI zI - gQ zQ, Q of y is gI zQ + gQ zI.
+            for (int b = 0; b < 2; b++) begin
+                for (int t = 0; t < 2; t++) begin
+                    committed[b][t][0] = opposing_tap(part == 0 ? terms[7 - t][2 * b] : terms[7 - t][2 * b + 1],
+                                                      direction);
+                    committed[b][t][1] = opposing_tap(part == 0 ? -terms[7 - t][2 * b + 1] : terms[7 - t][2 * b],
+                                                      direction);
+                end
+            end
+            for (int br = 0; br < 8; br++)
+                extreme_words[8 * c + br] = '0;
+            for (int t = 0; t < 2; t++) begin
+                extreme_words[8 * c + 2 * band + 1][32 * t +: 32] = {16'(committed[0][t][0] * 256),
+                                                                     16'(committed[0][t][1] * 256)};
+                extreme_words[8 * c + 2 * source][32 * t +: 32] = {16'(committed[1][t][0] * 256),
+                                                                   16'(committed[1][t][1] * 256)};
+            end
+
+            // Presented words: band samples, and in the target band the rounded difference
+            for (int n = 0; n < 8; n++) begin
+                for (int k = 0; k < 4; k++)
+                    word[28 * k +: 28] = {14'(frame_bands[n][2 * k]), 14'(frame_bands[n][2 * k + 1])};
+                correction_i = 0;
+                correction_q = 0;
+                for (int b = 0; b < 2; b++) begin
+                    acc_i = 0;
+                    acc_q = 0;
+                    for (int t = 0; t < 2 && t <= n; t++) begin
+                        acc_i += committed[b][t][0] * terms[n - t][2 * b] - committed[b][t][1] * terms[n - t][2 * b + 1];
+                        acc_q += committed[b][t][0] * terms[n - t][2 * b + 1] + committed[b][t][1] * terms[n - t][2 * b];
+                    end
+                    correction_i += round_shift(acc_i, 4);
+                    correction_q += round_shift(acc_q, 4);
+                end
+                word[28 * band +: 28] = {14'(round_shift(16 * frame_bands[n][2 * band] - correction_i, 4)),
+                                         14'(round_shift(16 * frame_bands[n][2 * band + 1] - correction_q, 4))};
+                extreme_out[8 * c + n] = word;
+            end
+        end
+    endtask
+
+    task automatic test_saturation();
+        logic [31:0] status;
+        logic [27:0] field;
+        logic [31:0] command;
+        int value;
+        int largest;
+        string line;
+        string needs_clamp [$];
+
+        // Each block from a core reset with its own taps in the held bank, so that its first frame meets
+        // empty delay lines and the taps are committed before it. The clear bit of another band is written
+        // while the block flows, and STATUS is read once its last frame is out.
+        stream_stop();
+        drain(2000);
+        build_extreme_stream();
+        load_bank(GAIN_ZERO, SET_ZERO);
+        select_gain(GAIN_ZERO);
+        for (int c = 0; c < EXTREME_CASES; c++) begin
+            for (int br = 0; br < 8; br++)
+                if (extreme_words[8 * c + br] !== (c == 0 ? set_word(SET_ZERO, br) : extreme_words[8 * c - 8 + br]))
+                    tap_store_write(word_address(GAIN_ZERO, br), extreme_words[8 * c + br]);
+            pulse_core_reset(CORE_RESET_MIN);
+            wait_bank(GAIN_ZERO);
+            extreme_base = 8 * c;
+            stream_start(SOURCE_EXTREME, 8, 0);
+            write_ok(ADDR_COMMAND, 32'h1 << (COMMAND_CLEAR_SHIFT + (c / 4 + 1) % 4));
+            drain(2000);
+            read_status(status);
+        end
+        load_bank(GAIN_ZERO, SET_ZERO);
+        stream_stop();
+
+        largest = 0;
+        line = "";
+        for (int c = 0; c < EXTREME_CASES; c++) begin
+            field = extreme_out[8 * c + 7][28 * (c / 4) +: 28];
+            value = (c / 2) % 2 == 0 ? int'($signed(field[27:14])) : int'($signed(field[13:0]));
+            line = {line, $sformatf(" %0d", value)};
+            if (value > largest || -value > largest)
+                largest = value < 0 ? -value : value;
+        end
+        note($sformatf("strongest frames, bands 0 to 3 in I high, I low, Q high, Q low:%s", line));
+
+        // ADC idle. Writing the zero bank back into the held bank sets stale, which only a load clears, so
+        // no clear bit may start a load or a pass.
+        wait_status(STATUS_STALE, STATUS_STALE, 100, "stale after a write into the held bank");
+        for (int b = 0; b <= 4; b++) begin
+            command = b < 4 ? 32'h1 << (COMMAND_CLEAR_SHIFT + b) : COMMAND_CLEAR_ALL;
+            write_ok(ADDR_COMMAND, command);
+            ticks(40);
+            read_status(status);
+            if ((status & (STATUS_STALE | STATUS_LOAD_ACTIVE | STATUS_PASS_ACTIVE)) != STATUS_STALE)
+                fail($sformatf("COMMAND %02h with the ADC idle: STATUS %08h", command, status));
+        end
+
+        // Reload and pass still act with every clear bit set
+        write_ok(ADDR_COMMAND, COMMAND_CLEAR_ALL | COMMAND_RELOAD);
+        wait_bank(GAIN_ZERO);
+        wait_status(STATUS_STALE, 0, 100, "stale after a reload with the clear bits");
+        pulse_core_reset(CORE_RESET_MIN);
+        wait_bank(GAIN_ZERO);
+        expect_set(SET_ZERO);
+        stream_start(SOURCE_BLOCK, 256, 0);
+        drain(2000);
+        write_ok(ADDR_COMMAND, COMMAND_CLEAR_ALL | COMMAND_PASS);
+        wait_status(STATUS_PASS_ACTIVE, STATUS_PASS_ACTIVE, 400, "pass with the clear bits");
+        stream_start(SOURCE_BLOCK, 256, 0);
+        drain(2000);
+        finish_pass();
+        expect_pass_count(1, 0, "pass with the clear bits");
+
+        // These need a clamp, which no input can give at TAPS 2. They are run on the combiner and the
+        // register block alone, by eco/flags_tb.sv.
+        needs_clamp.push_back("flag set by a clamp of each band, in I and in Q, high and low");
+        needs_clamp.push_back("no flag for a value that reaches 8191 or -8192 without a clamp");
+        needs_clamp.push_back("no flag for a clamp outside a presented frame");
+        needs_clamp.push_back("clear of each flag alone, with a clamp of another band between the read and the clear (E2)");
+        needs_clamp.push_back("clear meeting a clamp of the same band on one edge");
+        needs_clamp.push_back("clear and core reset with the ADC idle after a clamped frame (E1)");
+        needs_clamp.push_back("core reset in mid-traffic clears set flags, AXI reset alone keeps them");
+        foreach (needs_clamp[i])
+            note($sformatf("not reachable at the ports, no input clamps (strongest frames %0d, bound %0d): %s",
+                           largest, CORRECTED_BOUND, needs_clamp[i]));
+    endtask
+
     // ------------------------------------------------------------------------------------------
 
     initial begin
@@ -2389,6 +2691,9 @@ module heq_tb;
                        period_ns, axi_phase == 0 ? "even" : "odd", taps));
         if (config_words[1] != WORKLOAD_FRAMES || config_words[2] != SET_COUNT || config_words[3] != CAPTURE_COUNT)
             fail("tests/cases do not match the bench; run model/gen_cases.py");
+        if (taps != CLAMP_FREE_TAPS)
+            fail($sformatf("saturation flags are judged at TAPS %0d only, the vectors have TAPS %0d", CLAMP_FREE_TAPS,
+                           taps));
 
         case (test_name)
             "workload":   test_workload();
@@ -2404,7 +2709,10 @@ module heq_tb;
             "reset_core": test_reset_core();
             "reset_axi":  test_reset_axi();
             "reset_min":  test_reset_min();
-            "registers":  test_registers();
+            "registers": begin
+                test_registers();
+                test_saturation();
+            end
             default:      fail($sformatf("unknown test %s", test_name));
         endcase
 
