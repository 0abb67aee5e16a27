// Register map on core_clk and the core half of the register crossing. Each request from the AXI
// side is performed once, in one cycle for a register or through heq_adapt for a tap store or capture
// buffer access, and answered by a level response that we drop when the request falls. Our own reset
// trails core_reset by three cycles, so that every transfer the AXI side can still accept is
// performed, and the response registers trail it by two more, so that the last answer is still seen.
module heq_regs #(
    parameter TAPS = 3
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             axi_reset,

    // crossing from the AXI side
    input  wire             request,
    input  wire             request_write,
    input  wire [11:2]      request_address,
    input  wire [31:0]      request_data,
    output reg              response,
    output reg              response_error,
    output reg  [31:0]      response_data,

    // control and commands
    output reg              lms_enable,
    output reg              freeze,
    output reg  [3:0]       lms_step,
    output wire [16*12-1:0] bin_list,
    output reg              reload_command,
    output reg              pass_command,

    // tap store access
    output reg              tap_request,
    output reg              tap_write,
    output reg  [7:0]       tap_address,
    output wire [127:0]     tap_write_data,
    input  wire             tap_done,
    input  wire [127:0]     tap_read_data,

    // capture buffer read
    output reg              capture_request,
    output reg  [9:0]       capture_address,
    input  wire             capture_done,
    input  wire [63:0]      capture_read_data,

    // status
    input  wire             bank_valid,
    input  wire             frozen,
    input  wire             pass_active,
    input  wire             stale,
    input  wire             load_active,
    input  wire [4:0]       held_gain,
    input  wire [4:0]       agc_reg,
    input  wire [15:0]      pass_count,
    input  wire [15:0]      discard_count
);

    localparam [31:0] IDENTIFIER = 32'h48455110 + TAPS;

    reg  [4:0]  reset_delay;
    reg         request_seen;
    reg         tap_busy;
    reg         capture_busy;
    reg         abandoned;
    reg  [63:0] capture_data;
    reg  [31:0] read_value;
    reg         mapped;

    // delayed resets
    // The AXI side stops raising ready when it sees core_reset, but ready is registered, so a handshake
    // can still complete on core edges 1 to 4 after core_rst_n falls (2 and 4, or 1 and 3, by the phase
    // of axi_clk). core_reset rises on edge 2, and request_reset three edges later, so each of these
    // requests starts in its first cycle and is performed one edge after its handshake.
    //
    //   handshake on edge          1      2      3      4
    //   performed on edge          2      3      4      5
    //   register access            answered as without a reset
    //   TAP_CMD or CAP_CMD access  SLVERR, no effect
    //
    // A register written there is cleared by request_reset right after. A tap store or capture access
    // goes to heq_adapt, which is already in reset and never reports it done, so the AXI side finds no
    // response and the core in reset.
    always @(posedge clk) begin
        reset_delay <= {reset_delay[3:0], reset};
        request_seen <= request;
    end

    wire request_reset = reset_delay[2];
    wire response_reset = reset_delay[4];

    // address decode
    wire [11:0] offset = {request_address, 2'b00};
    wire        bin_selected = (offset[11:6] == 6'h04);
    wire [3:0]  bin_index = offset[5:2];
    wire [11:0] bin_entry = bin_list[12 * bin_index +: 12];

    // start of an access
    // Nothing starts while the response registers are in reset or enter it next cycle, or an answer
    // given there would be lost and the AXI side would wait for ever. While core_reset is high only a
    // request in its first cycle may start. The AXI side raised it on its own edge, so the answer
    // comes before its next look at core_reset. A request that had to wait (behind an abandoned access,
    // or for the end of a reset) could be performed on an axi_clk edge at which the AXI side already
    // takes it for SLVERR.
    wire idle = ~(tap_busy | capture_busy);
    wire fresh = request & ~request_seen;
    wire out_of_reset = ~(request_reset | reset_delay[3] | response_reset);
    wire start = request & ~response & idle & out_of_reset & ~axi_reset & (fresh | ~reset);
    wire start_write = start & request_write;
    wire tap_command = start_write & (offset == 12'h024);
    wire tap_access = tap_command & (request_data[0] | request_data[1]);
    wire capture_command = start_write & (offset == 12'h044) & request_data[0];
    wire capture_access = capture_command & frozen;
    wire capture_refused = capture_command & ~frozen;
    wire immediate = start & ~tap_access & ~capture_access;
    wire [15:0] bin_write = (start_write & bin_selected) ? (16'd1 << bin_index) : 16'd0;

    // completion through heq_adapt
    // A store write must report tap_done in the cycle whose edge writes the SRAM, and never in the
    // reset of heq_adapt (core_reset). A later done would be lost to a core reset that follows the
    // write, which then answers SLVERR.
    wire tap_finish = tap_busy & tap_done & ~reset;
    wire capture_finish = capture_busy & capture_done & ~reset;
    wire abandon = abandoned | ~request | axi_reset;

    always @(posedge clk) begin
        if (request_reset) begin
            tap_busy <= 1'b0;
            capture_busy <= 1'b0;
        end else begin
            if (tap_access) begin
                tap_busy <= 1'b1;
            end else if (tap_done) begin
                tap_busy <= 1'b0;
            end

            if (capture_access) begin
                capture_busy <= 1'b1;
            end else if (capture_done) begin
                capture_busy <= 1'b0;
            end
        end
    end

    // An AXI reset during a store or capture access drops the request. The access still finishes
    // in heq_adapt, but its answer is withheld so that it cannot be taken for the next request.
    always @(posedge clk) begin
        if (request_reset | start) begin
            abandoned <= 1'b0;
        end else if (~idle & (~request | axi_reset)) begin
            abandoned <= 1'b1;
        end
    end

    // requests to heq_adapt
    always @(posedge clk) begin
        if (request_reset) begin
            tap_request <= 1'b0;
            tap_write <= 1'b0;
            capture_request <= 1'b0;
        end else begin
            tap_request <= tap_access;
            capture_request <= capture_access;
            if (tap_access) begin
                tap_write <= request_data[0];
            end
        end
    end

    // read multiplexer
    always @* begin
        read_value = 32'd0;
        mapped = 1'b1;
        case (offset)
            12'h000: read_value = IDENTIFIER;
            12'h004: read_value = {20'd0, lms_step, 6'd0, freeze, lms_enable};
            12'h008: read_value = {11'd0, agc_reg, 3'd0, held_gain, 3'd0, load_active, stale, pass_active, frozen, bank_valid};
            12'h00C: read_value = 32'd0;
            12'h010: read_value = {discard_count, pass_count};
            12'h020: read_value = {24'd0, tap_address};
            12'h024: read_value = 32'd0;
            12'h030: read_value = tap_write_data[31:0];
            12'h034: read_value = tap_write_data[63:32];
            12'h038: read_value = tap_write_data[95:64];
            12'h03C: read_value = tap_write_data[127:96];
            12'h040: read_value = {22'd0, capture_address};
            12'h044: read_value = 32'd0;
            12'h048: read_value = capture_data[31:0];
            12'h04C: read_value = capture_data[63:32];
            default: begin
                if (bin_selected) begin
                    read_value = {bin_entry[11], 20'd0, bin_entry[10:0]};
                end else begin
                    mapped = 1'b0;
                end
            end
        endcase
    end

    // response
    always @(posedge clk) begin
        if (response_reset) begin
            response <= 1'b0;
        end else if (response & ~request) begin
            response <= 1'b0;
        end else if (immediate) begin
            response <= 1'b1;
            response_error <= ~mapped | capture_refused;
        end else if ((tap_finish | capture_finish) & ~abandon) begin
            response <= 1'b1;
            response_error <= 1'b0;
        end
    end

    wire clk_response;

    heq_clock_gate u_gate_response (
        .clk       (clk),
        .enable    (immediate),
        .scan_en   (scan_en),
        .gated_clk (clk_response)
    );

    always @(posedge clk_response) begin
        response_data <= read_value;
    end

    // control registers
    always @(posedge clk) begin
        if (request_reset) begin
            lms_enable <= 1'b0;
            freeze <= 1'b0;
            lms_step <= 4'd0;
            tap_address <= 8'd0;
            capture_address <= 10'd0;
        end else begin
            if (start_write & (offset == 12'h004)) begin
                lms_enable <= request_data[0];
                freeze <= request_data[1];
                lms_step <= request_data[11:8];
            end

            if (start_write & (offset == 12'h020)) begin
                tap_address <= request_data[7:0];
            end

            if (start_write & (offset == 12'h040)) begin
                capture_address <= request_data[9:0];
            end
        end
    end

    // commands
    always @(posedge clk) begin
        if (request_reset) begin
            reload_command <= 1'b0;
            pass_command <= 1'b0;
        end else begin
            reload_command <= start_write & (offset == 12'h00C) & request_data[0];
            pass_command <= start_write & (offset == 12'h00C) & request_data[1];
        end
    end

    // tap data
    wire       tap_data_load = tap_finish & ~tap_write;
    wire [3:0] tap_data_write;
    wire [3:0] clk_tap_data;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : tap_data
            assign tap_data_write[word] = start_write & (offset == 12'h030 + 4 * word);

            heq_clock_gate u_gate (
                .clk       (clk),
                .enable    (tap_data_write[word] | tap_data_load | request_reset),
                .scan_en   (scan_en),
                .gated_clk (clk_tap_data[word])
            );

            reg [31:0] value;

            always @(posedge clk_tap_data[word]) begin
                if (request_reset) begin
                    value <= 32'd0;
                end else if (tap_data_load) begin
                    value <= tap_read_data[32 * word +: 32];
                end else begin
                    value <= request_data;
                end
            end

            assign tap_write_data[32 * word +: 32] = value;
        end
    endgenerate

    // capture data
    wire clk_capture_data;

    heq_clock_gate u_gate_capture_data (
        .clk       (clk),
        .enable    (capture_finish | request_reset),
        .scan_en   (scan_en),
        .gated_clk (clk_capture_data)
    );

    always @(posedge clk_capture_data) begin
        if (request_reset) begin
            capture_data <= 64'd0;
        end else begin
            capture_data <= capture_read_data;
        end
    end

    // bin list
    wire [15:0] clk_bin;

    genvar bin;
    generate
        for (bin = 0; bin < 16; bin = bin + 1) begin : bin_entries
            heq_clock_gate u_gate (
                .clk       (clk),
                .enable    (bin_write[bin] | request_reset),
                .scan_en   (scan_en),
                .gated_clk (clk_bin[bin])
            );

            reg [11:0] entry;

            always @(posedge clk_bin[bin]) begin
                if (request_reset) begin
                    entry <= 12'd0;
                end else begin
                    entry <= {request_data[31], request_data[10:0]};
                end
            end

            assign bin_list[12 * bin +: 12] = entry;
        end
    endgenerate

endmodule
