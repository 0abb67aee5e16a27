// Frame delay held in a ring of DEPTH registers. A frame is written when write_valid is high and read
// when read_valid comes, which the pipeline raises a fixed number of cycles D later. Frames are at least
// two cycles apart, so DEPTH = ceil(D / 2) slots hold every frame in flight, and each slot loads once
// per DEPTH frames instead of every frame moving through D registers. The read is combinational, and a
// slot read in the cycle it is overwritten still gives the old frame.
module heq_frame_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_valid,
    output reg  [WIDTH-1:0] read_data
);

    integer i;

    // Slot pointers, one-hot
    reg [DEPTH-1:0] write_slot;
    reg [DEPTH-1:0] read_slot;

    always @(posedge clk) begin
        if (reset) begin
            write_slot <= {{DEPTH-1{1'b0}}, 1'b1};
            read_slot <= {{DEPTH-1{1'b0}}, 1'b1};
        end
        else begin
            if (write_valid)
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            if (read_valid)
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
    end

    // Slots
    wire [DEPTH*WIDTH-1:0] selected;

    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : slot
            wire            clk_slot;
            reg [WIDTH-1:0] word;

            heq_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid & write_slot[s]),
                .scan_en   (scan_en),
                .gated_clk (clk_slot)
            );

            always @(posedge clk_slot) begin
                word <= write_data;
            end

            assign selected[s*WIDTH +: WIDTH] = {WIDTH{read_slot[s]}} & word;
        end
    endgenerate

    // Read
    always @(*) begin
        read_data = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            read_data = read_data | selected[i*WIDTH +: WIDTH];
        end
    end

endmodule
