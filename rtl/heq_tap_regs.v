// Tap registers: the wide set (16-bit I/Q) and the committed set that drives the branch FIRs.
// The loader writes one branch word per cycle and the LMS update writes one tap at a time, both
// through a shared write bus into clock-gated registers. A commit copies the top byte of every
// wide tap into the committed set in one cycle, so the FIRs never see a mixed set.
module heq_tap_regs #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 load_write,
    input  wire [2:0]           load_branch,
    input  wire [TAPS*32-1:0]   load_data,
    input  wire                 update_write,
    input  wire [2:0]           update_branch,
    input  wire [1:0]           update_tap,
    input  wire [31:0]          update_value,
    input  wire                 commit,
    input  wire [2:0]           select_branch,
    output wire [TAPS*32-1:0]   branch_word,
    output wire [8*TAPS*16-1:0] taps_used
);

    wire [8*TAPS*32-1:0] wide;
    wire [TAPS*32-1:0]   write_bus;

    // Both sets clear through the write bus during reset: the wide set in the first reset cycle
    // and the committed set from it in the next, so reset must last at least two cycles.
    genvar br;
    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_bus
            assign write_bus[32*t +: 32] = reset ? 32'd0 : load_write ? load_data[32*t +: 32] : update_value;
        end

        for (br = 0; br < 8; br = br + 1) begin : g_branch
            wire used_clk;

            heq_clock_gate u_used_gate (
                .clk       (clk),
                .enable    (commit | reset),
                .scan_en   (scan_en),
                .gated_clk (used_clk)
            );

            for (t = 0; t < TAPS; t = t + 1) begin : g_tap
                wire tap_load = load_write & (load_branch == br);
                wire tap_update = update_write & (update_branch == br) & (update_tap == t);
                wire tap_clk;
                reg  [31:0] tap_value;
                reg  [15:0] used_value;

                heq_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (reset | tap_load | tap_update),
                    .scan_en   (scan_en),
                    .gated_clk (tap_clk)
                );

                always @(posedge tap_clk) begin
                    tap_value <= write_bus[32*t +: 32];
                end

                always @(posedge used_clk) begin
                    used_value <= {tap_value[31:24], tap_value[15:8]};
                end

                assign wide[(br*TAPS+t)*32 +: 32] = tap_value;
                assign taps_used[(br*TAPS+t)*16 +: 16] = used_value;
            end
        end
    endgenerate

    // branch word for the write-back and the LMS update
    reg [TAPS*32-1:0] selected_word;

    always @(*) begin
        case (select_branch)
            3'd0: selected_word = wide[0*TAPS*32 +: TAPS*32];
            3'd1: selected_word = wide[1*TAPS*32 +: TAPS*32];
            3'd2: selected_word = wide[2*TAPS*32 +: TAPS*32];
            3'd3: selected_word = wide[3*TAPS*32 +: TAPS*32];
            3'd4: selected_word = wide[4*TAPS*32 +: TAPS*32];
            3'd5: selected_word = wide[5*TAPS*32 +: TAPS*32];
            3'd6: selected_word = wide[6*TAPS*32 +: TAPS*32];
            default: selected_word = wide[7*TAPS*32 +: TAPS*32];
        endcase
    end

    assign branch_word = selected_word;

endmodule
