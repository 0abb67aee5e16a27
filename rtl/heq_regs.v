// Register map on core_clk and the core half of the register crossing. Each request from the AXI
// side is performed once, in one cycle for a register or through heq_adapt for a tap store or capture
// buffer access, and answered by a level response that we drop when the request falls. Our registers
// and the response register are reset by delayed copies of core_reset, so that every transfer the AXI
// side can still accept is performed and its answer is still seen.
// The sticky saturation flags of STATUS are kept here as well.
module heq_regs #(
    parameter TAPS = 3
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             access_reset,
    input  wire             response_reset,
    input  wire             start_hold,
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
    input  wire [15:0]      discard_count,

    // clamped bands of the output frame
    input  wire [3:0]       corrected_clamped
);

    localparam [31:0] IDENTIFIER = 32'h48455120 + TAPS;

    reg         request_seen;
    reg         tap_busy;
    reg         capture_busy;
    reg         abandoned;
    reg  [63:0] capture_data;
    reg  [3:0]  sat_flags;
    reg  [31:0] read_value;
    reg         mapped;

    // A handshake can still complete on edges 1 to 4 after core_rst_n falls (2 and 4, or 1 and 3, by
    // the phase of axi_clk), so each of these requests starts in its first cycle and is performed one
    // edge after its handshake, as without a reset. A tap store or capture access is done by cycle 8.
    // A register written there is cleared by access_reset afterwards.
    always @(posedge clk) begin
        request_seen <= request;
    end

    // address decode
    wire [11:0] offset = {request_address, 2'b00};
    wire        bin_selected = (offset[11:6] == 6'h04);
    wire [3:0]  bin_index = offset[5:2];
    wire [11:0] bin_entry = bin_list[12 * bin_index +: 12];

    // start of an access
    // While core_reset is high only a request in its first cycle may start, and none from cycle 5
    // until the response register leaves reset, or an answer could be lost and the AXI side would
    // wait for ever. A request that had to wait (behind an abandoned access) is left to the AXI side,
    // which ends it with SLVERR once the response register is in reset.
    wire idle = ~(tap_busy | capture_busy);
    wire fresh = request & ~request_seen;
    wire start = request & ~response & idle & ~start_hold & ~axi_reset & (fresh | ~reset);
    wire start_write = start & request_write;
    wire tap_command = start_write & (offset == 12'h024);
    wire tap_access = tap_command & (request_data[0] | request_data[1]);
    wire capture_command = start_write & (offset == 12'h044) & request_data[0];
    wire capture_access = capture_command & frozen;
    wire capture_refused = capture_command & ~frozen;
    wire immediate = start & ~tap_access & ~capture_access;
    wire [15:0] bin_write = (start_write & bin_selected) ? (16'd1 << bin_index) : 16'd0;

    // completion through heq_adapt
    // A store write reports tap_done in the cycle whose edge writes the SRAM, and never while its
    // request logic is in reset.
    wire tap_finish = tap_busy & tap_done & ~access_reset;
    wire capture_finish = capture_busy & capture_done & ~access_reset;
    wire abandon = abandoned | ~request | axi_reset;

    always @(posedge clk) begin
        if (access_reset) begin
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
        if (access_reset | start) begin
            abandoned <= 1'b0;
        end else if (~idle & (~request | axi_reset)) begin
            abandoned <= 1'b1;
        end
    end

    // requests to heq_adapt
    always @(posedge clk) begin
        if (access_reset) begin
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

    // saturation flags
    // The flags are on the free-running clock, so a clear or a core reset acts while no frame flows,
    // and a clamp in the cycle of a clear of its band wins, so that no clip is lost. A flag is set on
    // the edge that raises chan_strobe for its frame. When the core reset masks that strobe, the flag
    // stands for one cycle before the reset clears it, so STATUS reads the flags as 0 during reset.
    wire       command_write = start_write & (offset == 12'h00C);
    wire [3:0] sat_clear = {4{command_write}} & request_data[5:2];
    wire [3:0] sat_status = sat_flags & ~{4{reset}};

    always @(posedge clk) begin
        if (reset) begin
            sat_flags <= 4'd0;
        end else begin
            sat_flags <= corrected_clamped | (sat_flags & ~sat_clear);
        end
    end

    // read multiplexer
    always @* begin
        read_value = 32'd0;
        mapped = 1'b1;
        case (offset)
            12'h000: read_value = IDENTIFIER;
            12'h004: read_value = {20'd0, lms_step, 6'd0, freeze, lms_enable};
            12'h008: read_value = {4'd0, sat_status, 3'd0, agc_reg, 3'd0, held_gain, 3'd0, load_active, stale, pass_active, frozen, bank_valid};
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
        if (access_reset) begin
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
        if (access_reset) begin
            reload_command <= 1'b0;
            pass_command <= 1'b0;
        end else begin
            reload_command <= command_write & request_data[0];
            pass_command <= command_write & request_data[1];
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
                .enable    (tap_data_write[word] | tap_data_load | access_reset),
                .scan_en   (scan_en),
                .gated_clk (clk_tap_data[word])
            );

            reg [31:0] value;

            always @(posedge clk_tap_data[word]) begin
                if (access_reset) begin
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
        .enable    (capture_finish | access_reset),
        .scan_en   (scan_en),
        .gated_clk (clk_capture_data)
    );

    always @(posedge clk_capture_data) begin
        if (access_reset) begin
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
                .enable    (bin_write[bin] | access_reset),
                .scan_en   (scan_en),
                .gated_clk (clk_bin[bin])
            );

            reg [11:0] entry;

            always @(posedge clk_bin[bin]) begin
                if (access_reset) begin
                    entry <= 12'd0;
                end else begin
                    entry <= {request_data[31], request_data[10:0]};
                end
            end

            assign bin_list[12 * bin +: 12] = entry;
        end
    endgenerate

endmodule
