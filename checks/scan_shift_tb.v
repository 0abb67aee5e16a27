`timescale 1ns/1ps

// Scan shift through every chain of the heq netlist
module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 8192;
    localparam WINDOW = 128;

    // Both clocks shift at 5 ns, in phase. No chain crosses between them.
    reg clk = 1'b0;
    always #2.5 clk = ~clk;

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Functional inputs are held at defined values, and every clock gate is open while
    // scan_en is high.
    heq dut (
        .core_clk      (clk),
        .axi_clk       (clk),
        .core_rst_n    (1'b1),
        .axi_rst_n     (1'b1),
        .adc_data      (48'd0),
        .adc_valid     (1'b0),
        .chan_data     (),
        .chan_strobe   (),
        .agc_gain      (5'd0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Expected chain lengths, one decimal line a chain
    reg [1023:0] lengths_file;
    integer expected [0:CHAINS-1];
    integer longest;
    integer file;
    integer chain;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("scan shift: FAIL, no +lengths= file");
            $finish;
        end
        file = $fopen(lengths_file, "r");
        if (file == 0) begin
            $display("scan shift: FAIL, cannot open %0s", lengths_file);
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ($fscanf(file, "%d", expected[chain]) != 1) begin
                $display("scan shift: FAIL, %0s lists fewer than %0d chains", lengths_file, CHAINS);
                $finish;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        $fclose(file);
    end

    // Shift
    // Each chain's scan_in toggles at random, on one cycle in 16 on average, so that the
    // logic behind the flops stays quiet and the run stays short. The new bit is driven
    // after the falling edge and every scan_out is sampled 1 ns before the rising edge. A
    // chain of n flops then shows at cycle k the bit of cycle k - n, inverted when n is odd.
    reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
    integer cycles;
    integer cycle;
    integer seed;
    reg [63:0] random;

    // Shift comparison
    integer shift;
    integer inverted;
    integer found_shift;
    integer found_inverted;
    integer index;
    reg matched;
    integer failures;

    initial begin
        #0.1;
        cycles = longest + 2 * WINDOW;
        if (cycles > MAX_CYCLES) begin
            $display("scan shift: FAIL, a chain of %0d flops needs more than %0d cycles", longest,
                     MAX_CYCLES);
            $finish;
        end
        seed = 20250601;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            random = {$random(seed), $random(seed)};
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (random[4*chain +: 4] == 4'd0)
                    scan_in[chain] = ~scan_in[chain];
            #1.5;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sent[chain][cycle] = scan_in[chain];
                seen[chain][cycle] = scan_out[chain];
            end
        end

        // Length and inversion found on each chain
        // The smallest shift at which scan_out repeats scan_in, straight or inverted, over
        // at least WINDOW cycles is the chain's length. An unknown bit matches nothing.
        failures = 0;
        $display("chain  expected  found  inverted  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found_shift = -1;
            found_inverted = 0;
            for (shift = 0; shift <= cycles - WINDOW && found_shift < 0; shift = shift + 1) begin
                for (inverted = 0; inverted < 2 && found_shift < 0; inverted = inverted + 1) begin
                    matched = 1'b1;
                    for (index = shift; index < cycles && matched; index = index + 1)
                        matched = (seen[chain][index] === (sent[chain][index - shift] ^ inverted[0]));
                    if (matched) begin
                        found_shift = shift;
                        found_inverted = inverted;
                    end
                end
            end

            if (found_shift == expected[chain] && found_inverted == expected[chain] % 2) begin
                $display("%5d  %8d  %5d  %8s  ok", chain, expected[chain], found_shift,
                         found_inverted ? "yes" : "no");
            end else if (found_shift < 0) begin
                $display("%5d  %8d  %5s  %8s  FAIL", chain, expected[chain], "none", "-");
                failures = failures + 1;
            end else begin
                $display("%5d  %8d  %5d  %8s  FAIL", chain, expected[chain], found_shift,
                         found_inverted ? "yes" : "no");
                failures = failures + 1;
            end
        end

        if (failures)
            $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
        else
            $display("scan shift: PASS, %0d chains over %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
