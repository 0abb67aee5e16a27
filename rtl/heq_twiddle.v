// Twiddle pair round(1024 cos), round(1024 sin) of 2 pi angle / 256
module heq_twiddle (
    input  wire [7:0]         angle,
    output reg  signed [11:0] cosine,
    output reg  signed [11:0] sine
);

    wire [5:0]  offset = angle[5:0];
    wire [10:0] near_value;
    wire [10:0] far_value;

    heq_sine_table u_near (
        .index ({1'b0, offset}),
        .value (near_value)
    );

    heq_sine_table u_far (
        .index (7'd64 - {1'b0, offset}),
        .value (far_value)
    );

    wire signed [11:0] near = {1'b0, near_value};
    wire signed [11:0] far = {1'b0, far_value};

    // quadrant folding
    always @(*) begin
        case (angle[7:6])
            2'd0: begin
                cosine = far;
                sine = near;
            end
            2'd1: begin
                cosine = -near;
                sine = far;
            end
            2'd2: begin
                cosine = -far;
                sine = -near;
            end
            default: begin
                cosine = near;
                sine = -far;
            end
        endcase
    end

endmodule
