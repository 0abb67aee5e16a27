// Delayed copies of the core reset for the register crossing. The AXI side stops accepting when it
// sees core_reset, but its ready outputs are registered, so a handshake can still complete on edge 4
// after core_rst_n falls (core_reset rises on edge 2). Every transfer accepted up to then is done by
// cycle 8, so the logic that performs one leaves operation in steps: heq_adapt's state, then the
// access paths and the register block, then the response register. The AXI side accepts nothing
// until the last of them has left reset.
module heq_reset_delay (
    input  wire clk,
    input  wire reset,
    output wire adapt_reset,
    output wire access_reset,
    output wire response_reset,
    output wire start_hold,
    output wire slave_hold
);

    reg [8:1] delayed;

    always @(posedge clk) begin
        delayed <= {delayed[7:1], reset};
    end

    // STATUS, PASS_COUNT and CAP_CMD's frozen test read the state of cycle 4 at the latest
    assign adapt_reset = delayed[2];

    // tap store and capture buffer requests and the registers, after the last done in cycle 8
    assign access_reset = delayed[7];

    // response register, after the AXI side has seen the last answer
    assign response_reset = delayed[8];

    // no access starts from cycle 5 until the response register leaves reset
    assign start_hold = |delayed[8:3];

    assign slave_hold = reset | (|delayed[8:1]);

endmodule
