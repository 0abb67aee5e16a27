// Capture buffers, one per band, and their shared read register
module heq_capture_buffers (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         pass_running,
    input  wire         capture_write,
    input  wire [7:0]   capture_index,
    input  wire [223:0] capture_data,
    input  wire         lms_read,
    input  wire [7:0]   lms_address,
    input  wire [1:0]   lms_error_band,
    input  wire [1:0]   lms_basis_band,
    input  wire         capture_request,
    input  wire [9:0]   capture_address,
    output wire         capture_done,
    output wire [63:0]  capture_read_data,
    output reg  [23:0]  error_word,
    output reg  [15:0]  square_word,
    output reg  [15:0]  cube_word
);

    reg       request_pending;
    reg       granted;
    reg       granted_late;
    reg       read_issued;
    reg [1:0] error_select;
    reg [1:0] basis_select;

    // Register reads are served only between passes, which the frozen state guarantees.
    // CAP_ADDR is held by the register block until capture_done.
    wire grant = request_pending & ~pass_running & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            request_pending <= 1'b0;
        end else if (capture_request) begin
            request_pending <= 1'b1;
        end else if (grant) begin
            request_pending <= 1'b0;
        end
    end

    // port mux, same address into all four buffers
    wire       read_any = lms_read | grant;
    wire [1:0] error_band = lms_read ? lms_error_band : capture_address[9:8];
    wire [1:0] basis_band = lms_read ? lms_basis_band : capture_address[9:8];
    wire [7:0] address = capture_write ? capture_index : lms_read ? lms_address : capture_address[7:0];
    wire [255:0] buffer_data;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_buffer
            wire selected = read_any & (error_band == b | basis_band == b);

            heq_sram_256x64 u_buffer (
                .clk        (clk),
                .enable     (capture_write | selected),
                .write      (capture_write),
                .address    (address),
                .write_data ({8'd0, capture_data[56*b +: 56]}),
                .read_data  (buffer_data[64*b +: 64])
            );
        end
    endgenerate

    // The LMS engine leaves reset before our request logic, so the read flag has no reset of its
    // own. In reset no read is issued, so it clears anyway.
    always @(posedge clk) begin
        read_issued <= read_any;
        if (reset) begin
            granted <= 1'b0;
            granted_late <= 1'b0;
        end else begin
            granted <= grant;
            granted_late <= granted;
        end
        error_select <= error_band;
        basis_select <= basis_band;
    end

    // read register, loaded only in the cycle after a read
    wire       read_clk;
    reg [23:0] error_field;
    reg [31:0] basis_field;

    always @(*) begin
        case (error_select)
            2'd0: error_field = buffer_data[55:32];
            2'd1: error_field = buffer_data[119:96];
            2'd2: error_field = buffer_data[183:160];
            default: error_field = buffer_data[247:224];
        endcase
        case (basis_select)
            2'd0: basis_field = buffer_data[31:0];
            2'd1: basis_field = buffer_data[95:64];
            2'd2: basis_field = buffer_data[159:128];
            default: basis_field = buffer_data[223:192];
        endcase
    end

    heq_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_issued),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        error_word <= error_field;
        square_word <= basis_field[31:16];
        cube_word <= basis_field[15:0];
    end

    assign capture_done = granted_late;
    assign capture_read_data = {8'd0, error_word, square_word, cube_word};

endmodule
