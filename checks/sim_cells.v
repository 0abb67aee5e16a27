// Simulation wrappers around the platform's cell models
`timescale 1ns/1ps

// Flops with a clock-to-output delay
// The platform's flop models switch in zero time, so a flop whose clock passes one more
// gate or buffer would already see its neighbour's new value at the same edge. Each
// output is held back 10 ps, which keeps every capture on the old value.
module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
    wire state;
    SDFHx1_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
    wire state;
    SDFHx2_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
    wire state;
    SDFHx3_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
    wire state;
    SDFHx4_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module DFFHQNx1_delayed (output QN, input D, CLK);
    wire state;
    DFFHQNx1_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module DFFHQNx2_delayed (output QN, input D, CLK);
    wire state;
    DFFHQNx2_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

module DFFHQNx3_delayed (output QN, input D, CLK);
    wire state;
    DFFHQNx3_ASAP7_75t_R model (.QN(state), .D(D), .CLK(CLK));
    assign #0.01 QN = state;
endmodule

// Clock gate of the RTL
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
    ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
