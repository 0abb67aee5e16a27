// The band term of ECO 1 against the combiner's clamp, over every 19-bit difference
// The reference is the patched combiner's requantize step: round by adding 7 and, for a
// non-negative value, 1 more, keep bits 18:4 and clamp outside -8192..8191. Each difference is
// presented as I and as Q, with output_valid high and then low.
module clamp_check #(
    parameter signed [18:0] HIGH = 19'sd131064,
    parameter signed [18:0] LOW  = -19'sd131080
);

    logic [18:0] difference;
    logic        output_valid_n;
    logic        set_i;
    logic        set_q;

    heq_eco1_band #(.HIGH(HIGH), .LOW(LOW)) u_band_i (
        .difference_i_n (~difference),
        .difference_q_n (~19'd0),
        .output_valid_n (output_valid_n),
        .set            (set_i)
    );

    heq_eco1_band #(.HIGH(HIGH), .LOW(LOW)) u_band_q (
        .difference_i_n (~19'd0),
        .difference_q_n (~difference),
        .output_valid_n (output_valid_n),
        .set            (set_q)
    );

    function automatic logic clamped(input logic [18:0] value);
        logic [18:0] biased;
        logic signed [14:0] rounded;
        biased = value + 19'd7 + {18'd0, ~value[18]};
        rounded = biased[18:4];
        return (rounded > 15'sd8191) | (rounded < -15'sd8192);
    endfunction

    initial begin
        int mismatches;
        int clamps;

        mismatches = 0;
        clamps = 0;
        for (int value = 0; value < (1 << 19); value++) begin
            difference = 19'(value);
            output_valid_n = 1'b0;
            #1;
            if (clamped(difference)) clamps++;
            if (set_i !== clamped(difference) || set_q !== clamped(difference)) begin
                if (mismatches < 8)
                    $display("mismatch: difference %0d, clamp %b, band term %b (I) %b (Q)", $signed(difference),
                             clamped(difference), set_i, set_q);
                mismatches++;
            end
            output_valid_n = 1'b1;
            #1;
            if (set_i !== 1'b0 || set_q !== 1'b0) begin
                if (mismatches < 8)
                    $display("mismatch: difference %0d sets the flag without output_valid", $signed(difference));
                mismatches++;
            end
        end
        $display("clamp_check: %0d differences, %0d clamped, %0d mismatches (HIGH %0d, LOW %0d)", 1 << 19, clamps,
                 mismatches, HIGH, LOW);
        if (mismatches != 0) $fatal(1, "clamp_check: FAIL");
        $display("clamp_check: PASS");
        $finish;
    end

endmodule
