// Fixed-coefficient sum of signed inputs, left in carry-save form.
// Each coefficient (16-bit field of COEFFICIENTS, input i in bits 16i+15:16i) is expanded into
// canonical signed digits at elaboration, and every nonzero digit adds one shifted copy of its input.
// The copies enter the tree in offset binary (x + 2^(W-1) for a positive digit, 2^(W-1) - 1 - x for a
// negative one), so no row carries sign-extension bits, and one constant row removes the offsets.
// The sum, plus the constant BIAS, is sum_row + carry_row modulo 2^OUTPUT_WIDTH.
module heq_constant_sum #(
    parameter INPUTS       = 2,
    parameter INPUT_WIDTH  = 12,
    parameter OUTPUT_WIDTH = 24,
    parameter BIAS         = 0,
    parameter [16*INPUTS-1:0] COEFFICIENTS = 0
) (
    input  wire [INPUTS*INPUT_WIDTH-1:0] operands,
    output wire [OUTPUT_WIDTH-1:0]       sum_row,
    output wire [OUTPUT_WIDTH-1:0]       carry_row
);

    localparam POSITIONS = 17;

    // signed coefficient of one input
    function integer coefficient;
        input integer index;
        begin
            coefficient = COEFFICIENTS[16 * index +: 16];
            if (coefficient > 32767) begin
                coefficient = coefficient - 65536;
            end
        end
    endfunction

    // Canonical signed digits of one coefficient, one bit per position: the positions of the +1
    // digits for a wanted sign of 1, of the -1 digits for -1, and of both for 0.
    function [POSITIONS-1:0] digit_mask;
        input integer index;
        input integer wanted;
        integer remainder;
        integer position;
        integer digit;
        begin
            remainder = coefficient(index);
            for (position = 0; position < POSITIONS; position = position + 1) begin
                digit = 0;
                if ((remainder & 1) != 0) begin
                    digit = 2 - (remainder & 3);
                end
                digit_mask[position] = (digit != 0) && (wanted == 0 || digit == wanted);
                remainder = (remainder - digit) >>> 1;
            end
        end
    endfunction

    // number of nonzero digits over the first inputs
    function integer digit_count;
        input integer inputs;
        reg   [POSITIONS-1:0] mask;
        integer index;
        integer position;
        begin
            digit_count = 0;
            for (index = 0; index < inputs; index = index + 1) begin
                mask = digit_mask(index, 0);
                for (position = 0; position < POSITIONS; position = position + 1) begin
                    digit_count = digit_count + mask[position];
                end
            end
        end
    endfunction

    // Input and bit position (32 * input + position) of the n-th nonzero digit. Rows are taken in
    // order of position, so every group of three mostly covers the same columns.
    function integer digit_place;
        input integer row;
        reg   [INPUTS*POSITIONS-1:0] masks;
        integer index;
        integer position;
        integer found;
        begin
            for (index = 0; index < INPUTS; index = index + 1) begin
                masks[index * POSITIONS +: POSITIONS] = digit_mask(index, 0);
            end
            digit_place = 0;
            found = 0;
            for (position = 0; position < POSITIONS; position = position + 1) begin
                for (index = 0; index < INPUTS; index = index + 1) begin
                    if (masks[index * POSITIONS + position]) begin
                        if (found == row) begin
                            digit_place = 32 * index + position;
                        end
                        found = found + 1;
                    end
                end
            end
        end
    endfunction

    // constant row: BIAS less the offsets of the digit rows of the first inputs
    function [OUTPUT_WIDTH-1:0] offset_correction;
        input integer inputs;
        reg   [POSITIONS-1:0]    positive;
        reg   [POSITIONS-1:0]    negative;
        reg   [OUTPUT_WIDTH-1:0] row_offset;
        integer index;
        integer position;
        begin
            offset_correction = BIAS;
            for (index = 0; index < inputs; index = index + 1) begin
                positive = digit_mask(index, 1);
                negative = digit_mask(index, -1);
                for (position = 0; position < POSITIONS; position = position + 1) begin
                    row_offset = {OUTPUT_WIDTH{1'b0}};
                    row_offset[INPUT_WIDTH-1] = 1'b1;
                    if (negative[position]) begin
                        row_offset = row_offset - 1'b1;
                    end
                    if (positive[position] || negative[position]) begin
                        offset_correction = offset_correction - (row_offset << position);
                    end
                end
            end
        end
    endfunction

    localparam DIGITS = digit_count(INPUTS);
    localparam ROWS   = DIGITS + 1;

    wire [ROWS*OUTPUT_WIDTH-1:0] rows;

    genvar row;

    generate
        for (row = 0; row < DIGITS; row = row + 1) begin : g_row
            localparam PLACE    = digit_place(row);
            localparam SOURCE   = PLACE / 32;
            localparam POSITION = PLACE % 32;
            localparam [POSITIONS-1:0] POSITIVE = digit_mask(SOURCE, 1);

            wire [INPUT_WIDTH-1:0]  operand = operands[SOURCE * INPUT_WIDTH +: INPUT_WIDTH];
            wire [INPUT_WIDTH-1:0]  offset;
            wire [OUTPUT_WIDTH-1:0] extended = {{(OUTPUT_WIDTH - INPUT_WIDTH){1'b0}}, offset};

            if (POSITIVE[POSITION]) begin : g_positive
                assign offset = {~operand[INPUT_WIDTH-1], operand[INPUT_WIDTH-2:0]};
            end else begin : g_negative
                assign offset = {operand[INPUT_WIDTH-1], ~operand[INPUT_WIDTH-2:0]};
            end

            assign rows[row * OUTPUT_WIDTH +: OUTPUT_WIDTH] = extended << POSITION;
        end
    endgenerate

    assign rows[DIGITS * OUTPUT_WIDTH +: OUTPUT_WIDTH] = offset_correction(INPUTS);

    heq_carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (OUTPUT_WIDTH)
    ) u_tree (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

endmodule
