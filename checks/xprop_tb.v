`timescale 1ns/100fs

// Unknown control outputs of heq after both resets, from an unknown start state
module xprop_tb;

    // Clocks
    // axi_clk toggles on every core_clk rising edge, so its rising edges meet every other
    // core_clk rising edge.
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;

    always begin
        #0.4445;
        core_clk = 1'b1;
        axi_clk = ~axi_clk;
        #0.4445;
        core_clk = 1'b0;
    end

    // Inputs, every one defined from the start
    reg         core_rst_n = 1'b0;
    reg         axi_rst_n = 1'b0;
    reg  [47:0] adc_data = 48'd0;
    reg         adc_valid = 1'b0;
    reg  [11:0] awaddr = 12'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg         wvalid = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         arvalid = 1'b0;

    wire        chan_strobe;
    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;

    heq dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .chan_data     (),
        .chan_strobe   (chan_strobe),
        .agc_gain      (5'd3),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (4'hf),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (1'b1),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      ()
    );

    // Monitor
    // Every control output is sampled in the middle of each core_clk cycle once the
    // resets have been released, and the responses only while their valid is high.
    reg     checking = 1'b0;
    integer samples = 0;
    integer unknowns = 0;
    integer strobes = 0;

    task report_unknown(input [8*16-1:0] name, input [31:0] value);
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20)
                $display("%t: %0s is %0b", $realtime, name, value);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            samples = samples + 1;
            if (chan_strobe === 1'b1)
                strobes = strobes + 1;
            if (^chan_strobe === 1'bx)
                report_unknown("chan_strobe", chan_strobe);
            if (^awready === 1'bx)
                report_unknown("s_axi_awready", awready);
            if (^wready === 1'bx)
                report_unknown("s_axi_wready", wready);
            if (^bvalid === 1'bx)
                report_unknown("s_axi_bvalid", bvalid);
            if (^arready === 1'bx)
                report_unknown("s_axi_arready", arready);
            if (^rvalid === 1'bx)
                report_unknown("s_axi_rvalid", rvalid);
            if (bvalid === 1'b1 && ^bresp === 1'bx)
                report_unknown("s_axi_bresp", bresp);
            if (rvalid === 1'b1 && ^rresp === 1'bx)
                report_unknown("s_axi_rresp", rresp);
            if (rvalid === 1'b1 && ^rdata === 1'bx)
                report_unknown("s_axi_rdata", rdata);
        end
    end

    // AXI master
    // Inputs change 100 ps after an axi_clk rising edge, and outputs are read at the
    // core_clk falling edge just before the next one.
    integer failures = 0;
    integer reads = 0;
    integer waited;

    task axi_sample;
        begin
            @(negedge core_clk);
            while (axi_clk !== 1'b0)
                @(negedge core_clk);
        end
    endtask

    task axi_edge;
        begin
            @(posedge axi_clk);
            #0.1;
        end
    endtask

    task read_register(input [11:0] address);
        begin
            araddr = address;
            arvalid = 1'b1;
            waited = 0;
            axi_sample;
            while (arready !== 1'b1 && waited < 64) begin
                axi_sample;
                waited = waited + 1;
            end
            axi_edge;
            arvalid = 1'b0;
            if (waited == 64) begin
                $display("%t: no arready for a read of 0x%h", $realtime, address);
                failures = failures + 1;
            end else begin
                waited = 0;
                axi_sample;
                while (rvalid !== 1'b1 && waited < 64) begin
                    axi_sample;
                    waited = waited + 1;
                end
                if (waited == 64) begin
                    $display("%t: no rvalid for a read of 0x%h", $realtime, address);
                    failures = failures + 1;
                end else begin
                    $display("read 0x%h: rdata %h rresp %b", address, rdata, rresp);
                    reads = reads + 1;
                end
                axi_edge;
            end
        end
    endtask

    task write_register(input [11:0] address, input [31:0] value);
        begin
            awaddr = address;
            wdata = value;
            awvalid = 1'b1;
            wvalid = 1'b1;
            waited = 0;
            axi_sample;
            while (!(awready === 1'b1 && wready === 1'b1) && waited < 64) begin
                axi_sample;
                waited = waited + 1;
            end
            axi_edge;
            awvalid = 1'b0;
            wvalid = 1'b0;
            waited = 0;
            axi_sample;
            while (bvalid !== 1'b1 && waited < 64) begin
                axi_sample;
                waited = waited + 1;
            end
            if (waited == 64) begin
                $display("%t: no write response for 0x%h", $realtime, address);
                failures = failures + 1;
            end else begin
                $display("write 0x%h: bresp %b", address, bresp);
            end
            axi_edge;
        end
    endtask

    // Resets
    // Both pins are low from time zero for their minimum length, 8 core_clk and 4 axi_clk
    // rising edges, and rise together just after an aligned edge. The first read is
    // already waiting then, and ADC beats arrive from the same cycle on.
    integer edges;
    integer beats;

    initial begin
        $timeformat(-9, 3, " ns", 10);
        for (edges = 0; edges < 8; edges = edges + 1)
            @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        checking = 1'b1;

        read_register(12'h000);
        read_register(12'h004);
        read_register(12'h008);
        read_register(12'h010);
        write_register(12'h020, 32'h0000_005a);
        read_register(12'h020);
        read_register(12'h030);
        read_register(12'h040);
        read_register(12'h048);
        read_register(12'h100);
        read_register(12'h200);

        // The data path drains for longer than its depth before the end.
        for (edges = 0; edges < 40; edges = edges + 1)
            @(posedge core_clk);

        if (unknowns || failures)
            $display("xprop: FAIL, %0d unknown samples, %0d transfers without response", unknowns,
                     failures);
        else
            $display("xprop: PASS, %0d cycles checked, %0d reads, %0d strobes", samples, reads, strobes);
        $finish;
    end

    // ADC beats, 32 back to back
    initial begin
        @(posedge checking);
        for (beats = 0; beats < 32; beats = beats + 1) begin
            adc_valid = 1'b1;
            adc_data = {4{beats[11:0] * 12'd97}};
            @(posedge core_clk);
            #0.1;
        end
        adc_valid = 1'b0;
    end

    initial begin
        #10000;
        $display("xprop: FAIL, timeout");
        $finish;
    end

endmodule
