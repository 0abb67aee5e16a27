// ECO 1, set term of one band's saturation flag, built beside the combiner
// The combiner rounds a 19-bit difference d by adding 8 to a non-negative d and 7 to a negative
// one and shifting right by four, then saturates to 14 bits. The rounded value leaves the 14-bit
// range exactly when d >= 131,064 or d <= -131,080 (at the top, d + 8 wraps past 2^18 to a
// negative value that is clamped as well), so each value's clamp is two comparisons of its
// register with constants, a few gate levels from the register, where the patched RTL takes it
// from the end of the rounding adder. eco/clamp_check.sv compares the two over every 19-bit d.
// The inputs are the registers' QN nets, as the base's scan flops have no Q.
module heq_eco1_band #(
    parameter signed [18:0] HIGH = 19'sd131064,
    parameter signed [18:0] LOW  = -19'sd131080
) (
    input  wire [18:0] difference_i_n,
    input  wire [18:0] difference_q_n,
    input  wire        output_valid_n,
    output wire        set
);

    wire signed [18:0] difference_i = ~difference_i_n;
    wire signed [18:0] difference_q = ~difference_q_n;

    wire clamp_i = (difference_i >= HIGH) | (difference_i <= LOW);
    wire clamp_q = (difference_q >= HIGH) | (difference_q <= LOW);

    // The flag is set in the cycle of output_valid, in which the difference register still
    // holds the presented frame.
    assign set = ~output_valid_n & (clamp_i | clamp_q);

endmodule
