// ADC input registers and frame assembly.
// Every valid beat is registered at the pins, then written into the low or high half of the frame
// register by the beat parity. The first valid beat after reset is beat 0 of a frame, and gaps may
// fall anywhere, also between the two beats of one frame.
module heq_adc_capture (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [47:0] adc_data,
    input  wire        adc_valid,
    output reg         frame_valid,
    output wire [95:0] frame_samples
);

    wire       clk_beat;
    wire       clk_low;
    wire       clk_high;
    wire       load_low;
    wire       load_high;
    reg        beat_valid;
    reg [47:0] beat_data;
    reg        second_beat;
    reg [47:0] frame_low;
    reg [47:0] frame_high;

    // input register
    heq_clock_gate u_gate_beat (
        .clk       (clk),
        .enable    (adc_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_beat)
    );

    always @(posedge clk_beat) begin
        beat_data <= adc_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= adc_valid;
        end
    end

    // beat parity
    always @(posedge clk) begin
        if (reset) begin
            second_beat <= 1'b0;
        end else if (beat_valid) begin
            second_beat <= ~second_beat;
        end
    end

    assign load_low = beat_valid & ~second_beat;
    assign load_high = beat_valid & second_beat;

    // frame register
    heq_clock_gate u_gate_low (
        .clk       (clk),
        .enable    (load_low),
        .scan_en   (scan_en),
        .gated_clk (clk_low)
    );

    heq_clock_gate u_gate_high (
        .clk       (clk),
        .enable    (load_high),
        .scan_en   (scan_en),
        .gated_clk (clk_high)
    );

    always @(posedge clk_low) begin
        frame_low <= beat_data;
    end

    always @(posedge clk_high) begin
        frame_high <= beat_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= load_high;
        end
    end

    assign frame_samples = {frame_high, frame_low};

endmodule
