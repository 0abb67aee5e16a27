// AXI4-Lite slave on axi_clk and the AXI half of the register crossing. We take one transfer at a
// time with registered ready (a write with both AW and W waiting goes ahead of a read), then hold
// a level request towards the core side until its response comes back, and present that on B or R.
// Once the core's response register is in reset and has not answered, the transfer ends with SLVERR
// and no effect.
module heq_axi_slave (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         core_hold,
    input  wire         core_response_reset,

    // AXI4-Lite
    input  wire [11:2]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:2]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // crossing to the core side
    output reg          request,
    output reg          request_write,
    output reg  [11:2]  request_address,
    output reg  [31:0]  request_data,
    input  wire         response,
    input  wire         response_error,
    input  wire [31:0]  response_data
);

    reg         write_ready;
    reg         read_ready;
    reg         write_response;
    reg         read_response;
    reg         response_slverr;
    reg  [31:0] read_data;

    // accept
    // Ready is registered to meet the port budget, so a core reset that starts inside the ready cycle
    // cannot hold the transfer back. core_hold covers the core reset and the delayed resets behind
    // it, and the core side performs every transfer accepted before it rises.
    wire idle = ~(write_ready | read_ready | request | write_response | read_response);
    wire accept_allowed = idle & ~core_hold & ~response;
    wire write_waiting = s_axi_awvalid & s_axi_wvalid;
    wire write_accept = write_ready & write_waiting;
    wire read_accept = read_ready & s_axi_arvalid;

    always @(posedge clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= accept_allowed & write_waiting;
            read_ready <= accept_allowed & ~write_waiting & s_axi_arvalid;
        end
    end

    // request to the core side
    // The response is looked at before the reset of the core's response register, which comes after
    // the last answer that the core can give to an accepted transfer.
    wire response_taken = request & (response | core_response_reset);

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (write_accept | read_accept) begin
            request <= 1'b1;
        end else if (response_taken) begin
            request <= 1'b0;
        end
    end

    wire clk_request;

    heq_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (write_accept | read_accept),
        .scan_en   (scan_en),
        .gated_clk (clk_request)
    );

    always @(posedge clk_request) begin
        request_write <= write_accept;
        request_address <= write_accept ? s_axi_awaddr : s_axi_araddr;
        request_data <= s_axi_wdata;
    end

    // B and R
    always @(posedge clk) begin
        if (reset) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            response_slverr <= 1'b0;
        end else begin
            if (response_taken & request_write) begin
                write_response <= 1'b1;
            end else if (s_axi_bready) begin
                write_response <= 1'b0;
            end

            if (response_taken & ~request_write) begin
                read_response <= 1'b1;
            end else if (s_axi_rready) begin
                read_response <= 1'b0;
            end

            if (response_taken) begin
                response_slverr <= ~response | response_error;
            end
        end
    end

    wire clk_read_data;

    heq_clock_gate u_gate_read_data (
        .clk       (clk),
        .enable    ((response_taken & ~request_write) | reset),
        .scan_en   (scan_en),
        .gated_clk (clk_read_data)
    );

    always @(posedge clk_read_data) begin
        if (reset | ~response) begin
            read_data <= 32'd0;
        end else begin
            read_data <= response_data;
        end
    end

    // ports
    // The ready and valid flops are masked by our own reset so that they drop in the first reset cycle.
    assign s_axi_awready = write_ready & ~reset;
    assign s_axi_wready = write_ready & ~reset;
    assign s_axi_arready = read_ready & ~reset;
    assign s_axi_bvalid = write_response & ~reset;
    assign s_axi_rvalid = read_response & ~reset;
    assign s_axi_bresp = {response_slverr, 1'b0};
    assign s_axi_rresp = {response_slverr, 1'b0};
    assign s_axi_rdata = read_data;

endmodule
