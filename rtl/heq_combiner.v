// Cross-band combiner. Every band's square branch is registered where its harmonic lands, one cycle
// ahead of the local cube branch, and both are then subtracted from the band sample of the same frame
// (held in a frame delay), rounded and saturated to 14 bits. The basis terms are delayed alongside, so
// the capture word of each band pairs the corrected output of a frame with that frame's own basis.
// We also tell the register block which bands of each output frame were clamped.
module heq_combiner (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         band_valid,
    input  wire [111:0] band_data,
    input  wire         basis_valid,
    input  wire [63:0]  basis_square,
    input  wire [63:0]  basis_cube,
    input  wire         fir_square_valid,
    input  wire [111:0] fir_square,
    input  wire         fir_cube_valid,
    input  wire [111:0] fir_cube,
    output wire         corrected_valid,
    output wire [111:0] corrected_data,
    output wire [3:0]   corrected_clamped,
    output wire         capture_valid,
    output wire [223:0] capture_data
);

    // Clamp to 14 bits
    function [13:0] saturate;
        input signed [14:0] value;
        begin
            if (value > 15'sd8191)
                saturate = 14'h1fff;
            else if (value < -15'sd8192)
                saturate = 14'h2000;
            else
                saturate = value[13:0];
        end
    endfunction

    // Clamp decision of saturate
    function clamped;
        input signed [14:0] value;
        begin
            clamped = (value > 15'sd8191) | (value < -15'sd8192);
        end
    endfunction

    // Valid chain
    reg difference_valid;
    reg output_valid;

    always @(posedge clk) begin
        if (reset) begin
            difference_valid <= 1'b0;
            output_valid <= 1'b0;
        end
        else begin
            difference_valid <= fir_cube_valid;
            output_valid <= difference_valid;
        end
    end

    // Stage clocks
    wire clk_landing;
    wire clk_difference;
    wire clk_output;

    heq_clock_gate u_gate_landing (
        .clk       (clk),
        .enable    (fir_square_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_landing)
    );

    heq_clock_gate u_gate_difference (
        .clk       (clk),
        .enable    (fir_cube_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_difference)
    );

    heq_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (difference_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_output)
    );

    // Band samples, ten cycles
    // DEPTH is half the cycles from band_valid to fir_cube_valid, so it must follow any change in the
    // depth of the basis generator or the FIR.
    wire [111:0] band_delayed;

    heq_frame_delay #(
        .WIDTH (112),
        .DEPTH (5)
    ) u_band_delay (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write_valid (band_valid),
        .write_data  (band_data),
        .read_valid  (fir_cube_valid),
        .read_data   (band_delayed)
    );

    // Basis terms, six cycles from basis_valid to the output stage
    wire [127:0] basis_terms;
    wire [127:0] basis_delayed;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : basis_pack
            assign basis_terms[b*32 +: 32] = {basis_square[b*16 +: 16], basis_cube[b*16 +: 16]};
        end
    endgenerate

    heq_frame_delay #(
        .WIDTH (128),
        .DEPTH (3)
    ) u_basis_delay (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write_valid (basis_valid),
        .write_data  (basis_terms),
        .read_valid  (difference_valid),
        .read_data   (basis_delayed)
    );

    // Transport to the destination band
    // Bands 0 to 3 receive the squares of bands 3, 0, 2 and 1.
    reg [111:0] landing_square;

    always @(posedge clk_landing) begin
        landing_square[27:0] <= fir_square[111:84];
        landing_square[55:28] <= fir_square[27:0];
        landing_square[83:56] <= fir_square[83:56];
        landing_square[111:84] <= fir_square[55:28];
    end

    // Subtraction from the band sample
    wire [151:0] difference_next;

    generate
        for (b = 0; b < 4; b = b + 1) begin : subtract
            wire signed [13:0] band_i = band_delayed[b*28+14 +: 14];
            wire signed [13:0] band_q = band_delayed[b*28 +: 14];
            wire signed [13:0] cube_i = fir_cube[b*28+14 +: 14];
            wire signed [13:0] cube_q = fir_cube[b*28 +: 14];
            wire signed [13:0] square_i = landing_square[b*28+14 +: 14];
            wire signed [13:0] square_q = landing_square[b*28 +: 14];
            wire signed [17:0] scaled_i = {band_i, 4'd0};
            wire signed [17:0] scaled_q = {band_q, 4'd0};
            wire signed [18:0] difference_i = scaled_i - cube_i - square_i;
            wire signed [18:0] difference_q = scaled_q - cube_q - square_q;

            assign difference_next[b*38 +: 38] = {difference_i, difference_q};
        end
    endgenerate

    reg [151:0] difference;

    always @(posedge clk_difference) begin
        difference <= difference_next;
    end

    // Rounding and saturation
    wire [111:0] corrected_next;
    wire [3:0]   band_clamped;

    generate
        for (b = 0; b < 4; b = b + 1) begin : requantize
            wire [18:0] difference_i = difference[b*38+19 +: 19];
            wire [18:0] difference_q = difference[b*38 +: 19];
            wire [18:0] biased_i = difference_i + 19'd7 + {18'd0, ~difference_i[18]};
            wire [18:0] biased_q = difference_q + 19'd7 + {18'd0, ~difference_q[18]};

            assign corrected_next[b*28 +: 28] = {saturate(biased_i[18:4]), saturate(biased_q[18:4])};
            assign band_clamped[b] = clamped(biased_i[18:4]) | clamped(biased_q[18:4]);
        end
    endgenerate

    reg [111:0] corrected;
    reg [127:0] capture_basis;

    always @(posedge clk_output) begin
        corrected <= corrected_next;
        capture_basis <= basis_delayed;
    end

    assign corrected_valid = output_valid;
    assign corrected_data = corrected;

    // Clamped bands of the output frame
    // The clamp is taken from the difference register, which still holds the frame in the cycle of
    // corrected_valid, so no register is added beside corrected for it.
    assign corrected_clamped = band_clamped & {4{output_valid}};

    // Capture words
    // The valid is masked in the first cycle of reset, before the register has cleared.
    assign capture_valid = output_valid & ~reset;

    generate
        for (b = 0; b < 4; b = b + 1) begin : capture_pack
            assign capture_data[b*56 +: 56] = {corrected[b*28+16 +: 12], corrected[b*28+2 +: 12], capture_basis[b*32 +: 32]};
        end
    endgenerate

endmodule
