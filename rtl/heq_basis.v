// Basis generator of one band. We round I and Q to ten bits as u + jw and build the square
// (u + jw)^2 and the cube (u + jw)|u + jw|^2, each rounded half away from zero and clamped to +-127 so
// that a conjugate stays exact. Every product is split at bit 5 of one operand and its two halves are
// added in the next stage, so no stage holds a whole 10-bit multiplier. Bands whose square aliases
// about fs/2 send it out with Q negated.
module heq_basis #(
    parameter CONJUGATE_SQUARE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        band_valid,
    input  wire [27:0] band_data,
    output wire        basis_valid,
    output wire [15:0] basis_square,
    output wire [15:0] basis_cube
);

    // Clamp to the symmetric 8-bit range
    function [7:0] clamp_symmetric;
        input signed [11:0] value;
        begin
            if (value > 12'sd127)
                clamp_symmetric = 8'd127;
            else if (value < -12'sd127)
                clamp_symmetric = 8'b1000_0001;
            else
                clamp_symmetric = value[7:0];
        end
    endfunction

    // Valid chain
    reg [4:0] stage_valid;

    always @(posedge clk) begin
        if (reset)
            stage_valid <= 5'd0;
        else
            stage_valid <= {stage_valid[3:0], band_valid};
    end

    assign basis_valid = stage_valid[4];

    // Stage clocks
    wire clk_product;
    wire clk_sum;
    wire clk_square;
    wire clk_cube_sum;
    wire clk_output;

    heq_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (band_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_product)
    );

    heq_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (stage_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (clk_sum)
    );

    heq_clock_gate u_gate_square (
        .clk       (clk),
        .enable    (stage_valid[1]),
        .scan_en   (scan_en),
        .gated_clk (clk_square)
    );

    heq_clock_gate u_gate_cube_sum (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .scan_en   (scan_en),
        .gated_clk (clk_cube_sum)
    );

    heq_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (stage_valid[3]),
        .scan_en   (scan_en),
        .gated_clk (clk_output)
    );

    // Input rounding
    // The multipliers take the truncated top bits, and the rounding adds 0 or 1 to each. Its share
    // of every product goes in as a correction term in the next stage, since an increment ahead of
    // the multipliers would lengthen their stage. A 1 that would carry 511 out of range is dropped,
    // which is the saturation.
    wire signed [9:0] band_u = band_data[27:18];
    wire signed [9:0] band_w = band_data[13:4];
    wire round_u = band_data[17] & (band_data[27] ? |band_data[16:14] : ~&band_data[26:18]);
    wire round_w = band_data[3] & (band_data[13] ? |band_data[2:0] : ~&band_data[12:4]);
    wire signed [10:0] correction_u = round_u ? {band_u, 1'b1} : 11'sd0;
    wire signed [10:0] correction_w = round_w ? {band_w, 1'b1} : 11'sd0;
    wire signed [10:0] correction_uw = (round_u ? {band_w[9], band_w} : 11'sd0) + (round_w ? {band_u[9], band_u} : 11'sd0) +
                                       {10'd0, round_u & round_w};

    // Half products of the truncated bits
    wire signed [4:0] band_u_high = band_data[27:23];
    wire signed [5:0] band_u_low = {1'b0, band_data[22:18]};
    wire signed [4:0] band_w_high = band_data[13:9];
    wire signed [5:0] band_w_low = {1'b0, band_data[8:4]};

    reg signed [9:0]  product_u;
    reg signed [9:0]  product_w;
    reg signed [14:0] product_uu_high;
    reg signed [14:0] product_uu_low;
    reg signed [14:0] product_ww_high;
    reg signed [14:0] product_ww_low;
    reg signed [14:0] product_uw_high;
    reg signed [14:0] product_uw_low;
    reg signed [10:0] product_correction_uu;
    reg signed [10:0] product_correction_ww;
    reg signed [10:0] product_correction_uw;

    always @(posedge clk_product) begin
        product_u <= band_u + {9'd0, round_u};
        product_w <= band_w + {9'd0, round_w};
        product_correction_uu <= correction_u;
        product_correction_ww <= correction_w;
        product_correction_uw <= correction_uw;
        product_uu_high <= band_u * band_u_high;
        product_uu_low <= band_u * band_u_low;
        product_ww_high <= band_w * band_w_high;
        product_ww_low <= band_w * band_w_low;
        product_uw_high <= band_u * band_w_high;
        product_uw_low <= band_u * band_w_low;
    end

    // Square and power sums
    // The power needs bit 19 unsigned (it reaches 2^19), and only its rounded top bits are kept.
    // With t the truncated value and r its rounding bit, (t + r)^2 = t^2 + r(2t + 1) and
    // (t_u + r_u)(t_w + r_w) = t_u t_w + r_u t_w + r_w t_u + r_u r_w.
    wire signed [14:0] square_high = product_uu_high - product_ww_high;
    wire signed [15:0] power_high = product_uu_high + product_ww_high;
    wire signed [19:0] square_i_full = (square_high <<< 5) + product_uu_low - product_ww_low +
                                       product_correction_uu - product_correction_ww;
    wire signed [19:0] square_q_full = (product_uw_high <<< 5) + product_uw_low + product_correction_uw;
    wire signed [19:0] power_biased = (power_high <<< 5) + product_uu_low + product_ww_low +
                                      product_correction_uu + product_correction_ww + 20'sd256;

    reg signed [9:0]  sum_u;
    reg signed [9:0]  sum_w;
    reg signed [19:0] sum_square_i;
    reg signed [19:0] sum_square_q;
    reg        [10:0] sum_power;

    always @(posedge clk_sum) begin
        sum_u <= product_u;
        sum_w <= product_w;
        sum_square_i <= square_i_full;
        sum_square_q <= square_q_full;
        sum_power <= power_biased[19:9];
    end

    // Square rounding and cube half products
    // The square's Q is 2uw rounded at bit 9, which equals uw rounded at bit 8.
    wire signed [19:0] square_i_biased = sum_square_i + 20'sd255 + {19'd0, ~sum_square_i[19]};
    wire signed [19:0] square_q_biased = sum_square_q + 20'sd127 + {19'd0, ~sum_square_q[19]};
    wire signed [6:0]  sum_power_high = {1'b0, sum_power[10:5]};
    wire signed [5:0]  sum_power_low = {1'b0, sum_power[4:0]};

    reg        [15:0] square_term;
    reg signed [14:0] square_cube_i_high;
    reg signed [14:0] square_cube_i_low;
    reg signed [14:0] square_cube_q_high;
    reg signed [14:0] square_cube_q_low;

    always @(posedge clk_square) begin
        square_term[15:8] <= clamp_symmetric({square_i_biased[19], square_i_biased[19:9]});
        square_term[7:0] <= clamp_symmetric(square_q_biased[19:8]);
        square_cube_i_high <= sum_u * sum_power_high;
        square_cube_i_low <= sum_u * sum_power_low;
        square_cube_q_high <= sum_w * sum_power_high;
        square_cube_q_low <= sum_w * sum_power_low;
    end

    // Cube sums
    wire signed [19:0] cube_i_full = (square_cube_i_high <<< 5) + square_cube_i_low;
    wire signed [19:0] cube_q_full = (square_cube_q_high <<< 5) + square_cube_q_low;

    reg signed [19:0] cube_sum_i;
    reg signed [19:0] cube_sum_q;
    reg        [15:0] cube_sum_square;

    always @(posedge clk_cube_sum) begin
        cube_sum_i <= cube_i_full;
        cube_sum_q <= cube_q_full;
        cube_sum_square <= square_term;
    end

    // Cube rounding and square conjugation
    wire signed [19:0] cube_i_biased = cube_sum_i + 20'sd127 + {19'd0, ~cube_sum_i[19]};
    wire signed [19:0] cube_q_biased = cube_sum_q + 20'sd127 + {19'd0, ~cube_sum_q[19]};
    wire        [7:0]  square_q_negated = 8'd0 - cube_sum_square[7:0];

    reg [15:0] output_square;
    reg [15:0] output_cube;

    always @(posedge clk_output) begin
        output_square[15:8] <= cube_sum_square[15:8];
        if (CONJUGATE_SQUARE != 0)
            output_square[7:0] <= square_q_negated;
        else
            output_square[7:0] <= cube_sum_square[7:0];
        output_cube[15:8] <= clamp_symmetric(cube_i_biased[19:8]);
        output_cube[7:0] <= clamp_symmetric(cube_q_biased[19:8]);
    end

    assign basis_square = output_square;
    assign basis_cube = output_cube;

endmodule
