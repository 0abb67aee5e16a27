// Complex FIR of both branches of one band on a single set of TAPS multipliers. A frame's square branch
// takes the multipliers in the cycle its basis arrives and the cube branch takes them in the next, so the
// two results leave one cycle apart through the same output register. The stages are operand select,
// real products, the complex sum over the taps and rounding. Both slots of a frame must read the same
// committed taps, so commit_allowed is low in the square slot, the one cycle whose closing edge would
// split them.
module heq_branch_fir #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 basis_valid,
    input  wire [15:0]          basis_square,
    input  wire [15:0]          basis_cube,
    input  wire [2*TAPS*16-1:0] taps_used,
    output wire                 commit_allowed,
    output wire                 fir_square_valid,
    output wire [27:0]          fir_square,
    output wire                 fir_cube_valid,
    output wire [27:0]          fir_cube
);

    integer tap_index;
    integer sum_index;

    // Slot and valid chain
    reg cube_slot;
    reg operand_valid;
    reg product_valid;
    reg sum_valid;
    reg result_valid;

    always @(posedge clk) begin
        if (reset) begin
            cube_slot <= 1'b0;
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            result_valid <= 1'b0;
        end
        else begin
            cube_slot <= basis_valid;
            operand_valid <= basis_valid | cube_slot;
            product_valid <= operand_valid;
            sum_valid <= product_valid;
            result_valid <= sum_valid;
        end
    end

    assign commit_allowed = ~basis_valid;

    // Stage clocks
    wire clk_history;
    wire clk_operand;
    wire clk_product;
    wire clk_sum;
    wire clk_result;

    heq_clock_gate u_gate_history (
        .clk       (clk),
        .enable    (basis_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (clk_history)
    );

    heq_clock_gate u_gate_operand (
        .clk       (clk),
        .enable    (basis_valid | cube_slot),
        .scan_en   (scan_en),
        .gated_clk (clk_operand)
    );

    heq_clock_gate u_gate_product (
        .clk       (clk),
        .enable    (operand_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_product)
    );

    heq_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_sum)
    );

    heq_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (sum_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_result)
    );

    // Basis history
    // The cube history keeps one term more than the square history because the cube slot comes after
    // the shift, so its newest term is already in the history.
    reg  [(TAPS-1)*16-1:0] square_history;
    reg  [TAPS*16-1:0]     cube_history;
    wire [TAPS*16-1:0]     square_window = {square_history, basis_square};

    always @(posedge clk_history) begin
        if (reset) begin
            square_history <= {(TAPS-1)*16{1'b0}};
            cube_history <= {TAPS*16{1'b0}};
        end
        else begin
            square_history <= square_window[(TAPS-1)*16-1:0];
            cube_history <= {cube_history[(TAPS-1)*16-1:0], basis_cube};
        end
    end

    // Operand select
    reg [TAPS*16-1:0] operand_basis;
    reg [TAPS*16-1:0] operand_tap;
    reg               operand_cube;

    always @(posedge clk_operand) begin
        for (tap_index = 0; tap_index < TAPS; tap_index = tap_index + 1) begin
            if (basis_valid) begin
                operand_basis[tap_index*16 +: 16] <= square_window[tap_index*16 +: 16];
                operand_tap[tap_index*16 +: 16] <= taps_used[tap_index*16 +: 16];
            end
            else begin
                operand_basis[tap_index*16 +: 16] <= cube_history[tap_index*16 +: 16];
                operand_tap[tap_index*16 +: 16] <= taps_used[(TAPS+tap_index)*16 +: 16];
            end
        end
        operand_cube <= ~basis_valid;
    end

    // Real products
    // Basis terms never reach -128, so every product fits in 15 bits.
    wire [TAPS*60-1:0] product_next;

    genvar g;
    generate
        for (g = 0; g < TAPS; g = g + 1) begin : tap
            wire signed [7:0]  basis_i = operand_basis[g*16+8 +: 8];
            wire signed [7:0]  basis_q = operand_basis[g*16 +: 8];
            wire signed [7:0]  tap_i = operand_tap[g*16+8 +: 8];
            wire signed [7:0]  tap_q = operand_tap[g*16 +: 8];
            wire signed [14:0] product_ii = basis_i * tap_i;
            wire signed [14:0] product_qq = basis_q * tap_q;
            wire signed [14:0] product_iq = basis_i * tap_q;
            wire signed [14:0] product_qi = basis_q * tap_i;

            assign product_next[g*60 +: 60] = {product_ii, product_qq, product_iq, product_qi};
        end
    endgenerate

    reg [TAPS*60-1:0] product;
    reg               product_cube;

    always @(posedge clk_product) begin
        product <= product_next;
        product_cube <= operand_cube;
    end

    // Complex sum over the taps
    reg [17:0] sum_i_next;
    reg [17:0] sum_q_next;

    always @(*) begin
        sum_i_next = 18'd0;
        sum_q_next = 18'd0;
        for (sum_index = 0; sum_index < TAPS; sum_index = sum_index + 1) begin
            sum_i_next = sum_i_next + {{3{product[sum_index*60+59]}}, product[sum_index*60+45 +: 15]};
            sum_i_next = sum_i_next - {{3{product[sum_index*60+44]}}, product[sum_index*60+30 +: 15]};
            sum_q_next = sum_q_next + {{3{product[sum_index*60+29]}}, product[sum_index*60+15 +: 15]};
            sum_q_next = sum_q_next + {{3{product[sum_index*60+14]}}, product[sum_index*60 +: 15]};
        end
    end

    reg [17:0] sum_i;
    reg [17:0] sum_q;
    reg        sum_cube;

    always @(posedge clk_sum) begin
        sum_i <= sum_i_next;
        sum_q <= sum_q_next;
        sum_cube <= product_cube;
    end

    // Rounding
    wire [17:0] sum_i_biased = sum_i + 18'd7 + {17'd0, ~sum_i[17]};
    wire [17:0] sum_q_biased = sum_q + 18'd7 + {17'd0, ~sum_q[17]};

    reg [27:0] result;
    reg        result_cube;

    always @(posedge clk_result) begin
        result <= {sum_i_biased[17:4], sum_q_biased[17:4]};
        result_cube <= sum_cube;
    end

    // Both branches leave through the one result register and are told apart by their valids.
    assign fir_square_valid = result_valid & ~result_cube;
    assign fir_square = result;
    assign fir_cube_valid = result_valid & result_cube;
    assign fir_cube = result;

endmodule
