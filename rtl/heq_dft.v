// Real 8-point odd-stacked transform of the branch outputs w0 to w7 into four complex bands.
// Band k weights wr by the 2048-scaled cosine and negated sine of 2 pi (2k+1) r / 16. We first form the
// sums and differences of w1 and w7, w3 and w5, and w2 and w6, which meet the same twiddle magnitudes,
// so every constant product is shared by two bands. The stages are these butterflies, products and band
// sums in carry-save form, the band additions, and rounding to 14 bits.
module heq_dft (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         branch_valid,
    input  wire [127:0] branch_data,
    output reg          band_valid,
    output reg  [111:0] band_data
);

    // rnd(value, 15), given value + 16383; a band never exceeds 14 bits (at most 7,612), so no saturation
    function [13:0] round_band;
        input [29:0] biased;
        reg   [14:0] rounded;
        begin
            rounded = biased[29:15] + {14'd0, (biased[14:0] == 15'h7fff) & ~biased[29]};
            round_band = rounded[13:0];
        end
    endfunction

    wire         clk_butterfly;
    wire         clk_sum;
    wire         clk_value;
    wire         clk_round;
    wire [15:0]  branch_0;
    wire [15:0]  branch_1;
    wire [15:0]  branch_2;
    wire [15:0]  branch_3;
    wire [15:0]  branch_4;
    wire [15:0]  branch_5;
    wire [15:0]  branch_6;
    wire [15:0]  branch_7;
    wire [29:0]  even_cosine_plus_sum;
    wire [29:0]  even_cosine_plus_carry;
    wire [29:0]  even_cosine_minus_sum;
    wire [29:0]  even_cosine_minus_carry;
    wire [29:0]  even_sine_plus_sum;
    wire [29:0]  even_sine_plus_carry;
    wire [29:0]  even_sine_minus_sum;
    wire [29:0]  even_sine_minus_carry;
    wire [29:0]  odd_cosine_outer_sum;
    wire [29:0]  odd_cosine_outer_carry;
    wire [29:0]  odd_cosine_inner_sum;
    wire [29:0]  odd_cosine_inner_carry;
    wire [29:0]  odd_sine_outer_sum;
    wire [29:0]  odd_sine_outer_carry;
    wire [29:0]  odd_sine_inner_sum;
    wire [29:0]  odd_sine_inner_carry;
    wire [959:0] band_rows;
    wire [479:0] band_sum_next;
    reg          butterfly_valid;
    reg  [16:0]  branch_0_wide;
    reg  [16:0]  branch_4_wide;
    reg  [16:0]  difference_17;
    reg  [16:0]  difference_35;
    reg  [16:0]  difference_26;
    reg  [16:0]  sum_17;
    reg  [16:0]  sum_35;
    reg  [16:0]  sum_26;
    reg          band_sum_valid;
    reg  [479:0] band_sum;
    reg          band_value_valid;
    reg  [239:0] band_value_next;
    reg  [239:0] band_value;
    reg  [111:0] rounded;
    integer      lane;

    assign branch_0 = branch_data[15:0];
    assign branch_1 = branch_data[31:16];
    assign branch_2 = branch_data[47:32];
    assign branch_3 = branch_data[63:48];
    assign branch_4 = branch_data[79:64];
    assign branch_5 = branch_data[95:80];
    assign branch_6 = branch_data[111:96];
    assign branch_7 = branch_data[127:112];

    // butterflies
    heq_clock_gate u_gate_butterfly (
        .clk       (clk),
        .enable    (branch_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_butterfly)
    );

    always @(posedge clk_butterfly) begin
        branch_0_wide <= {branch_0[15], branch_0};
        branch_4_wide <= {branch_4[15], branch_4};
        difference_17 <= {branch_1[15], branch_1} - {branch_7[15], branch_7};
        difference_35 <= {branch_3[15], branch_3} - {branch_5[15], branch_5};
        difference_26 <= {branch_2[15], branch_2} - {branch_6[15], branch_6};
        sum_17 <= {branch_1[15], branch_1} + {branch_7[15], branch_7};
        sum_35 <= {branch_3[15], branch_3} + {branch_5[15], branch_5};
        sum_26 <= {branch_2[15], branch_2} + {branch_6[15], branch_6};
    end

    always @(posedge clk) begin
        if (reset) begin
            butterfly_valid <= 1'b0;
        end else begin
            butterfly_valid <= branch_valid;
        end
    end

    // Shared products in carry-save form, each with a bias. Inverting both rows of a pair subtracts the
    // pair and 2, and the biases cancel these constants in every band sum below, which then needs
    // exactly four rows. They also add the rounding constant 16383 to every band value, so the last
    // stage only adds 1 for a tie of a non-negative value.
    //   even_cosine_plus   2048 w0 + 1448 (w2 - w6) + 16384
    //   even_cosine_minus  2048 w0 - 1448 (w2 - w6) + 16384
    //   even_sine_plus     2048 w4 + 1448 (w2 + w6) - 1
    //   even_sine_minus    2048 w4 - 1448 (w2 + w6) - 1
    //   odd_cosine_outer   1892 (w1 - w7) + 784 (w3 - w5) - 1
    //   odd_cosine_inner   784 (w1 - w7) - 1892 (w3 - w5) - 1
    //   odd_sine_outer     784 (w1 + w7) + 1892 (w3 + w5) - 16386
    //   odd_sine_inner     1892 (w1 + w7) - 784 (w3 + w5) - 16386
    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (16384),
        .COEFFICIENTS ({16'sd2048, 16'sd1448})
    ) u_even_cosine_plus (
        .operands  ({branch_0_wide, difference_26}),
        .sum_row   (even_cosine_plus_sum),
        .carry_row (even_cosine_plus_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (16384),
        .COEFFICIENTS ({16'sd2048, -16'sd1448})
    ) u_even_cosine_minus (
        .operands  ({branch_0_wide, difference_26}),
        .sum_row   (even_cosine_minus_sum),
        .carry_row (even_cosine_minus_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-1),
        .COEFFICIENTS ({16'sd2048, 16'sd1448})
    ) u_even_sine_plus (
        .operands  ({branch_4_wide, sum_26}),
        .sum_row   (even_sine_plus_sum),
        .carry_row (even_sine_plus_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-1),
        .COEFFICIENTS ({16'sd2048, -16'sd1448})
    ) u_even_sine_minus (
        .operands  ({branch_4_wide, sum_26}),
        .sum_row   (even_sine_minus_sum),
        .carry_row (even_sine_minus_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-1),
        .COEFFICIENTS ({16'sd784, 16'sd1892})
    ) u_odd_cosine_outer (
        .operands  ({difference_35, difference_17}),
        .sum_row   (odd_cosine_outer_sum),
        .carry_row (odd_cosine_outer_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-1),
        .COEFFICIENTS ({-16'sd1892, 16'sd784})
    ) u_odd_cosine_inner (
        .operands  ({difference_35, difference_17}),
        .sum_row   (odd_cosine_inner_sum),
        .carry_row (odd_cosine_inner_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-16386),
        .COEFFICIENTS ({16'sd1892, 16'sd784})
    ) u_odd_sine_outer (
        .operands  ({sum_35, sum_17}),
        .sum_row   (odd_sine_outer_sum),
        .carry_row (odd_sine_outer_carry)
    );

    heq_constant_sum #(
        .INPUTS       (2),
        .INPUT_WIDTH  (17),
        .OUTPUT_WIDTH (30),
        .BIAS         (-16386),
        .COEFFICIENTS ({-16'sd784, 16'sd1892})
    ) u_odd_sine_inner (
        .operands  ({sum_35, sum_17}),
        .sum_row   (odd_sine_inner_sum),
        .carry_row (odd_sine_inner_carry)
    );

    // band sums in carry-save form, part 2k the real and part 2k + 1 the imaginary sum of band k
    assign band_rows[119:0] = {odd_cosine_outer_carry, odd_cosine_outer_sum, even_cosine_plus_carry, even_cosine_plus_sum};
    assign band_rows[239:120] = {~odd_sine_outer_carry, ~odd_sine_outer_sum, ~even_sine_plus_carry, ~even_sine_plus_sum};
    assign band_rows[359:240] = {odd_cosine_inner_carry, odd_cosine_inner_sum, even_cosine_minus_carry, even_cosine_minus_sum};
    assign band_rows[479:360] = {~odd_sine_inner_carry, ~odd_sine_inner_sum, even_sine_minus_carry, even_sine_minus_sum};
    assign band_rows[599:480] = {~odd_cosine_inner_carry, ~odd_cosine_inner_sum, even_cosine_minus_carry, even_cosine_minus_sum};
    assign band_rows[719:600] = {~odd_sine_inner_carry, ~odd_sine_inner_sum, ~even_sine_minus_carry, ~even_sine_minus_sum};
    assign band_rows[839:720] = {~odd_cosine_outer_carry, ~odd_cosine_outer_sum, even_cosine_plus_carry, even_cosine_plus_sum};
    assign band_rows[959:840] = {~odd_sine_outer_carry, ~odd_sine_outer_sum, even_sine_plus_carry, even_sine_plus_sum};

    genvar part;

    generate
        for (part = 0; part < 8; part = part + 1) begin : g_part
            heq_carry_save_tree #(
                .ROWS  (4),
                .WIDTH (30)
            ) u_tree (
                .rows      (band_rows[120 * part +: 120]),
                .sum_row   (band_sum_next[60 * part +: 30]),
                .carry_row (band_sum_next[60 * part + 30 +: 30])
            );
        end
    endgenerate

    heq_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (butterfly_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_sum)
    );

    always @(posedge clk_sum) begin
        band_sum <= band_sum_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            band_sum_valid <= 1'b0;
        end else begin
            band_sum_valid <= butterfly_valid;
        end
    end

    // band values
    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            band_value_next[30 * lane +: 30] = band_sum[60 * lane +: 30] + band_sum[60 * lane + 30 +: 30];
        end
    end

    heq_clock_gate u_gate_value (
        .clk       (clk),
        .enable    (band_sum_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_value)
    );

    always @(posedge clk_value) begin
        band_value <= band_value_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            band_value_valid <= 1'b0;
        end else begin
            band_value_valid <= band_sum_valid;
        end
    end

    // round, band k from parts 2k (real) and 2k + 1 (imaginary)
    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            rounded[28 * lane + 14 +: 14] = round_band(band_value[60 * lane +: 30]);
            rounded[28 * lane +: 14] = round_band(band_value[60 * lane + 30 +: 30]);
        end
    end

    heq_clock_gate u_gate_round (
        .clk       (clk),
        .enable    (band_value_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_round)
    );

    always @(posedge clk_round) begin
        band_data <= rounded;
    end

    always @(posedge clk) begin
        if (reset) begin
            band_valid <= 1'b0;
        end else begin
            band_valid <= band_value_valid;
        end
    end

endmodule
