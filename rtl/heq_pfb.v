// Polyphase filter bank: 8 branches of 8 taps with fixed prototype coefficients.
// Branch r of frame n sums (-1)^p c[8p+7-r] x[8(n-p)+r] over the taps p, so it reads sample r of the
// current frame and of the seven frames held in the delay line. The first stage reduces each branch to
// carry-save form, the second adds the two rows and the third rounds. The delay line shifts once per
// frame and is cleared by reset.
module heq_pfb (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         frame_valid,
    input  wire [95:0]  frame_samples,
    output reg          branch_valid,
    output reg  [127:0] branch_data
);

    // prototype c[l], symmetric about the centre
    function integer prototype;
        input integer index;
        integer folded;
        begin
            folded = (index < 32) ? index : 63 - index;
            case (folded)
                0: prototype = 0;
                1: prototype = -2;
                2: prototype = -5;
                3: prototype = -9;
                4: prototype = -13;
                5: prototype = -15;
                6: prototype = -13;
                7: prototype = -6;
                8: prototype = 7;
                9: prototype = 26;
                10: prototype = 48;
                11: prototype = 69;
                12: prototype = 83;
                13: prototype = 84;
                14: prototype = 67;
                15: prototype = 28;
                16: prototype = -33;
                17: prototype = -109;
                18: prototype = -191;
                19: prototype = -263;
                20: prototype = -307;
                21: prototype = -304;
                22: prototype = -238;
                23: prototype = -98;
                24: prototype = 117;
                25: prototype = 399;
                26: prototype = 730;
                27: prototype = 1082;
                28: prototype = 1422;
                29: prototype = 1716;
                30: prototype = 1932;
                31: prototype = 2047;
                default: prototype = 0;
            endcase
        end
    endfunction

    // branch coefficient with the alternating tap sign
    function integer tap_coefficient;
        input integer branch;
        input integer tap;
        begin
            if (tap % 2 == 1) begin
                tap_coefficient = -prototype(8 * tap + 7 - branch);
            end else begin
                tap_coefficient = prototype(8 * tap + 7 - branch);
            end
        end
    endfunction

    // coefficients of one branch, tap p in bits 16p+15:16p
    function [127:0] branch_coefficients;
        input integer branch;
        integer tap;
        begin
            branch_coefficients = 128'd0;
            for (tap = 0; tap < 8; tap = tap + 1) begin
                branch_coefficients[16 * tap +: 16] = tap_coefficient(branch, tap);
            end
        end
    endfunction

    wire         clk_history;
    wire         clk_tree;
    wire         clk_sum;
    wire         clk_round;
    wire [767:0] window;
    wire [191:0] tree_sum_next;
    wire [191:0] tree_carry_next;
    reg  [671:0] history;
    reg          tree_valid;
    reg  [191:0] tree_sum;
    reg  [191:0] tree_carry;
    reg          sum_valid;
    reg  [191:0] branch_sum_next;
    reg  [191:0] branch_sum;
    reg  [23:0]  biased;
    reg  [127:0] rounded;
    integer      lane;

    // delay line, frame n-p in bits 96(p-1) and up
    heq_clock_gate u_gate_history (
        .clk       (clk),
        .enable    (frame_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (clk_history)
    );

    always @(posedge clk_history) begin
        if (reset) begin
            history <= 672'd0;
        end else begin
            history <= {history[575:0], frame_samples};
        end
    end

    assign window = {history, frame_samples};

    // Branch trees. The coefficient sums bound every branch sum by 6,651,904 in magnitude, so 24 bits
    // hold it exactly and the rounded value always fits 16 bits (sat16 never acts).
    genvar branch;
    genvar tap;

    generate
        for (branch = 0; branch < 8; branch = branch + 1) begin : g_branch
            wire [95:0] taps;

            for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
                assign taps[12 * tap +: 12] = window[96 * tap + 12 * branch +: 12];
            end

            heq_constant_sum #(
                .INPUTS       (8),
                .INPUT_WIDTH  (12),
                .OUTPUT_WIDTH (24),
                .COEFFICIENTS (branch_coefficients(branch))
            ) u_sum (
                .operands  (taps),
                .sum_row   (tree_sum_next[24 * branch +: 24]),
                .carry_row (tree_carry_next[24 * branch +: 24])
            );
        end
    endgenerate

    heq_clock_gate u_gate_tree (
        .clk       (clk),
        .enable    (frame_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_tree)
    );

    always @(posedge clk_tree) begin
        tree_sum <= tree_sum_next;
        tree_carry <= tree_carry_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= frame_valid;
        end
    end

    // branch sums
    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            branch_sum_next[24 * lane +: 24] = tree_sum[24 * lane +: 24] + tree_carry[24 * lane +: 24];
        end
    end

    heq_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (tree_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_sum)
    );

    always @(posedge clk_sum) begin
        branch_sum <= branch_sum_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= tree_valid;
        end
    end

    // round to nearest, ties away from zero
    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            biased = branch_sum[24 * lane +: 24] + 24'd127 + {23'd0, ~branch_sum[24 * lane + 23]};
            rounded[16 * lane +: 16] = biased[23:8];
        end
    end

    heq_clock_gate u_gate_round (
        .clk       (clk),
        .enable    (sum_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_round)
    );

    always @(posedge clk_round) begin
        branch_data <= rounded;
    end

    always @(posedge clk) begin
        if (reset) begin
            branch_valid <= 1'b0;
        end else begin
            branch_valid <= sum_valid;
        end
    end

endmodule
