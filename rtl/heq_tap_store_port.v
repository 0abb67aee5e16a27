// Tap store and its single port: LMS write-back first, then the bank loader, then register access
module heq_tap_store_port #(
    parameter TAPS = 3
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               writeback_write,
    input  wire [7:0]         writeback_address,
    input  wire [TAPS*32-1:0] writeback_data,
    input  wire               load_read,
    input  wire [7:0]         load_address,
    input  wire               request_blocked,
    input  wire [4:0]         held_gain,
    input  wire               tap_request,
    input  wire               tap_write,
    input  wire [7:0]         tap_address,
    input  wire [127:0]       tap_write_data,
    output reg                request_pending,
    output wire               held_write,
    output wire               tap_done,
    output reg  [127:0]       read_data
);

    reg request_is_write;
    reg read_granted;
    reg read_granted_late;
    reg read_issued;

    // Register accesses wait while the loader or the write-back owns the port, and none is
    // performed in reset. The write-back comes in already masked by the reset of its own logic. TAP_ADDR and TAP_DATA are held by the register block until tap_done,
    // so only the direction is latched.
    wire grant = request_pending & ~request_blocked & ~reset;
    wire grant_write = grant & request_is_write;
    assign held_write = grant_write & (tap_address[7:3] == held_gain);

    always @(posedge clk) begin
        if (reset) begin
            request_pending <= 1'b0;
        end else if (tap_request) begin
            request_pending <= 1'b1;
        end else if (grant) begin
            request_pending <= 1'b0;
        end
        if (tap_request) begin
            request_is_write <= tap_write;
        end
    end

    // port mux
    wire         store_enable = writeback_write | load_read | grant;
    wire         store_write = writeback_write | grant_write;
    wire [7:0]   store_address = writeback_write ? writeback_address : load_read ? load_address : tap_address;
    wire [127:0] writeback_word;
    wire [127:0] store_write_data = writeback_write ? writeback_word : tap_write_data;
    wire [127:0] store_read_data;

    // unused tap fields are written as zero
    assign writeback_word[TAPS*32-1:0] = writeback_data;
    generate
        if (TAPS < 4) begin : g_unused
            assign writeback_word[127:TAPS*32] = {(128-TAPS*32){1'b0}};
        end
    endgenerate

    heq_sram_256x128 u_store (
        .clk        (clk),
        .enable     (store_enable),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .read_data  (store_read_data)
    );

    // The bank loader leaves reset before our request logic and reads through the same register,
    // so the read flag has no reset of its own. In reset no read is issued, so it clears anyway.
    always @(posedge clk) begin
        read_issued <= store_enable & ~store_write;
        if (reset) begin
            read_granted <= 1'b0;
            read_granted_late <= 1'b0;
        end else begin
            read_granted <= grant & ~request_is_write;
            read_granted_late <= read_granted;
        end
    end

    // read register, loaded only in the cycle after a read
    wire read_clk;

    heq_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_issued),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= store_read_data;
    end

    // A write is reported in the cycle whose edge writes the SRAM, so that a core reset right
    // after it cannot hide a write that was performed. A read is reported with its data.
    assign tap_done = grant_write | read_granted_late;

endmodule
