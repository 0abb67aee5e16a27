// Output register towards the channelizer
module heq_output (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         corrected_valid,
    input  wire [111:0] corrected_data,
    output wire [111:0] chan_data,
    output wire         chan_strobe
);

    // Data register
    // Reset blocks the load, so chan_data never changes without a strobe.
    wire clk_data;

    heq_clock_gate u_gate_data (
        .clk       (clk),
        .enable    (corrected_valid & ~reset),
        .scan_en   (scan_en),
        .gated_clk (clk_data)
    );

    reg [111:0] data;

    always @(posedge clk_data) begin
        data <= corrected_data;
    end

    assign chan_data = data;

    // Strobe
    // The strobe is also masked in the first cycle of reset, before its register has cleared.
    reg strobe;

    always @(posedge clk) begin
        if (reset)
            strobe <= 1'b0;
        else
            strobe <= corrected_valid;
    end

    assign chan_strobe = strobe & ~reset;

endmodule
