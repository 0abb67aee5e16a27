// ECO 1, the four sticky saturation flags, their clear and the register reads, built beside the
// register block
// A flag is set by its band's set term, cleared by its COMMAND bit [5:2] and by a core reset,
// and read in STATUS [27:24], where it reads 0 during a core reset. The ID version field reads
// 2: bit 4 of the ID is cleared here, and bit 5 is set by one gate that the ECO stage puts into
// the base's read multiplexer. Every input is a net of the base: the registers' QN nets, the
// inverse of start_write, the inverse decodes of ID, STATUS and COMMAND, and the read data bits
// ahead of their response registers, which the outputs then drive.
module heq_eco1_flags (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [3:0] set,
    input  wire       start_write_n,
    input  wire       id_n,
    input  wire       status_n,
    input  wire       command_n,
    input  wire [3:0] request_data_n,
    input  wire [3:0] read_status,
    input  wire       read_version,
    output wire [3:0] read_status_eco,
    output wire       read_version_eco
);

    reg [3:0] sat_flags;

    wire       command_write = ~start_write_n & ~command_n;
    wire [3:0] clear = {4{command_write}} & ~request_data_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            sat_flags <= 4'd0;
        end else begin
            sat_flags <= set | (sat_flags & ~clear);
        end
    end

    assign read_status_eco = read_status | ({4{~status_n & reset_n}} & sat_flags);
    assign read_version_eco = read_version & id_n;

endmodule
