// LMS tap update for one bin-list entry: h_t += 2^-s E' conj(W^(mt) P') for each tap of the
// entry's branch in turn. A tap takes four dot products of two terms (Q = W^(mt) P', then
// G = E' conj(Q)), each formed serially from eight radix-4 Booth digits, most significant first,
// followed by right shifts that keep the half and sticky bits, a clamp, a cycle that rounds ties
// away from zero and adds the held tap for G, and a cycle that saturates. The twiddles of taps 1 and up come
// from the projection's last frames, whose angles are -mt, so their sine is held negated.
module heq_lms_update #(
    parameter TAPS = 3
) (
    input  wire               clk,
    input  wire               flush,
    input  wire [3:0]         step,
    input  wire               start,
    input  wire [2:0]         start_branch,
    input  wire signed [15:0] error_i,
    input  wire signed [15:0] error_q,
    input  wire signed [15:0] regressor_i,
    input  wire signed [15:0] regressor_q,
    input  wire               tail_valid,
    input  wire [1:0]         tail_index,
    input  wire signed [11:0] tail_cosine,
    input  wire signed [11:0] tail_sine,
    input  wire [TAPS*32-1:0] branch_word,
    output wire               busy,
    output reg  [2:0]         branch,
    output reg                update_write,
    output reg  [1:0]         update_tap,
    output reg  [31:0]        update_value
);

    localparam DOT_QI = 2'd0;
    localparam DOT_QQ = 2'd1;
    localparam DOT_GI = 2'd2;
    localparam DOT_GQ = 2'd3;
    localparam STAGE_DIGITS = 3'd0;
    localparam STAGE_SHIFT = 3'd1;
    localparam STAGE_CLAMP = 3'd2;
    localparam STAGE_ADD = 3'd3;
    localparam STAGE_FINAL = 3'd4;

    reg               running;
    reg [1:0]         tap_index;
    reg [1:0]         dot;
    reg [2:0]         stage;
    reg [3:0]         count;
    reg               pair_valid;
    reg               pair_first;
    reg signed [17:0] pair;
    reg               pair_carry;
    reg signed [18:0] clamped;
    reg               round_up;
    reg signed [19:0] result_sum;
    reg [3:0]         remaining;
    reg signed [33:0] accumulator;
    reg               last_bit;
    reg               sticky;
    reg signed [15:0] e_i;
    reg signed [15:0] e_q;
    reg signed [15:0] p_i;
    reg signed [15:0] p_q;
    reg signed [15:0] q_i;
    reg signed [15:0] q_q;
    reg signed [15:0] h_i;
    reg signed [15:0] h_q;
    reg signed [15:0] new_i;

    // held tap and tail twiddles, tap 0 having angle 0
    reg [31:0]         tap_word;
    reg signed [15:0]  tap_cosine;
    reg signed [15:0]  tap_sine;
    wire [12*TAPS-1:0] tail_cosines;
    wire [12*TAPS-1:0] tail_sines;
    integer            t;

    assign tail_cosines[11:0] = 12'd0;
    assign tail_sines[11:0] = 12'd0;

    genvar tap;
    generate
        for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_tail
            reg [11:0] cosine;
            reg [11:0] sine;

            always @(posedge clk) begin
                if (tail_valid & (tail_index == tap)) begin
                    cosine <= tail_cosine;
                    sine <= tail_sine;
                end
            end

            assign tail_cosines[12*tap +: 12] = cosine;
            assign tail_sines[12*tap +: 12] = sine;
        end
    endgenerate

    always @(*) begin
        tap_word = branch_word[31:0];
        tap_cosine = 16'sd1024;
        tap_sine = 16'sd0;
        for (t = 1; t < TAPS; t = t + 1) begin
            if (tap_index == t) begin
                tap_word = branch_word[32*t +: 32];
                tap_cosine = {{4{tail_cosines[12*t+11]}}, tail_cosines[12*t +: 12]};
                tap_sine = {{4{tail_sines[12*t+11]}}, tail_sines[12*t +: 12]};
            end
        end
    end

    // operands of the dot product
    reg signed [15:0] multiplicand_1;
    reg signed [15:0] multiplicand_2;
    reg               negate_2;

    always @(*) begin
        case (dot)
            DOT_QI: begin
                multiplicand_1 = p_i;
                multiplicand_2 = p_q;
                negate_2 = 1'b1;
            end
            DOT_QQ: begin
                multiplicand_1 = p_q;
                multiplicand_2 = p_i;
                negate_2 = 1'b0;
            end
            DOT_GI: begin
                multiplicand_1 = e_i;
                multiplicand_2 = e_q;
                negate_2 = 1'b0;
            end
            default: begin
                multiplicand_1 = e_q;
                multiplicand_2 = e_i;
                negate_2 = 1'b1;
            end
        endcase
    end

    wire [15:0] multiplier_1 = dot[1] ? q_i : tap_cosine;
    wire [15:0] multiplier_2 = dot[1] ? q_q : tap_sine;

    // Booth digits, most significant first
    wire [16:0] window_1 = {multiplier_1, 1'b0};
    wire [16:0] window_2 = {multiplier_2, 1'b0};
    wire [2:0]  digit = count[2:0] - 3'd1;
    wire [2:0]  triple_1 = window_1[2*digit +: 3];
    wire [2:0]  triple_2 = window_2[2*digit +: 3];

    wire               one_1 = triple_1[1] ^ triple_1[0];
    wire               two_1 = (triple_1 == 3'b011) | (triple_1 == 3'b100);
    wire               flip_1 = triple_1[2] & ~(triple_1[1] & triple_1[0]);
    wire               one_2 = triple_2[1] ^ triple_2[0];
    wire               two_2 = (triple_2 == 3'b011) | (triple_2 == 3'b100);
    wire               flip_2 = (triple_2[2] & ~(triple_2[1] & triple_2[0])) ^ negate_2;
    wire signed [16:0] double_1 = {multiplicand_1, 1'b0};
    wire signed [16:0] double_2 = {multiplicand_2, 1'b0};
    wire signed [16:0] magnitude_1 = one_1 ? multiplicand_1 : two_1 ? double_1 : 17'sd0;
    wire signed [16:0] magnitude_2 = one_2 ? multiplicand_2 : two_2 ? double_2 : 17'sd0;

    // Negative terms are inverted, and their two carries enter as the carry of the pair sum and
    // at bit 0, which the scaling by four leaves free. The pair sum is registered, so the
    // accumulation trails the digits by one cycle.
    wire signed [16:0] term_1 = magnitude_1 ^ {17{flip_1}};
    wire signed [16:0] term_2 = magnitude_2 ^ {17{flip_2}};
    wire signed [1:0]  carry_2 = {1'b0, flip_2};
    wire signed [17:0] pair_sum = term_1 + term_2 + carry_2;
    wire signed [33:0] scaled = {pair_first ? 32'd0 : accumulator[31:0], 1'b0, pair_carry};
    wire signed [33:0] digit_sum = scaled + pair;
    wire               digits = running & (stage == STAGE_DIGITS) & (count != 4'd0);

    // rounding shifts
    wire [3:0]         rounding = dot[1] ? step : 4'd10;
    wire               shift_two = remaining >= 4'd2;
    wire signed [33:0] shifted = shift_two ? accumulator >>> 2 : accumulator >>> 1;

    // round, add the held tap for G, saturate
    wire signed [1:0]  round_increment = {1'b0, round_up};
    wire signed [15:0] result_base = dot == DOT_GI ? h_i : dot == DOT_GQ ? h_q : 16'sd0;
    wire signed [15:0] result = saturate(result_sum);
    wire               final_cycle = running & (stage == STAGE_FINAL);

    // sequence
    wire last_tap = tap_index == TAPS - 1;

    always @(posedge clk) begin
        if (flush) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (final_cycle & (dot == DOT_GQ) & last_tap) begin
            running <= 1'b0;
        end
        if (flush | start) begin
            tap_index <= 2'd0;
            dot <= DOT_QI;
            stage <= STAGE_DIGITS;
            count <= 4'd8;
        end else if (running) begin
            case (stage)
                STAGE_DIGITS: begin
                    count <= count - 4'd1;
                    remaining <= rounding;
                    if (count == 4'd0) begin
                        stage <= rounding == 4'd0 ? STAGE_CLAMP : STAGE_SHIFT;
                    end
                end
                STAGE_SHIFT: begin
                    remaining <= remaining - (shift_two ? 4'd2 : 4'd1);
                    if (remaining <= 4'd2) begin
                        stage <= STAGE_CLAMP;
                    end
                end
                STAGE_CLAMP: begin
                    stage <= STAGE_ADD;
                end
                STAGE_ADD: begin
                    stage <= STAGE_FINAL;
                end
                default: begin
                    stage <= STAGE_DIGITS;
                    count <= 4'd8;
                    dot <= dot + 2'd1;
                    if (dot == DOT_GQ) begin
                        tap_index <= tap_index + 2'd1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (flush) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= digits;
        end
        if (digits) begin
            pair_first <= count == 4'd8;
            pair <= pair_sum;
            pair_carry <= flip_1;
        end
        if (pair_valid) begin
            accumulator <= digit_sum;
            last_bit <= 1'b0;
            sticky <= 1'b0;
        end
        if (running & (stage == STAGE_SHIFT)) begin
            accumulator <= shifted;
            last_bit <= shift_two ? accumulator[1] : accumulator[0];
            sticky <= sticky | last_bit | (shift_two & accumulator[0]);
        end
        if (running & (stage == STAGE_CLAMP)) begin
            clamped <= clamp(accumulator);
            round_up <= last_bit & (sticky | ~accumulator[33]);
        end
        if (running & (stage == STAGE_ADD)) begin
            result_sum <= result_base + clamped + round_increment;
        end
    end

    // operands and results
    always @(posedge clk) begin
        if (start) begin
            branch <= start_branch;
            e_i <= error_i;
            e_q <= error_q;
            p_i <= regressor_i;
            p_q <= regressor_q;
        end
        if (running & (stage == STAGE_DIGITS) & (count == 4'd8) & (dot == DOT_QI)) begin
            h_i <= tap_word[31:16];
            h_q <= tap_word[15:0];
        end
        if (final_cycle & (dot == DOT_QI)) begin
            q_i <= result;
        end
        if (final_cycle & (dot == DOT_QQ)) begin
            q_q <= result;
        end
        if (final_cycle & (dot == DOT_GI)) begin
            new_i <= result;
        end
    end

    // The new tap is written one cycle after its last rounding, which keeps the rounding adder
    // out of the path into the tap registers.
    always @(posedge clk) begin
        if (flush) begin
            update_write <= 1'b0;
        end else begin
            update_write <= final_cycle & (dot == DOT_GQ);
        end
        if (final_cycle & (dot == DOT_GQ)) begin
            update_tap <= tap_index;
            update_value <= {new_i, result};
        end
    end

    assign busy = running | update_write;

    function signed [15:0] saturate;
        input signed [19:0] value;
        begin
            if (value > 20'sd32767) begin
                saturate = 16'sd32767;
            end else if (value < -20'sd32768) begin
                saturate = -16'sd32768;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    // A value beyond 19 bits saturates the 16-bit result either way.
    function signed [18:0] clamp;
        input signed [33:0] value;
        begin
            if (value > 34'sd262143) begin
                clamp = 19'sd262143;
            end else if (value < -34'sd262144) begin
                clamp = -19'sd262144;
            end else begin
                clamp = value[18:0];
            end
        end
    endfunction

endmodule
