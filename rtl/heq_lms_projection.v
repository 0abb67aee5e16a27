// LMS projection: accumulates the error projection E and the regressor projection P of one
// bin-list entry over the 256 captured frames. Every frame takes two slots, E first, and both
// share three multipliers, which form the complex product with the twiddle as
// c(xi + xq) - xq(c - s) and c(xi + xq) - xi(c + s). The rounded E' and P' of an entry leave
// one cycle after its last accumulation, while the next entry already streams in behind it.
module heq_lms_projection (
    input  wire               clk,
    input  wire               flush,
    input  wire               scan_en,
    input  wire               slot_valid,
    input  wire               slot_regressor,
    input  wire               slot_first,
    input  wire               slot_last,
    input  wire [1:0]         slot_tail,
    input  wire [7:0]         slot_angle,
    input  wire [2:0]         slot_branch,
    input  wire [23:0]        error_word,
    input  wire [15:0]        square_word,
    input  wire [15:0]        cube_word,
    output wire               busy,
    output wire               tail_valid,
    output wire [1:0]         tail_index,
    output wire signed [11:0] tail_cosine,
    output wire signed [11:0] tail_sine,
    output wire               result_valid,
    output reg  [2:0]         result_branch,
    output reg  signed [15:0] error_i,
    output reg  signed [15:0] error_q,
    output reg  signed [15:0] regressor_i,
    output reg  signed [15:0] regressor_q
);

    // slot registers
    reg               q1_valid;
    reg               q1_regressor;
    reg               q1_first;
    reg               q1_last;
    reg [1:0]         q1_tail;
    reg [7:0]         q1_angle;
    reg [2:0]         q1_branch;
    reg               q2_valid;
    reg               q2_regressor;
    reg               q2_first;
    reg               q2_last;
    reg [1:0]         q2_tail;
    reg [7:0]         q2_angle;
    reg [2:0]         q2_branch;
    reg               q3_valid;
    reg               q3_regressor;
    reg               q3_first;
    reg               q3_last;
    reg [2:0]         q3_branch;
    reg signed [11:0] x_i;
    reg signed [11:0] x_q;
    reg signed [12:0] x_sum;
    reg signed [11:0] w_cosine;
    reg signed [11:0] w_difference;
    reg signed [11:0] w_sum;
    reg               q4_valid;
    reg               q4_regressor;
    reg               q4_first;
    reg               q4_last;
    reg [2:0]         q4_branch;
    reg signed [23:0] common_product;
    reg signed [22:0] quadrature_product;
    reg signed [22:0] in_phase_product;
    reg               q5_valid;
    reg signed [31:0] error_sum_i;
    reg signed [31:0] error_sum_q;
    reg signed [26:0] regressor_sum_i;
    reg signed [26:0] regressor_sum_q;
    wire              q3_clk;
    wire              q4_clk;
    wire              error_clk;
    wire              regressor_clk;

    always @(posedge clk) begin
        if (flush) begin
            q1_valid <= 1'b0;
            q2_valid <= 1'b0;
            q3_valid <= 1'b0;
            q4_valid <= 1'b0;
            q5_valid <= 1'b0;
        end else begin
            q1_valid <= slot_valid;
            q2_valid <= q1_valid;
            q3_valid <= q2_valid;
            q4_valid <= q3_valid;
            q5_valid <= q4_valid & q4_regressor & q4_last;
        end
    end

    assign busy = q1_valid | q2_valid | q3_valid | q4_valid | q5_valid;

    // slot 1: buffer read in flight
    always @(posedge clk) begin
        q1_regressor <= slot_regressor;
        q1_first <= slot_first;
        q1_last <= slot_last;
        q1_tail <= slot_tail;
        q1_angle <= slot_angle;
        q1_branch <= slot_branch;
        q2_regressor <= q1_regressor;
        q2_first <= q1_first;
        q2_last <= q1_last;
        q2_tail <= q1_tail;
        q2_angle <= q1_angle;
        q2_branch <= q1_branch;
    end

    // slot 2: operands and twiddles
    wire signed [11:0] cosine;
    wire signed [11:0] sine;

    heq_twiddle u_twiddle (
        .angle  (q2_angle),
        .cosine (cosine),
        .sine   (sine)
    );

    wire [15:0]        basis = q2_branch[0] ? cube_word : square_word;
    wire signed [7:0]  z_i = basis[15:8];
    wire signed [7:0]  z_q = basis[7:0];
    wire signed [11:0] e_i = error_word[23:12];
    wire signed [11:0] e_q = error_word[11:0];
    wire signed [11:0] operand_i = q2_regressor ? z_i : e_i;
    wire signed [11:0] operand_q = q2_regressor ? z_q : e_q;

    assign tail_valid = q2_valid & ~q2_regressor & (q2_tail != 2'd0);
    assign tail_index = q2_tail;
    assign tail_cosine = cosine;
    assign tail_sine = sine;

    heq_clock_gate u_gate_q3 (
        .clk       (clk),
        .enable    (q2_valid),
        .scan_en   (scan_en),
        .gated_clk (q3_clk)
    );

    always @(posedge q3_clk) begin
        q3_regressor <= q2_regressor;
        q3_first <= q2_first;
        q3_last <= q2_last;
        q3_branch <= q2_branch;
        x_i <= operand_i;
        x_q <= operand_q;
        x_sum <= operand_i + operand_q;
        w_cosine <= cosine;
        w_difference <= cosine - sine;
        w_sum <= cosine + sine;
    end

    // slot 3: products
    heq_clock_gate u_gate_q4 (
        .clk       (clk),
        .enable    (q3_valid),
        .scan_en   (scan_en),
        .gated_clk (q4_clk)
    );

    always @(posedge q4_clk) begin
        q4_regressor <= q3_regressor;
        q4_first <= q3_first;
        q4_last <= q3_last;
        q4_branch <= q3_branch;
        common_product <= w_cosine * x_sum;
        quadrature_product <= x_q * w_difference;
        in_phase_product <= x_i * w_sum;
    end

    // slot 4: accumulation into E or P, restarted by the first frame of an entry
    wire signed [31:0] base_i = q4_first ? 32'sd0 : q4_regressor ? regressor_sum_i : error_sum_i;
    wire signed [31:0] base_q = q4_first ? 32'sd0 : q4_regressor ? regressor_sum_q : error_sum_q;
    wire signed [31:0] total_i = base_i + common_product - quadrature_product;
    wire signed [31:0] total_q = base_q + common_product - in_phase_product;

    heq_clock_gate u_gate_error (
        .clk       (clk),
        .enable    (q4_valid & ~q4_regressor),
        .scan_en   (scan_en),
        .gated_clk (error_clk)
    );

    heq_clock_gate u_gate_regressor (
        .clk       (clk),
        .enable    (q4_valid & q4_regressor),
        .scan_en   (scan_en),
        .gated_clk (regressor_clk)
    );

    always @(posedge error_clk) begin
        error_sum_i <= total_i;
        error_sum_q <= total_q;
    end

    always @(posedge regressor_clk) begin
        regressor_sum_i <= total_i[26:0];
        regressor_sum_q <= total_q[26:0];
        result_branch <= q4_branch;
    end

    // slot 5: round and saturate, E' by 2^14 and P' by 2^10
    wire signed [31:0] error_bias_i = error_sum_i[31] ? 32'sd8191 : 32'sd8192;
    wire signed [31:0] error_bias_q = error_sum_q[31] ? 32'sd8191 : 32'sd8192;
    wire signed [26:0] regressor_bias_i = regressor_sum_i[26] ? 27'sd511 : 27'sd512;
    wire signed [26:0] regressor_bias_q = regressor_sum_q[26] ? 27'sd511 : 27'sd512;
    wire signed [31:0] error_round_i = (error_sum_i + error_bias_i) >>> 14;
    wire signed [31:0] error_round_q = (error_sum_q + error_bias_q) >>> 14;
    wire signed [26:0] regressor_round_i = (regressor_sum_i + regressor_bias_i) >>> 10;
    wire signed [26:0] regressor_round_q = (regressor_sum_q + regressor_bias_q) >>> 10;

    always @(*) begin
        error_i = saturate(error_round_i);
        error_q = saturate(error_round_q);
        regressor_i = saturate(regressor_round_i);
        regressor_q = saturate(regressor_round_q);
    end

    assign result_valid = q5_valid;

    function signed [15:0] saturate;
        input signed [31:0] value;
        begin
            if (value > 32'sd32767) begin
                saturate = 16'sd32767;
            end else if (value < -32'sd32768) begin
                saturate = -16'sd32768;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

endmodule
