`timescale 1ns/1ps

// Top-level testbench of heq, checked against the model's vectors in tests/cases
module heq_tb;

    // Register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_STATUS     = 12'h008;
    localparam logic [11:0] ADDR_COMMAND    = 12'h00C;
    localparam logic [11:0] ADDR_PASS_COUNT = 12'h010;
    localparam logic [11:0] ADDR_TAP_ADDR   = 12'h020;
    localparam logic [11:0] ADDR_TAP_CMD    = 12'h024;
    localparam logic [11:0] ADDR_TAP_DATA0  = 12'h030;
    localparam logic [11:0] ADDR_CAP_ADDR   = 12'h040;
    localparam logic [11:0] ADDR_CAP_CMD    = 12'h044;
    localparam logic [11:0] ADDR_CAP_DATA0  = 12'h048;
    localparam logic [11:0] ADDR_CAP_DATA1  = 12'h04C;
    localparam logic [11:0] ADDR_BIN0       = 12'h100;

    // Register fields
    localparam logic [31:0] CTRL_LMS_ENABLE    = 32'h1;
    localparam logic [31:0] CTRL_FREEZE        = 32'h2;
    localparam logic [31:0] STATUS_BANK_VALID  = 32'h01;
    localparam logic [31:0] STATUS_FROZEN      = 32'h02;
    localparam logic [31:0] STATUS_PASS_ACTIVE = 32'h04;
    localparam logic [31:0] STATUS_STALE       = 32'h08;
    localparam logic [31:0] STATUS_LOAD_ACTIVE = 32'h10;
    localparam logic [31:0] STATUS_HELD_GAIN   = 32'h1F00;
    localparam logic [31:0] STATUS_AGC_REG     = 32'h1F_0000;
    localparam logic [31:0] STATUS_SAT         = 32'h0F00_0000;
    localparam logic [31:0] COMMAND_RELOAD     = 32'h1;
    localparam logic [31:0] COMMAND_PASS       = 32'h2;
    localparam logic [31:0] COMMAND_CLEAR_ALL  = 32'h3C;
    localparam int          COMMAND_CLEAR_SHIFT = 2;
    localparam logic [31:0] TAP_CMD_WRITE      = 32'h1;
    localparam logic [31:0] TAP_CMD_READ       = 32'h2;
    localparam logic [31:0] ID_BASE            = 32'h4845_5120;

    // AXI responses, and the bench's own outcomes of a transfer
    localparam int OKAY      = 0;
    localparam int SLVERR    = 2;
    localparam int ABORTED   = -1;
    localparam int TIMED_OUT = -2;

    // Tap sets, capture images and bin lists, numbered as in model/gen_cases.py
    localparam int SET_ZERO        = 0;
    localparam int SET_A           = 1;
    localparam int SET_B           = 2;
    localparam int SET_C           = 3;
    localparam int SET_A_PASS      = 4;
    localparam int SET_A_WORD      = 5;
    localparam int SET_A_PASS_WORD = 6;
    localparam int SET_W           = 7;
    localparam int SET_L0          = 8;
    localparam int SET_FULL        = 13;
    localparam int SET_COUNT       = 14;
    localparam int CAPTURE_A       = 0;
    localparam int CAPTURE_L0      = 1;
    localparam int CAPTURE_COUNT   = 6;
    localparam int BINS_NONE       = 0;
    localparam int BINS_WRITEBACK  = 1;
    localparam int BINS_LMS        = 2;
    localparam int BINS_FULL       = 3;
    localparam int WORKLOAD_FRAMES = 4096;

    // Gain indices of the banks the tests use
    localparam int GAIN_A       = 5;
    localparam int GAIN_B       = 9;
    localparam int GAIN_C       = 0;
    localparam int GAIN_LMS     = 12;
    localparam int GAIN_W       = 17;
    localparam int GAIN_SCRATCH = 20;
    localparam int GAIN_ZERO    = 31;
    localparam int GAIN_A_NEXT  = GAIN_A + 1;

    // Stream sources
    localparam int SOURCE_BLOCK    = 0;
    localparam int SOURCE_WORKLOAD = 1;
    localparam int SOURCE_EXTREME  = 2;

    // Limits in core cycles
    localparam int LATENCY_LIMIT = 28;
    localparam int DRAIN_LIMIT   = 64;
    localparam int SETTLE_CYCLES = 40;
    localparam int AXI_TIMEOUT   = 600;
    localparam int PASS_LIMIT    = 9000;
    localparam int PASS_WINDOW   = 800;
    localparam int CORE_RESET_MIN = 8;
    localparam int AXI_RESET_MIN  = 8;

    // Timed pass against a tap write into the held bank, in core cycles from a handshake edge. A register
    // write is performed on edge 1, so the timer counts 0 in cycle 1 and the first pass falls due at
    // count 16383. A TAP_CMD write with the store port free is performed in cycle 2. A write performed
    // up to the due cycle skips the pass, and a later one discards it.
    localparam int REGISTER_WRITE_EDGE = 1;
    localparam int PASS_INTERVAL       = 16384;
    localparam int FIRST_DUE_CYCLE     = REGISTER_WRITE_EDGE + PASS_INTERVAL - 1;
    localparam int TAP_WRITE_CYCLE     = 2;
    localparam int SWEEP_FIRST         = -4;
    localparam int SWEEP_LAST          = 6;
    localparam int PASS_SKIPPED        = 0;
    localparam int PASS_DISCARDED      = 1;

    // The combiner cannot clamp at TAPS 2. Band samples stay within 7,612 and each branch output within
    // 4,064, so every corrected value stays within 8,120 and the saturation flags must read 0.
    localparam int CLAMP_FREE_TAPS = 2;
    localparam int CORRECTED_BOUND = 8120;
    localparam int SAMPLE_HIGH     = 2047;
    localparam int SAMPLE_LOW      = -2048;

    // Last core edge after core_rst_n falls on which an AXI handshake may complete: two edges of
    // synchronizer and two for the registered ready. The core performs what is accepted up to there.
    // After core_rst_n rises the AXI side waits until the last delayed copy of core_reset has ended and
    // its registered ready has risen, so FIRST_ACCEPT_EDGE is the first edge that may take a handshake.
    localparam int LAST_ACCEPT_EDGE  = 4;
    localparam int FIRST_ACCEPT_EDGE = 13;

    // TAP_CMD read against agc_gain changing every TOGGLE_PERIOD cycles, so that no bank load ever
    // completes. The limit on its answer, counted from its handshake, allows for the rest of one load and
    // the crossing.
    localparam int TOGGLE_PERIOD         = 6;
    localparam int TOGGLE_HANDSHAKE      = 50;
    localparam int TOGGLE_RESPONSE_LIMIT = 40;

    // TAP_CMD write against a load that stops for it, in cycles from the write's handshake. The load
    // begins in cycle 0, so it still runs in cycle 7, when it reads its eighth word.
    localparam int LOAD_STOP_FIRST = 2;
    localparam int LOAD_STOP_LAST  = 7;

    // Ports
    logic         core_clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;
    logic [47:0]  adc_data = '0;
    logic         adc_valid = 1'b0;
    wire  [111:0] chan_data;
    wire          chan_strobe;
    logic [4:0]   agc_gain = '0;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    wire          s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    heq dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .chan_data     (chan_data),
        .chan_strobe   (chan_strobe),
        .agc_gain      (agc_gain),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run settings
    string  test_name = "workload";
    real    period_ns = 0.889;
    int     axi_phase = 0;
    int     seed = 1;
    longint cycle = 0;
    longint watchdog_cycles = 100000;
    int     errors = 0;

    // Vectors
    logic [31:0]  config_words   [0:7];
    logic [47:0]  block_in       [0:511];
    logic [111:0] block_out      [0:SET_COUNT*512-1];
    logic [127:0] tap_words      [0:SET_COUNT*8-1];
    logic [63:0]  capture_words  [0:CAPTURE_COUNT*1024-1];
    logic [31:0]  bin_lists      [0:63];
    logic [31:0]  residual_checks[0:5];
    logic [47:0]  workload_in    [0:2*WORKLOAD_FRAMES-1];
    logic [111:0] workload_out   [0:WORKLOAD_FRAMES-1];
    int           taps = 0;

    // Strongest frames of each band, I and Q, high and low, built by the bench
    localparam int EXTREME_CASES  = 16;
    localparam int EXTREME_FRAMES = 8 * EXTREME_CASES;

    logic [47:0]  extreme_in     [0:2*EXTREME_FRAMES-1];
    logic [111:0] extreme_out    [0:EXTREME_FRAMES-1];
    logic [127:0] extreme_words  [0:8*EXTREME_CASES-1];
    int           extreme_base = 0;

    // Prototype filter and transform twiddles of the analysis bank, as listed in the plan
    localparam int PROTOTYPE [0:63] = '{
            0,   -2,   -5,   -9,  -13,  -15,  -13,   -6,    7,   26,   48,   69,   83,   84,   67,   28,
          -33, -109, -191, -263, -307, -304, -238,  -98,  117,  399,  730, 1082, 1422, 1716, 1932, 2047,
         2047, 1932, 1716, 1422, 1082,  730,  399,  117,  -98, -238, -304, -307, -263, -191, -109,  -33,
           28,   67,   84,   83,   69,   48,   26,    7,   -6,  -13,  -15,  -13,   -9,   -5,   -2,    0};
    localparam int COSINE [0:15] = '{2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048, -1892, -1448, -784,
                                     0, 784, 1448, 1892};
    localparam int SINE [0:15] = '{0, 784, 1448, 1892, 2048, 1892, 1448, 784, 0, -784, -1448, -1892, -2048,
                                   -1892, -1448, -784};

    // Band whose square lands in band d, from the harmonic map
    localparam int SQUARE_SOURCE [0:3] = '{3, 0, 2, 1};

    // Stream control, written by the test thread
    int     stream_source = SOURCE_BLOCK;
    int     stream_frames = 0;
    int     gap_percent = 0;
    int     long_gap_permille = 0;
    bit     junk_in_reset = 1'b1;

    // Stream state
    int     frame_next = 0;
    int     beat = 0;
    longint first_beat_cycle = 0;
    int     long_gap_left = 0;
    longint core_reset_cycle = -100;
    longint core_release_cycle = -100;
    longint axi_reset_cycle = -100;
    longint axi_release_cycle = -100;

    typedef struct {
        int     number;
        int     source;
        longint first;
        longint second;
    } frame_record_t;

    frame_record_t in_flight[$];

    // Output checking state
    bit           monitor_on = 1'b0;
    int           set_sequence[$];
    logic [111:0] last_output = '0;
    bit           last_output_valid = 1'b0;
    longint       drain_delay = -1;
    longint       latency_max = 0;
    int           frames_checked = 0;
    longint       workload_first_strobe = -1;
    int           workload_window_frames = 0;
    logic [111:0] block_outputs [0:255];

    // AXI master state
    bit           write_pending = 1'b0;
    longint       request_cycle = 0;
    longint       response_cycle = 0;
    longint       accept_cycle = 0;
    bit           read_pending = 1'b0;
    logic [3:0]   write_strobe = 4'hF;
    int           bready_delay = 0;
    int           rready_delay = 0;
    bit           background_enable = 1'b0;
    bit           background_busy = 1'b0;

    // Reporting

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
        if (errors >= 25) begin
            $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // Clocks: axi_clk rises on every other core_clk rising edge, on odd or even cycles by axi_phase

    task automatic run_clocks();
        real high_ns;
        real low_ns;
        high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            core_clk = 1'b1;
            cycle = cycle + 1;
            axi_clk = ((cycle % 2) == axi_phase);
            #(high_ns);
            core_clk = 1'b0;
        end
    endtask

    // The test thread acts just after the falling edge of core_clk, after the driver and the monitor
    task automatic tick();
        @(negedge core_clk);
        #0.05;
    endtask

    task automatic ticks(input longint count);
        repeat (count) tick();
    endtask

    // Next falling edge of core_clk that is followed by a rising edge of axi_clk
    task automatic axi_step();
        do tick(); while (axi_clk !== 1'b0);
    endtask

    // ADC stream driver

    function automatic logic [47:0] random_beat();
        return {$urandom, $urandom};
    endfunction

    function automatic logic [47:0] source_beat(input int number, input int which);
        if (stream_source == SOURCE_WORKLOAD) begin
            if (number >= WORKLOAD_FRAMES) begin
                fail("workload stream overrun");
                return '0;
            end
            return workload_in[2 * number + which];
        end
        if (stream_source == SOURCE_EXTREME) begin
            if (extreme_base + number >= EXTREME_FRAMES) begin
                fail("strongest-frame stream overrun");
                return '0;
            end
            return extreme_in[2 * (extreme_base + number) + which];
        end
        return block_in[2 * (number % 256) + which];
    endfunction

    function automatic bit take_gap();
        if (long_gap_left > 0) begin
            long_gap_left--;
            return 1'b1;
        end
        if (long_gap_permille > 0 && $urandom_range(999) < long_gap_permille) begin
            long_gap_left = $urandom_range(150, 40);
            return 1'b1;
        end
        return $urandom_range(99) < gap_percent;
    endfunction

    // The synchronized core reset ends two cycles after the pin rises, so the first beat that
    // counts is the one driven in the second cycle after the release.
    always @(negedge core_clk) begin
        if (!core_rst_n || cycle <= core_release_cycle + 1) begin
            beat = 0;
            frame_next = 0;
            adc_valid = junk_in_reset ? 1'($urandom) : 1'b0;
            adc_data = random_beat();
        end else if ((beat == 0 && stream_frames == 0) || take_gap()) begin
            adc_valid = 1'b0;
            adc_data = random_beat();
        end else begin
            adc_valid = 1'b1;
            adc_data = source_beat(frame_next, beat);
            if (beat == 0) begin
                first_beat_cycle = cycle;
                beat = 1;
            end else begin
                in_flight.push_back('{frame_next, stream_source, first_beat_cycle, cycle});
                frame_next++;
                beat = 0;
                if (stream_frames > 0)
                    stream_frames--;
            end
        end
    end

    // Output monitor

    function automatic logic [111:0] block_expected(input int number, input int set);
        int row;
        row = number < 512 ? number : 256 + number % 256;
        return block_out[set * 512 + row];
    endfunction

    function automatic string set_list();
        string text;
        text = "";
        foreach (set_sequence[i])
            text = {text, $sformatf(" %0d", set_sequence[i])};
        return text;
    endfunction

    function automatic void check_frame(input frame_record_t frame);
        longint delay;
        int found;
        logic [111:0] expected;

        delay = cycle - frame.second;
        if (drain_delay < 0)
            drain_delay = delay;
        else if (delay != drain_delay)
            fail($sformatf("frame %0d came out %0d cycles after its second beat, earlier frames %0d",
                           frame.number, delay, drain_delay));
        if (frame.second == frame.first + 1 && cycle - frame.first > latency_max)
            latency_max = cycle - frame.first;
        frames_checked++;

        if (frame.source == SOURCE_WORKLOAD) begin
            expected = workload_out[frame.number];
            if (chan_data !== expected)
                fail($sformatf("workload frame %0d: chan_data %h, model %h", frame.number, chan_data, expected));
            else if (workload_first_strobe < 0 && frame.number == 0)
                workload_first_strobe = cycle;
            if (chan_data === expected && workload_first_strobe >= 0 &&
                cycle < workload_first_strobe + 2 * WORKLOAD_FRAMES)
                workload_window_frames++;
            return;
        end

        if (frame.source == SOURCE_EXTREME) begin
            if (chan_data !== extreme_out[extreme_base + frame.number])
                fail($sformatf("strongest frame %0d of block %0d: chan_data %h, expected %h", frame.number,
                               extreme_base / 8, chan_data, extreme_out[extreme_base + frame.number]));
            return;
        end

        // Each frame must equal the model under one tap set of the sequence, and never an earlier one
        // than the previous frame used.
        block_outputs[frame.number % 256] = chan_data;
        found = -1;
        foreach (set_sequence[i]) begin
            if (found < 0 && block_expected(frame.number, set_sequence[i]) === chan_data)
                found = i;
        end
        if (found < 0) begin
            fail($sformatf("frame %0d: chan_data %h, model %h under set %0d (sets allowed:%s)", frame.number,
                           chan_data, block_expected(frame.number, set_sequence[0]), set_sequence[0], set_list()));
        end else begin
            repeat (found)
                void'(set_sequence.pop_front());
        end
    endfunction

    // Frames already leaving when the synchronized reset arrives may still be presented, up to two
    // cycles after the pin falls, and none after that. From that cycle on chan_data may also change
    // without a strobe, since the reset empties the pipeline, so its hold is not checked again until the
    // next strobe.
    always @(negedge core_clk) begin
        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
            $finish;
        end
        if (monitor_on) begin
            if (!core_rst_n && cycle >= core_reset_cycle + 3) begin
                if (chan_strobe)
                    fail("chan_strobe during core reset");
                in_flight.delete();
                last_output_valid = 1'b0;
            end else if (chan_strobe) begin
                if (in_flight.size() == 0)
                    fail($sformatf("chan_strobe with no frame in flight, chan_data %h", chan_data));
                else
                    check_frame(in_flight.pop_front());
                last_output = chan_data;
                last_output_valid = 1'b1;
            end else if (last_output_valid && chan_data !== last_output) begin
                if (!core_rst_n && cycle == core_reset_cycle + 2)
                    last_output_valid = 1'b0;
                else
                    fail($sformatf("chan_data changed from %h to %h without chan_strobe", last_output, chan_data));
                last_output = chan_data;
            end
            if (in_flight.size() > 0 && cycle > in_flight[0].second + DRAIN_LIMIT) begin
                fail($sformatf("frame %0d did not come out (second beat in cycle %0d)", in_flight[0].number,
                               in_flight[0].second));
                void'(in_flight.pop_front());
            end
        end
    end

    // AXI response monitor, at each axi_clk edge
    always @(negedge core_clk) begin
        if (monitor_on && axi_clk == 1'b0) begin
            if (axi_rst_n && s_axi_bvalid && !write_pending)
                fail("BVALID with no write outstanding");
            if (axi_rst_n && s_axi_rvalid && !read_pending)
                fail("RVALID with no read outstanding");
            if (!axi_rst_n && cycle >= axi_reset_cycle + 8 &&
                (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
                fail("AXI handshake output high during AXI reset");
            if (!core_rst_n && cycle >= core_reset_cycle + 8 && (s_axi_awready || s_axi_wready || s_axi_arready))
                fail("AXI ready high during core reset");
        end
    end

    // Handshakes against the core reset. One may complete up to LAST_ACCEPT_EDGE core edges after
    // core_rst_n falls, and none after that until FIRST_ACCEPT_EDGE edges after it rises. The check looks
    // just before each axi_clk edge, once the master has driven its valid signals for that edge.
    always @(negedge core_clk) begin
        #0.2;
        if (monitor_on && axi_clk == 1'b0 &&
            ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) &&
            cycle + 1 > core_reset_cycle + LAST_ACCEPT_EDGE &&
            (!core_rst_n || cycle + 1 < core_release_cycle + FIRST_ACCEPT_EDGE))
            fail(!core_rst_n ?
                 $sformatf("AXI handshake on core edge %0d after core_rst_n fell", cycle + 1 - core_reset_cycle) :
                 $sformatf("AXI handshake on core edge %0d after core_rst_n rose, before edge %0d",
                           cycle + 1 - core_release_cycle, FIRST_ACCEPT_EDGE));
    end

    // AXI transfers. A transfer ends ABORTED when axi_rst_n is low, as the master is reset with the slave.

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response,
                             input bit now = 1'b0, input int data_delay = 0);
        int     waited;
        bit     address_sent;
        bit     data_sent;
        bit     address_fire;
        bit     data_fire;
        bit     response_fire;
        int     hold;
        longint start;
        logic [1:0] held_response;

        response = TIMED_OUT;
        address_sent = 1'b0;
        data_sent = 1'b0;
        if (!now)
            axi_step();
        if (!axi_rst_n) begin
            response = ABORTED;
            return;
        end
        start = cycle;
        request_cycle = cycle;
        write_pending = 1'b1;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = write_strobe;
        s_axi_wvalid = (data_delay == 0);
        waited = 0;
        while (!(address_sent && data_sent)) begin
            #0.1;
            address_fire = s_axi_awvalid && s_axi_awready;
            data_fire = s_axi_wvalid && s_axi_wready;
            if (s_axi_awready && !s_axi_wvalid && !data_sent)
                fail($sformatf("write %03h: AWREADY before WVALID", address));
            if (s_axi_awvalid && s_axi_wvalid && address_fire != data_fire)
                fail($sformatf("write %03h: AWREADY %0d and WREADY %0d apart", address, s_axi_awready,
                               s_axi_wready));
            axi_step();
            if (address_fire) begin
                s_axi_awvalid = 1'b0;
                address_sent = 1'b1;
                accept_cycle = cycle - 1;
            end
            if (data_fire) begin
                s_axi_wvalid = 1'b0;
                data_sent = 1'b1;
            end
            waited++;
            if (!data_sent && waited >= data_delay)
                s_axi_wvalid = 1'b1;
            if (!axi_rst_n) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                write_pending = 1'b0;
                response = ABORTED;
                return;
            end
            if (cycle - start > AXI_TIMEOUT) begin
                fail($sformatf("write %03h: no AWREADY and WREADY", address));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                write_pending = 1'b0;
                return;
            end
        end

        // Response, with BREADY held back bready_delay edges after BVALID
        hold = bready_delay;
        held_response = 2'b00;
        s_axi_bready = (hold == 0);
        forever begin
            #0.1;
            response_fire = s_axi_bvalid && s_axi_bready;
            if (s_axi_bvalid && !s_axi_bready) begin
                if (hold < bready_delay && s_axi_bresp !== held_response)
                    fail("BRESP changed while BVALID waited for BREADY");
                held_response = s_axi_bresp;
                hold--;
            end
            if (response_fire) begin
                response = s_axi_bresp;
                response_cycle = cycle;
            end
            axi_step();
            if (response_fire)
                break;
            if (hold <= 0)
                s_axi_bready = 1'b1;
            if (!axi_rst_n) begin
                response = ABORTED;
                break;
            end
            if (cycle - start > AXI_TIMEOUT) begin
                fail($sformatf("write %03h: no BVALID", address));
                break;
            end
        end
        s_axi_bready = 1'b0;
        write_pending = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                            input bit now = 1'b0);
        bit     address_fire;
        bit     response_fire;
        int     hold;
        longint start;
        logic [33:0] held;

        response = TIMED_OUT;
        data = '0;
        if (!now)
            axi_step();
        if (!axi_rst_n) begin
            response = ABORTED;
            return;
        end
        start = cycle;
        read_pending = 1'b1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        forever begin
            #0.1;
            address_fire = s_axi_arvalid && s_axi_arready;
            axi_step();
            if (address_fire) begin
                s_axi_arvalid = 1'b0;
                accept_cycle = cycle - 1;
                break;
            end
            if (!axi_rst_n) begin
                s_axi_arvalid = 1'b0;
                read_pending = 1'b0;
                response = ABORTED;
                return;
            end
            if (cycle - start > AXI_TIMEOUT) begin
                fail($sformatf("read %03h: no ARREADY", address));
                s_axi_arvalid = 1'b0;
                read_pending = 1'b0;
                return;
            end
        end

        hold = rready_delay;
        held = '0;
        s_axi_rready = (hold == 0);
        forever begin
            #0.1;
            response_fire = s_axi_rvalid && s_axi_rready;
            if (s_axi_rvalid && !s_axi_rready) begin
                if (hold < rready_delay && {s_axi_rresp, s_axi_rdata} !== held)
                    fail("RDATA or RRESP changed while RVALID waited for RREADY");
                held = {s_axi_rresp, s_axi_rdata};
                hold--;
            end
            if (response_fire) begin
                response = s_axi_rresp;
                data = s_axi_rdata;
            end
            axi_step();
            if (response_fire)
                break;
            if (hold <= 0)
                s_axi_rready = 1'b1;
            if (!axi_rst_n) begin
                response = ABORTED;
                break;
            end
            if (cycle - start > AXI_TIMEOUT) begin
                fail($sformatf("read %03h: no RVALID", address));
                break;
            end
        end
        s_axi_rready = 1'b0;
        read_pending = 1'b0;
    endtask

    // Register access helpers

    task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
        int response;
        axi_write(address, data, response);
        if (response != OKAY)
            fail($sformatf("write %03h <= %08h: response %0d", address, data, response));
    endtask

    task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
        int response;
        axi_read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read %03h: response %0d", address, response));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_ok(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    function automatic void check_flags(input logic [31:0] status, input string what);
        if ((status & STATUS_SAT) != 0)
            fail($sformatf("%s: STATUS %08h shows saturation flags %b, where no input can clamp", what, status,
                           status[27:24]));
    endfunction

    task automatic read_status(output logic [31:0] status);
        read_ok(ADDR_STATUS, status);
        check_flags(status, "STATUS");
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                               input string what);
        logic [31:0] status;
        longint start;
        start = cycle;
        forever begin
            read_status(status);
            if ((status & mask) == value)
                return;
            if (cycle - start > limit) begin
                fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, cycle - start));
                return;
            end
        end
    endtask

    // Bank of gain `gain` held, committed, and the loader idle
    task automatic wait_bank(input int gain);
        logic [31:0] mask;
        logic [31:0] value;
        mask = STATUS_BANK_VALID | STATUS_LOAD_ACTIVE | STATUS_HELD_GAIN | STATUS_AGC_REG;
        value = STATUS_BANK_VALID | (32'(gain) << 8) | (32'(gain) << 16);
        wait_status(mask, value, 3000, $sformatf("bank %0d not loaded", gain));
    endtask

    task automatic select_gain(input int gain);
        agc_gain = 5'(gain);
    endtask

    task automatic read_pass_count(output int completed, output int discarded);
        logic [31:0] data;
        read_ok(ADDR_PASS_COUNT, data);
        completed = data[15:0];
        discarded = data[31:16];
    endtask

    task automatic write_bins(input int list);
        for (int i = 0; i < 16; i++)
            write_ok(ADDR_BIN0 + 12'(4 * i), bin_lists[16 * list + i]);
    endtask

    // Tap store access through TAP_DATA, TAP_ADDR and TAP_CMD

    function automatic logic [127:0] set_word(input int set, input int branch);
        return tap_words[8 * set + branch];
    endfunction

    task automatic tap_store_write(input logic [7:0] address, input logic [127:0] word);
        for (int i = 0; i < 4; i++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * i), word[32 * i +: 32]);
        write_ok(ADDR_TAP_ADDR, {24'h0, address});
        write_ok(ADDR_TAP_CMD, TAP_CMD_WRITE);
    endtask

    task automatic tap_store_read(input logic [7:0] address, output logic [127:0] word);
        logic [31:0] data;
        write_ok(ADDR_TAP_ADDR, {24'h0, address});
        write_ok(ADDR_TAP_CMD, TAP_CMD_READ);
        for (int i = 0; i < 4; i++) begin
            read_ok(ADDR_TAP_DATA0 + 12'(4 * i), data);
            word[32 * i +: 32] = data;
        end
    endtask

    function automatic logic [7:0] word_address(input int gain, input int branch);
        return {5'(gain), 3'(branch)};
    endfunction

    task automatic load_bank(input int gain, input int set);
        for (int br = 0; br < 8; br++)
            tap_store_write(word_address(gain, br), set_word(set, br));
    endtask

    task automatic check_bank_word(input int gain, input int branch, input logic [127:0] expected,
                                   input string what);
        logic [127:0] word;
        tap_store_read(word_address(gain, branch), word);
        if (word !== expected)
            fail($sformatf("%s: bank %0d branch %0d holds %h, expected %h", what, gain, branch, word, expected));
    endtask

    task automatic check_bank(input int gain, input int set, input string what);
        for (int br = 0; br < 8; br++)
            check_bank_word(gain, br, set_word(set, br), what);
    endtask

    // Capture buffer word through CAP_ADDR, CAP_CMD and CAP_DATA
    task automatic capture_read(input int band, input int index, output logic [63:0] word, output int response);
        logic [31:0] low;
        logic [31:0] high;
        word = '0;
        write_ok(ADDR_CAP_ADDR, {22'h0, 2'(band), 8'(index)});
        axi_write(ADDR_CAP_CMD, 1, response);
        if (response == OKAY) begin
            read_ok(ADDR_CAP_DATA0, low);
            read_ok(ADDR_CAP_DATA1, high);
            word = {high, low};
        end
    endtask

    task automatic check_capture(input int image, input int per_band, input string what);
        logic [63:0] word;
        logic [63:0] expected;
        int response;
        int index;
        for (int band = 0; band < 4; band++) begin
            for (int i = 0; i < per_band; i++) begin
                index = per_band >= 256 ? i : (i == 0 ? 0 : i == 1 ? 255 : $urandom_range(255));
                capture_read(band, index, word, response);
                expected = capture_words[1024 * image + 256 * band + index];
                if (response != OKAY)
                    fail($sformatf("%s: CAP_CMD response %0d while frozen", what, response));
                else if (word !== expected)
                    fail($sformatf("%s: capture band %0d word %0d reads %h, model %h", what, band, index, word,
                                   expected));
            end
        end
    endtask

    // Stream and tap set expectations

    task automatic stream_start(input int source, input int frames, input int gaps);
        stream_source = source;
        gap_percent = gaps;
        stream_frames = frames;
    endtask

    task automatic stream_stop();
        stream_frames = 0;
    endtask

    task automatic drain(input longint limit);
        longint start;
        start = cycle;
        while (stream_frames != 0 || beat != 0 || in_flight.size() != 0) begin
            tick();
            if (cycle - start > limit) begin
                fail($sformatf("stream did not drain: %0d frames to send, %0d in flight", stream_frames,
                               in_flight.size()));
                stream_frames = 0;
                in_flight.delete();
                return;
            end
        end
    endtask

    task automatic expect_set(input int set);
        set_sequence.delete();
        set_sequence.push_back(set);
    endtask

    task automatic expect_change(input int set);
        set_sequence.push_back(set);
    endtask

    // After the commit is known to be done, frames that reach the output later use the last set only
    task automatic settle_sets();
        int last;
        ticks(SETTLE_CYCLES);
        last = set_sequence[$];
        set_sequence.delete();
        set_sequence.push_back(last);
    endtask

    // Resets, asserted and released just after a falling edge of core_clk

    task automatic pulse_core_reset(input int length);
        core_rst_n = 1'b0;
        core_reset_cycle = cycle;
        ticks(length);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
    endtask

    // Released just before an axi_clk edge, so a transfer can start on the first edge after it
    task automatic pulse_axi_reset(input int length);
        axi_rst_n = 1'b0;
        axi_reset_cycle = cycle;
        ticks(length);
        while (axi_clk !== 1'b0)
            tick();
        axi_rst_n = 1'b1;
        axi_release_cycle = cycle;
    endtask

    task automatic start_up(input int gain, input int length = 24);
        select_gain(gain);
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        core_reset_cycle = cycle;
        axi_reset_cycle = cycle;
        ticks(length);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        core_release_cycle = cycle;
        axi_release_cycle = cycle;
        monitor_on = 1'b1;
        expect_read(ADDR_ID, ID_BASE + 32'(taps), "ID against the TAPS of the vectors");
    endtask

    // Bank `set` into gain `gain`, made current and committed
    task automatic use_bank(input int gain, input int set);
        load_bank(gain, set);
        select_gain(gain);
        write_ok(ADDR_COMMAND, COMMAND_RELOAD);
        wait_bank(gain);
        expect_set(set);
    endtask

    task automatic start_pass();
        write_ok(ADDR_COMMAND, COMMAND_PASS);
        wait_status(STATUS_PASS_ACTIVE, STATUS_PASS_ACTIVE, 400, "pass did not start");
    endtask

    task automatic finish_pass();
        wait_status(STATUS_PASS_ACTIVE, 0, 12000, "pass did not end");
    endtask

    task automatic expect_pass_count(input int completed, input int discarded, input string what);
        expect_read(ADDR_PASS_COUNT, {16'(discarded), 16'(completed)}, what);
    endtask

    // Background AXI traffic for the reset tests: BIN15, TAP_DATA3 and reads only
    task automatic background_traffic();
        logic [31:0] data;
        int response;
        background_busy = 1'b1;
        while (background_enable) begin
            case ($urandom_range(3))
                0: axi_write(ADDR_BIN0 + 12'h3C, $urandom & 32'h0000_07FF, response);
                1: axi_write(ADDR_TAP_DATA0 + 12'hC, $urandom, response);
                2: begin
                    axi_read(ADDR_ID, data, response);
                    if (response == OKAY && data !== ID_BASE + 32'(taps))
                        fail($sformatf("ID reads %08h during traffic", data));
                end
                default: begin
                    axi_read(ADDR_STATUS, data, response);
                    if (response == OKAY)
                        check_flags(data, "STATUS during traffic");
                end
            endcase
            if (response == TIMED_OUT)
                fail("background transfer timed out");
            if (response == SLVERR && cycle > core_release_cycle + 100 && core_rst_n)
                fail("SLVERR with no core reset near");
            if (response == ABORTED && cycle > axi_release_cycle + 100 && axi_rst_n)
                fail("transfer aborted with no AXI reset");
        end
        background_busy = 1'b0;
    endtask

    task automatic background_start();
        background_enable = 1'b1;
        fork
            background_traffic();
        join_none
        tick();
    endtask

    task automatic background_stop();
        background_enable = 1'b0;
        wait (!background_busy);
        tick();
    endtask

    // Residual of band `band` at bin `m` of the last 256 block frames
    function automatic real residual(input int band, input int m);
        real sum_i;
        real sum_q;
        real angle;
        real value_i;
        real value_q;
        logic [27:0] field;
        sum_i = 0.0;
        sum_q = 0.0;
        for (int n = 0; n < 256; n++) begin
            field = block_outputs[n][28 * band +: 28];
            value_i = $itor($signed(field[27:14]));
            value_q = $itor($signed(field[13:0]));
            angle = -2.0 * 3.14159265358979 * m * n / 256.0;
            sum_i += value_i * $cos(angle) - value_q * $sin(angle);
            sum_q += value_i * $sin(angle) + value_q * $cos(angle);
        end
        return $sqrt(sum_i * sum_i + sum_q * sum_q) / 256.0;
    endfunction

    // ------------------------------------------------------------------------------------------
    // workload: sustained stream, every frame compared, throughput and latency figures

    task automatic test_workload();
        logic [31:0] status;
        real samples_per_cycle;

        watchdog_cycles = 40000;
        start_up(GAIN_W);
        use_bank(GAIN_W, SET_W);

        stream_start(SOURCE_WORKLOAD, WORKLOAD_FRAMES, 0);
        while (stream_frames > 0) begin
            read_status(status);
            if ((status & (STATUS_BANK_VALID | STATUS_PASS_ACTIVE | STATUS_LOAD_ACTIVE)) != STATUS_BANK_VALID)
                fail($sformatf("STATUS %08h while streaming", status));
            ticks(200);
        end
        drain(2000);

        if (frames_checked != WORKLOAD_FRAMES)
            fail($sformatf("%0d frames out of %0d", frames_checked, WORKLOAD_FRAMES));
        samples_per_cycle = 8.0 * workload_window_frames / (2.0 * WORKLOAD_FRAMES);
        $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
        $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // ------------------------------------------------------------------------------------------
    // gaps: adc_valid gaps anywhere, also between the two beats of a frame; every frame drains (R1)

    task automatic test_gaps();
        watchdog_cycles = 40000;
        start_up(GAIN_W);
        use_bank(GAIN_W, SET_W);

        stream_start(SOURCE_WORKLOAD, 500, 35);
        long_gap_permille = 6;
        drain(20000);
        stream_start(SOURCE_WORKLOAD, 300, 75);
        long_gap_permille = 0;
        drain(20000);

        // Single frames, each left to drain alone
        for (int i = 0; i < 40; i++) begin
            stream_start(SOURCE_WORKLOAD, 1, i % 3 == 0 ? 60 : 0);
            drain(2000);
            ticks($urandom_range(30));
        end

        stream_start(SOURCE_WORKLOAD, 600, 10);
        drain(20000);
        if (frames_checked != 1440)
            fail($sformatf("%0d frames out of 1440", frames_checked));
        note($sformatf("%0d frames with gaps, each out %0d cycles after its second beat", frames_checked,
                       drain_delay));
    endtask

    // ------------------------------------------------------------------------------------------
    // lms: commanded passes over exactly 256 frames each; captures, taps and outputs against the model (R2, R3)

    task automatic test_lms();
        int passes;
        int step;
        longint start;
        real residuals [0:7][0:1];
        string line;

        watchdog_cycles = 90000;
        passes = config_words[7];
        step = config_words[5];
        start_up(GAIN_LMS);
        use_bank(GAIN_LMS, SET_L0);
        write_bins(BINS_LMS);
        write_ok(ADDR_CTRL, 32'(step) << 8);

        // One block so that every captured block sees the periodic history
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);

        for (int pass = 0; pass < passes; pass++) begin
            start_pass();
            stream_start(SOURCE_BLOCK, 256, 0);
            drain(2000);
            for (int c = 0; c < 2; c++)
                residuals[pass][c] = residual(residual_checks[3 * c], residual_checks[3 * c + 1]);
            finish_pass();
            expect_set(SET_L0 + pass + 1);
            expect_pass_count(pass + 1, 0, "PASS_COUNT after a commanded pass");
            check_bank(GAIN_LMS, SET_L0 + pass + 1, $sformatf("taps after pass %0d", pass + 1));

            write_ok(ADDR_CTRL, (32'(step) << 8) | CTRL_FREEZE);
            wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze");
            check_capture(CAPTURE_L0 + pass, pass == 0 ? 256 : 24, $sformatf("capture of pass %0d", pass + 1));
            write_ok(ADDR_CTRL, 32'(step) << 8);
            wait_status(STATUS_FROZEN, 0, 200, "freeze release");
        end

        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        for (int c = 0; c < 2; c++)
            residuals[passes][c] = residual(residual_checks[3 * c], residual_checks[3 * c + 1]);

        // Worst case: all 16 bins listed, from the taps reached above
        write_bins(BINS_FULL);
        start_pass();
        axi_step();
        start = cycle;
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        finish_pass();
        note($sformatf("pass with 16 bins: pass_active seen low %0d cycles after its first frame", cycle - start));
        if (cycle - start > PASS_LIMIT)
            fail($sformatf("pass with 16 bins took %0d cycles, more than %0d", cycle - start, PASS_LIMIT));
        expect_set(SET_FULL);
        expect_pass_count(passes + 1, 0, "PASS_COUNT after the pass with 16 bins");
        check_bank(GAIN_LMS, SET_FULL, "taps after the pass with 16 bins");
        write_ok(ADDR_CTRL, (32'(step) << 8) | CTRL_FREEZE);
        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze");
        check_capture(CAPTURE_L0 + passes, 24, "capture of the pass with 16 bins");
        write_ok(ADDR_CTRL, 32'(step) << 8);
        wait_status(STATUS_FROZEN, 0, 200, "freeze release");
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);

        for (int c = 0; c < 2; c++) begin
            line = $sformatf("residual band %0d bin %0d:", residual_checks[3 * c], residual_checks[3 * c + 1]);
            for (int pass = 0; pass <= passes; pass++)
                line = {line, $sformatf(" %0.2f", residuals[pass][c])};
            note(line);
            if (residuals[passes][c] * residual_checks[3 * c + 2] / 16.0 >= residuals[0][c])
                fail($sformatf("residual band %0d bin %0d did not fall by %0.1f", residual_checks[3 * c],
                               residual_checks[3 * c + 1], residual_checks[3 * c + 2] / 16.0));
        end
    endtask

    // ------------------------------------------------------------------------------------------
    // basis input: a random full-scale block under zero taps, so that the capture holds the bands and
    // their basis terms; words 0 to BASIS_WORDS - 1 of every band against the model

    localparam int BASIS_WORDS = 48;

    logic [47:0]  basis_in      [0:511];
    logic [111:0] basis_out     [0:511];
    logic [63:0]  basis_capture [0:1023];

    task automatic test_basis_input();
        logic [63:0] word;
        logic [63:0] expected;
        int response;
        int differ;

        watchdog_cycles = cycle + 30000;
        $readmemh("tests/cases/basis_in.hex", basis_in);
        $readmemh("tests/cases/basis_out.hex", basis_out);
        $readmemh("tests/cases/basis_capture.hex", basis_capture);

        // The block and its outputs replace the periodic block and the outputs under SET_ZERO
        for (int i = 0; i < 512; i++) begin
            block_in[i] = basis_in[i];
            block_out[512 * SET_ZERO + i] = basis_out[i];
        end
        start_up(GAIN_ZERO);
        use_bank(GAIN_ZERO, SET_ZERO);
        write_bins(BINS_NONE);

        // First block for the history, the second one captured by a pass with no bin listed
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        start_pass();
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        finish_pass();
        expect_pass_count(1, 0, "pass with no bin listed");

        write_ok(ADDR_CTRL, CTRL_FREEZE);
        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze");
        differ = 0;
        for (int band = 0; band < 4; band++) begin
            for (int index = 0; index < BASIS_WORDS; index++) begin
                capture_read(band, index, word, response);
                expected = basis_capture[256 * band + index];
                if (response != OKAY)
                    fail($sformatf("CAP_CMD of band %0d word %0d while frozen: response %0d", band, index, response));
                else if (word[31:0] !== expected[31:0]) begin
                    differ++;
                    if (differ <= 8)
                        fail($sformatf("capture band %0d word %0d: square and cube %h, model %h", band, index,
                                       word[31:0], expected[31:0]));
                end else if (word !== expected)
                    fail($sformatf("capture band %0d word %0d reads %h, model %h", band, index, word, expected));
            end
        end
        if (differ > 0)
            fail($sformatf("%0d of %0d capture words differ from the model in their basis terms", differ,
                           4 * BASIS_WORDS));
        note($sformatf("%0d capture words of a random block read back, %0d with basis terms unlike the model",
                       4 * BASIS_WORDS, differ));
        write_ok(ADDR_CTRL, 0);
        wait_status(STATUS_FROZEN, 0, 200, "freeze release");
    endtask

    // ------------------------------------------------------------------------------------------
    // projection: rounds of random blocks, taps, bins and steps; each pass's taps against the model

    localparam int PROJECTION_ROUNDS = 32;

    logic [47:0]  projection_in      [0:PROJECTION_ROUNDS*512-1];
    logic [111:0] projection_out     [0:PROJECTION_ROUNDS*512-1];
    logic [127:0] projection_taps    [0:PROJECTION_ROUNDS*16-1];
    logic [31:0]  projection_settings[0:PROJECTION_ROUNDS*18];

    // The rounding of E' by 2^14 hides the low bits of the sums at the ports. The generator therefore
    // lists bins whose sums lie on or next to a rounding tie, and adds rounds until a fault in any bit
    // of the E and P accumulators, their adder or the gradient G would change a tap.
    task automatic test_projection();
        int rounds;
        int step;
        int gain;
        int base;

        watchdog_cycles = 450000;
        $readmemh("tests/cases/projection_in.hex", projection_in);
        $readmemh("tests/cases/projection_out.hex", projection_out);
        $readmemh("tests/cases/projection_taps.hex", projection_taps);
        $readmemh("tests/cases/projection_settings.hex", projection_settings);
        rounds = projection_settings[0];
        if (rounds < 1 || rounds > PROJECTION_ROUNDS)
            fail($sformatf("tests/cases/projection_settings.hex gives %0d rounds", rounds));
        start_up(GAIN_LMS);

        for (int round = 0; round < rounds && round < PROJECTION_ROUNDS; round++) begin
            base = 1 + 18 * round;
            step = projection_settings[base + 16];
            gain = projection_settings[base + 17];

            // Each round plays its own block from a core reset. Its beats, its starting taps and the
            // model's outputs under them are copied over those of SET_ZERO, which this run uses for
            // nothing else.
            if (round > 0) begin
                pulse_core_reset(CORE_RESET_MIN);
                ticks(4);
            end
            for (int i = 0; i < 512; i++) begin
                block_in[i] = projection_in[512 * round + i];
                block_out[512 * SET_ZERO + i] = projection_out[512 * round + i];
            end
            for (int br = 0; br < 8; br++)
                tap_words[8 * SET_ZERO + br] = projection_taps[16 * round + br];
            use_bank(gain, SET_ZERO);
            for (int i = 0; i < 16; i++)
                write_ok(ADDR_BIN0 + 12'(4 * i), projection_settings[base + i]);
            write_ok(ADDR_CTRL, 32'(step) << 8);

            // First block for the history, the second one captured
            stream_start(SOURCE_BLOCK, 256, 0);
            drain(2000);
            start_pass();
            stream_start(SOURCE_BLOCK, 256, 0);
            drain(2000);
            finish_pass();
            expect_pass_count(1, 0, $sformatf("PASS_COUNT after round %0d", round));
            for (int br = 0; br < 8; br++)
                check_bank_word(gain, br, projection_taps[16 * round + 8 + br],
                                $sformatf("round %0d, step %0d, taps after the pass", round, step));
        end

        // Every round's bank is still there
        for (int round = 0; round < rounds && round < PROJECTION_ROUNDS; round++) begin
            gain = projection_settings[18 * round + 18];
            for (int br = 0; br < 8; br++)
                check_bank_word(gain, br, projection_taps[16 * round + 8 + br],
                                $sformatf("bank of round %0d after the last round", round));
        end
        note($sformatf("%0d rounds of 16 bins", rounds));
    endtask

    // ------------------------------------------------------------------------------------------
    // periodic: passes every 16,384 cycles while lms_enable is set, seen through PASS_COUNT

    task automatic wait_pass_count(input int completed, input longint from, input longint deadline,
                                   output longint seen);
        int now_completed;
        int now_discarded;
        seen = -1;
        while (cycle < from)
            tick();
        while (cycle < deadline) begin
            read_pass_count(now_completed, now_discarded);
            if (now_completed == completed) begin
                seen = cycle;
                return;
            end
        end
    endtask

    // AXI reset with the divider restarted in the other phase, while the core side runs on
    task automatic restart_divider();
        axi_rst_n = 1'b0;
        axi_reset_cycle = cycle;
        ticks(AXI_RESET_MIN);
        axi_phase = 1 - axi_phase;
        ticks(AXI_RESET_MIN);
        while (axi_clk !== 1'b0)
            tick();
        axi_rst_n = 1'b1;
        axi_release_cycle = cycle;
    endtask

    function automatic int due_outcome(input longint offset);
        return offset <= 0 ? PASS_SKIPPED : PASS_DISCARDED;
    endfunction

    // Tap write into the held bank aimed at cycle `due` + `offset`. The outcome is checked for the cycle
    // that the TAP_CMD handshake actually gives, returned in `hit`, since the slave's ready latency is
    // not part of the interface.
    task automatic tap_write_near_due(input longint due, input int offset, input int set, output int hit,
                                      output int outcome);
        logic [127:0] word;
        logic [31:0] status;
        longint lead;
        longint start;
        longint performed;
        int response;
        int completed;
        int discarded;
        int now_completed;
        int now_discarded;
        string where;
        string expected;

        word = set_word(set, config_words[6]);
        hit = SWEEP_LAST + 1;
        outcome = -1;
        for (int i = 0; i < 4; i++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * i), word[32 * i +: 32]);
        read_pass_count(completed, discarded);
        write_ok(ADDR_TAP_ADDR, {24'h0, word_address(GAIN_A, config_words[6])});
        lead = accept_cycle - request_cycle;

        start = due + offset - TAP_WRITE_CYCLE - lead;
        if (cycle >= start || (start + 1) % 2 != axi_phase) begin
            fail($sformatf("tap write aimed %0d cycles from the pass due in cycle %0d cannot be raised in cycle %0d",
                           offset, due, start));
            return;
        end
        ticks(start - cycle);
        axi_write(ADDR_TAP_CMD, TAP_CMD_WRITE, response, 1'b1);
        if (response != OKAY)
            fail($sformatf("TAP_CMD write near a due pass: response %0d", response));
        performed = accept_cycle + TAP_WRITE_CYCLE;
        hit = int'(performed - due);
        where = $sformatf("tap write performed in cycle %0d, %0d from the pass due in cycle %0d", performed, hit,
                          due);
        ticks(PASS_WINDOW);

        read_pass_count(now_completed, now_discarded);
        if (now_completed == completed && now_discarded == discarded)
            outcome = PASS_SKIPPED;
        else if (now_completed == completed && now_discarded == discarded + 1)
            outcome = PASS_DISCARDED;
        expected = due_outcome(hit) == PASS_SKIPPED ? "skipped" : "discarded";
        if (outcome != due_outcome(hit))
            fail($sformatf("%s: PASS_COUNT %0d/%0d after %0d/%0d, expected the pass %s", where, now_completed,
                           now_discarded, completed, discarded, expected));
        read_status(status);
        if ((status & (STATUS_STALE | STATUS_PASS_ACTIVE)) != STATUS_STALE)
            fail($sformatf("%s: STATUS %08h", where, status));
        check_bank_word(GAIN_A, config_words[6], word, where);

        // No pass while stale, then a reload makes the word current
        write_ok(ADDR_COMMAND, COMMAND_PASS);
        ticks(40);
        read_status(status);
        if (status[2])
            fail("a pass started while the held bank was stale");
        expect_pass_count(now_completed, now_discarded, "pass command while stale");
        write_ok(ADDR_COMMAND, COMMAND_RELOAD);
        wait_bank(GAIN_A);
        wait_status(STATUS_STALE, 0, 100, "stale after a reload");
    endtask

    task automatic test_periodic();
        longint enabled;
        longint seen [0:3];
        int completed;
        int discarded;
        int outcome;
        int set;
        int point;
        int hit;
        int hits [0:SWEEP_LAST-SWEEP_FIRST];
        int enable_phase;
        longint due;
        string outcomes;

        watchdog_cycles = 100000 + 2 * (SWEEP_LAST - SWEEP_FIRST + 2) * PASS_INTERVAL;
        start_up(GAIN_A);
        use_bank(GAIN_A, SET_A);
        stream_start(SOURCE_BLOCK, -1, 0);
        ticks(300);

        write_ok(ADDR_CTRL, CTRL_LMS_ENABLE);
        enabled = cycle;

        // Passes 1 and 2, then pass 3 skipped while frozen, then pass 4; the timer keeps running
        wait_pass_count(1, enabled + 16000, enabled + 18400, seen[0]);
        wait_pass_count(2, seen[0] + 16000, seen[0] + 16800, seen[1]);
        write_ok(ADDR_CTRL, CTRL_LMS_ENABLE | CTRL_FREEZE);
        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze with no pass running");
        ticks(seen[1] + 16384 + 1200 - cycle);
        read_pass_count(completed, discarded);
        if (completed != 2 || discarded != 0)
            fail($sformatf("a pass ran while frozen: PASS_COUNT %0d/%0d", completed, discarded));
        write_ok(ADDR_CTRL, CTRL_LMS_ENABLE);
        wait_pass_count(3, seen[1] + 32000, seen[1] + 32800, seen[2]);

        if (seen[0] < 0 || seen[1] < 0 || seen[2] < 0)
            fail($sformatf("passes seen at %0d %0d %0d, enabled at %0d", seen[0], seen[1], seen[2], enabled));
        else begin
            note($sformatf("passes seen %0d, %0d and %0d cycles after lms_enable", seen[0] - enabled,
                           seen[1] - enabled, seen[2] - enabled));
            if (seen[1] - seen[0] < 16384 - 40 || seen[1] - seen[0] > 16384 + 40)
                fail($sformatf("passes %0d cycles apart", seen[1] - seen[0]));
            if (seen[2] - seen[1] < 32768 - 40 || seen[2] - seen[1] > 32768 + 40)
                fail($sformatf("pass after the skipped one came %0d cycles after the previous", seen[2] - seen[1]));
        end

        // Clearing lms_enable stops further passes
        write_ok(ADDR_CTRL, 0);
        ticks(seen[2] + 16384 + 1200 - cycle);
        read_pass_count(completed, discarded);
        if (completed != 3 || discarded != 0)
            fail($sformatf("PASS_COUNT %0d/%0d after lms_enable was cleared", completed, discarded));

        // With no bin listed, every pass wrote the bank back unchanged
        stream_stop();
        drain(2000);
        check_bank(GAIN_A, SET_A, "bank after passes with no bins");

        // Tap write into the held bank in each core cycle from SWEEP_FIRST to SWEEP_LAST around a due
        // pass, one due pass for each. Handshakes land on axi_clk edges only, so the cycles of the other
        // parity are reached after an AXI reset that restarts the divider in the other phase. The second
        // half enables the timer again from there, so both phases of the CTRL write are covered. The
        // words written alternate, so every point changes the store.
        stream_start(SOURCE_BLOCK, -1, 0);
        point = 0;
        for (int half = 0; half < 2; half++) begin
            hits = '{default: 0};
            write_ok(ADDR_CTRL, CTRL_LMS_ENABLE);
            due = accept_cycle + FIRST_DUE_CYCLE;
            enable_phase = axi_phase;
            for (int part = 0; part < 2; part++) begin
                if (part == 1)
                    restart_divider();
                outcomes = "";
                for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
                    if ((due + offset - TAP_WRITE_CYCLE) % 2 != axi_phase)
                        continue;
                    set = point % 2 == 0 ? SET_A_WORD : SET_A;
                    expect_change(set);
                    tap_write_near_due(due, offset, set, hit, outcome);
                    settle_sets();
                    if (hit >= SWEEP_FIRST && hit <= SWEEP_LAST)
                        hits[hit - SWEEP_FIRST]++;
                    outcomes = {outcomes, $sformatf(" %0d:%s", hit, outcome == PASS_SKIPPED ? "S" :
                                                    outcome == PASS_DISCARDED ? "D" : "?")};
                    due += PASS_INTERVAL;
                    point++;
                end
                note($sformatf("tap writes around a due pass, CTRL at axi_clk phase %0d, TAP_CMD at %0d:%s",
                               enable_phase, axi_phase, outcomes));
            end
            write_ok(ADDR_CTRL, 0);
            for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
                if (hits[offset - SWEEP_FIRST] == 0)
                    fail($sformatf("no tap write performed %0d cycles from a due pass", offset));
        end
        stream_stop();
        drain(2000);
    endtask

    // ------------------------------------------------------------------------------------------
    // bank: commits at every phase of the stream (R6), gain A to B to A at every cycle of a load (R5),
    // TAP_CMD while the gain changes faster than a load completes, and a TAP_CMD write that stops a load

    // TAP_CMD read of a word outside banks A and A + 1 while agc_gain alternates between them every
    // TOGGLE_PERIOD cycles from cycle 0, with a STATUS read queued behind it. Each change restarts the
    // load, so none completes and the frames keep set A.
    bit toggle_gain = 1'b0;

    task automatic tap_read_under_gain_changes();
        logic [127:0] word;
        logic [127:0] read_back;
        logic [31:0] data;
        logic [31:0] status;
        logic [7:0] address;
        longint lead;
        longint first_change;
        longint raise;
        longint tap_accepted;
        longint tap_answered;
        longint status_accepted;
        longint status_answered;
        int tap_response;
        int status_response;

        load_bank(GAIN_A_NEXT, SET_B);
        address = word_address(GAIN_SCRATCH, 2);
        word = {$urandom, $urandom, $urandom, $urandom};
        tap_store_write(address, word);
        for (int i = 0; i < 4; i++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * i), 0);
        lead = accept_cycle - request_cycle;
        wait_bank(GAIN_A);

        // AWVALID rises just before an axi_clk edge, aimed at a handshake in cycle TOGGLE_HANDSHAKE
        axi_step();
        first_change = cycle + 2;
        if ((first_change + TOGGLE_HANDSHAKE - lead) % 2 != cycle % 2)
            first_change++;
        raise = first_change + TOGGLE_HANDSHAKE - lead;
        tap_accepted = -1;
        tap_answered = -1;
        status_accepted = -1;
        status_answered = -1;
        toggle_gain = 1'b1;
        fork
            begin
                ticks(first_change - cycle);
                while (toggle_gain) begin
                    select_gain(agc_gain == GAIN_A ? GAIN_A_NEXT : GAIN_A);
                    ticks(TOGGLE_PERIOD);
                end
            end
            begin
                ticks(raise - cycle);
                fork
                    begin
                        axi_write(ADDR_TAP_CMD, TAP_CMD_READ, tap_response, 1'b1);
                        if (tap_response == OKAY)
                            tap_answered = response_cycle + 1;
                    end
                    begin
                        // ARVALID rises before the TAP_CMD handshake edge, so the read queues behind it
                        do axi_step(); while (!(s_axi_awvalid && s_axi_awready));
                        tap_accepted = cycle + 1;
                        axi_read(ADDR_STATUS, status, status_response, 1'b1);
                        if (status_response == OKAY) begin
                            status_accepted = accept_cycle;
                            status_answered = cycle - 1;
                        end
                    end
                join
                toggle_gain = 1'b0;
            end
        join
        select_gain(GAIN_A);

        if (tap_accepted - first_change != TOGGLE_HANDSHAKE)
            fail($sformatf("TAP_CMD under gain changes handshaken in cycle %0d of the changes, aimed at %0d",
                           tap_accepted - first_change, TOGGLE_HANDSHAKE));
        if (tap_response != OKAY || status_response != OKAY) begin
            fail($sformatf("TAP_CMD read with agc_gain changing every %0d cycles: outcome %0d, STATUS read behind it: outcome %0d",
                           TOGGLE_PERIOD, tap_response, status_response));
        end else begin
            note($sformatf("TAP_CMD read handshaken in cycle %0d of gain changes every %0d cycles, answered on edge %0d after its handshake; STATUS read behind it accepted on edge %0d and answered on edge %0d",
                           tap_accepted - first_change, TOGGLE_PERIOD, tap_answered - tap_accepted,
                           status_accepted - tap_accepted, status_answered - tap_accepted));
            if (tap_answered - tap_accepted > TOGGLE_RESPONSE_LIMIT)
                fail($sformatf("TAP_CMD read under gain changes answered %0d cycles after its handshake, limit %0d",
                               tap_answered - tap_accepted, TOGGLE_RESPONSE_LIMIT));
            if (status_accepted <= tap_answered || status_answered - tap_answered > TOGGLE_RESPONSE_LIMIT)
                fail($sformatf("STATUS read behind the TAP_CMD accepted in cycle %0d and answered in cycle %0d, TAP_CMD answered in cycle %0d",
                               status_accepted, status_answered, tap_answered));
            check_flags(status, "STATUS behind the TAP_CMD");
            if ((status & (STATUS_BANK_VALID | STATUS_LOAD_ACTIVE)) != STATUS_LOAD_ACTIVE ||
                !(status[12:8] inside {GAIN_A, GAIN_A_NEXT}) || !(status[20:16] inside {GAIN_A, GAIN_A_NEXT}))
                fail($sformatf("STATUS %08h while agc_gain changes every %0d cycles", status, TOGGLE_PERIOD));
        end

        for (int i = 0; i < 4; i++) begin
            read_ok(ADDR_TAP_DATA0 + 12'(4 * i), data);
            read_back[32 * i +: 32] = data;
        end
        if (read_back !== word)
            fail($sformatf("TAP_DATA %h after a TAP_CMD read under gain changes, store word %h", read_back, word));
        wait_bank(GAIN_A);
        settle_sets();
    endtask

    // TAP_CMD write timed by its BVALID. With `stop` above 0, agc_gain moves to A + 1 in the cycle before
    // the handshake, so a load begins in cycle 0, and back to A in cycle stop - 1, so the load would
    // restart in cycle `stop` and stops for the waiting write instead. The store word changes on the edge
    // that ends the cycle in which the write is performed. We take the response to be raised on that
    // edge, as with the port free, so BVALID rises on the first axi_clk edge after it. A write performed
    // one cycle late moves BVALID only when it should have been performed on the axi_clk phase, hence
    // stop cycles of both parities.

    function automatic longint axi_edge_after(input longint core_edge);
        return ((core_edge + 1) % 2 == axi_phase) ? core_edge + 1 : core_edge + 2;
    endfunction

    task automatic tap_write_answered(input int branch, input int stop, output string outcome);
        logic [127:0] word;
        longint seen;
        longint handshake;
        longint answered;
        longint performed;
        longint expected;
        int response;
        bit done;
        string what;

        word = {$urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < 4; i++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * i), word[32 * i +: 32]);
        write_ok(ADDR_TAP_ADDR, {24'h0, word_address(GAIN_SCRATCH, branch)});

        seen = -1;
        answered = -1;
        done = 1'b0;
        axi_step();
        fork
            begin
                axi_write(ADDR_TAP_CMD, TAP_CMD_WRITE, response, 1'b1);
                done = 1'b1;
            end
            begin
                // BVALID rose on the edge that began the first cycle in which it is high
                while (!done) begin
                    tick();
                    if (answered < 0 && s_axi_bvalid)
                        answered = cycle;
                end
            end
            begin
                // AWREADY is high in the cycle before the handshake edge
                if (stop > 0) begin
                    #0.1;
                    while (!(s_axi_awvalid && s_axi_awready)) begin
                        axi_step();
                        #0.1;
                    end
                    seen = cycle + 1;
                    select_gain(GAIN_A_NEXT);
                    while (cycle < seen + stop - 1)
                        tick();
                    select_gain(GAIN_A);
                end
            end
        join

        handshake = accept_cycle;
        performed = handshake + (stop > 0 ? stop : TAP_WRITE_CYCLE);
        expected = axi_edge_after(performed + 1);
        what = stop > 0 ? $sformatf("TAP_CMD write waiting for a load that would restart in cycle %0d", stop) :
                          "TAP_CMD write with the store port free";
        if (stop > 0 && seen != handshake)
            fail($sformatf("%s: handshake seen on edge %0d, taken on edge %0d", what, seen, handshake));
        if (response != OKAY)
            fail($sformatf("%s: response %0d", what, response));
        else if (answered != expected)
            fail($sformatf("%s: BVALID on edge %0d, expected on edge %0d (performed in cycle %0d, store word changed on edge %0d)",
                           what, answered - handshake, expected - handshake, performed - handshake,
                           performed + 1 - handshake));
        outcome = $sformatf(" %0d:%0d", stop, answered - handshake);

        wait_bank(GAIN_A);
        check_bank_word(GAIN_SCRATCH, branch, word, what);
    endtask

    task automatic tap_write_at_load_stop();
        string outcome;
        string outcomes;

        tap_write_answered(0, 0, outcome);
        outcomes = outcome;
        for (int stop = LOAD_STOP_FIRST; stop <= LOAD_STOP_LAST; stop++) begin
            tap_write_answered(stop, stop, outcome);
            outcomes = {outcomes, outcome};
        end
        note($sformatf("TAP_CMD write BVALID edge from its handshake, by cycle of the load stop (0 with the port free):%s",
                       outcomes));
        settle_sets();
    endtask

    task automatic test_bank();
        int target;
        int completed;
        int discarded;
        int passes;

        watchdog_cycles = 60000;
        start_up(GAIN_A);
        load_bank(GAIN_B, SET_B);
        use_bank(GAIN_A, SET_A);
        stream_start(SOURCE_BLOCK, -1, 0);
        ticks(100);

        // Gain changes at each cycle of a frame at full rate, then at random phases with gaps
        for (int k = 0; k < 24; k++) begin
            stream_start(SOURCE_BLOCK, -1, k < 12 ? 0 : 30);
            target = (k % 2 == 0) ? SET_B : SET_A;
            while (beat != 0)
                tick();
            ticks(k % 4);
            expect_change(target);
            select_gain(target == SET_B ? GAIN_B : GAIN_A);
            wait_bank(target == SET_B ? GAIN_B : GAIN_A);
            settle_sets();
            ticks($urandom_range(20));
        end

        // A to B and back after k cycles. B may be committed in between if its load ended first, but
        // the bank held must then be A in all 16 bits of every tap, which a pass with no bins shows by
        // writing the wide set back into bank A.
        stream_start(SOURCE_BLOCK, -1, 0);
        passes = 0;
        for (int k = 1; k <= 18; k++) begin
            expect_change(SET_B);
            expect_change(SET_A);
            select_gain(GAIN_B);
            ticks(k);
            select_gain(GAIN_A);
            wait_bank(GAIN_A);
            settle_sets();
            start_pass();
            finish_pass();
            passes++;
            read_pass_count(completed, discarded);
            if (completed != passes)
                fail($sformatf("A-B-A after %0d cycles: PASS_COUNT %0d/%0d", k, completed, discarded));
            check_bank(GAIN_A, SET_A, $sformatf("A-B-A after %0d cycles", k));
        end

        tap_read_under_gain_changes();
        tap_write_at_load_stop();
        stream_stop();
        drain(2000);
    endtask

    // ------------------------------------------------------------------------------------------
    // writeback: gain change in each cycle of an LMS write-back (R7), AXI write into the held bank during a
    // pass, freeze during a pass, core reset with agc_gain = 0

    // Bank A back to SET_A and committed, stream paused at a block boundary
    task automatic restore_bank_a();
        for (int br = 0; br < 8; br++) begin
            if (set_word(SET_A_PASS, br) != set_word(SET_A, br) || br == config_words[6])
                tap_store_write(word_address(GAIN_A, br), set_word(SET_A, br));
        end
        select_gain(GAIN_A);
        write_ok(ADDR_COMMAND, COMMAND_RELOAD);
        wait_bank(GAIN_A);
        expect_set(SET_A);
    endtask

    // Starts a pass and streams the 256 frames it captures; returns the cycle the stream started in
    task automatic pass_with_block(output longint start);
        start_pass();
        axi_step();
        start = cycle;
        stream_start(SOURCE_BLOCK, 256, 0);
    endtask

    // Bank A is either untouched or holds the whole pass result; `outcome` is 1 for a pass that completed
    task automatic check_pass_outcome(input int completed_before, input int discarded_before, input string what,
                                      output int outcome);
        int completed;
        int discarded;
        logic [127:0] word;
        int old_words;
        int new_words;

        outcome = -1;
        read_pass_count(completed, discarded);
        if (completed == completed_before + 1 && discarded == discarded_before)
            outcome = 1;
        else if (completed == completed_before && discarded == discarded_before + 1)
            outcome = 0;
        else
            fail($sformatf("%s: PASS_COUNT %0d/%0d after %0d/%0d", what, completed, discarded, completed_before,
                           discarded_before));
        old_words = 0;
        new_words = 0;
        for (int br = 0; br < 8; br++) begin
            if (set_word(SET_A_PASS, br) != set_word(SET_A, br) && br != config_words[6]) begin
                tap_store_read(word_address(GAIN_A, br), word);
                if (word === set_word(SET_A, br))
                    old_words++;
                else if (word === set_word(SET_A_PASS, br))
                    new_words++;
                else
                    fail($sformatf("%s: bank A branch %0d holds %h, neither old %h nor pass result %h", what, br,
                                   word, set_word(SET_A, br), set_word(SET_A_PASS, br)));
            end
        end
        if (outcome == 1 && old_words != 0 || outcome == 0 && new_words != 0)
            fail($sformatf("%s: %0d words old and %0d new after a %s pass", what, old_words, new_words,
                           outcome == 1 ? "completed" : "discarded"));
    endtask

    task automatic test_writeback();
        longint start;
        longint fall;
        logic [31:0] status;
        logic [31:0] before_low;
        logic [31:0] before_high;
        logic [31:0] data;
        logic [63:0] word;
        int completed;
        int discarded;
        int outcome;
        int response;
        int first_completed;
        int step;
        int replaced;
        string outcomes;

        watchdog_cycles = 320000;
        step = config_words[4];
        replaced = config_words[6];
        start_up(GAIN_A);
        load_bank(GAIN_B, SET_B);
        use_bank(GAIN_A, SET_A);
        write_bins(BINS_WRITEBACK);
        write_ok(ADDR_CTRL, 32'(step) << 8);
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);

        // Reference pass: find where pass_active falls, measured from the first streamed beat
        pass_with_block(start);
        drain(2000);
        fall = -1;
        while (fall < 0 && cycle < start + 10000) begin
            read_status(status);
            if (!status[2])
                fall = cycle - start;
        end
        expect_pass_count(1, 0, "reference pass");
        check_bank(GAIN_A, SET_A_PASS, "reference pass");
        note($sformatf("reference pass: pass_active seen low %0d cycles after the stream started", fall));
        restore_bank_a();
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);

        // R7: gain change to B in each cycle up to and through the write-back
        outcomes = "";
        first_completed = -1;
        for (longint offset = fall - 40; offset <= fall + 2; offset++) begin
            read_pass_count(completed, discarded);
            pass_with_block(start);
            ticks(offset);
            select_gain(GAIN_B);
            finish_pass();
            wait_bank(GAIN_B);
            check_pass_outcome(completed, discarded, $sformatf("gain change %0d cycles into the pass", offset),
                               outcome);
            outcomes = {outcomes, outcome == 1 ? "C" : outcome == 0 ? "D" : "?"};
            if (outcome == 1 && first_completed < 0)
                first_completed = offset;
            if (outcome == 0 && first_completed >= 0)
                fail($sformatf("pass discarded by a gain change at %0d after one at %0d completed", offset,
                               first_completed));
            if (offset % 8 == 0) begin
                expect_set(SET_B);
                stream_start(SOURCE_BLOCK, 256, 0);
                drain(2000);
            end
            restore_bank_a();
        end
        note($sformatf("gain change from %0d to %0d cycles: %s (D discarded, C completed)", fall - 40, fall + 2,
                       outcomes));
        if (first_completed < 0 || outcomes.substr(0, 0) != "D")
            fail("the gain changes did not straddle the start of the write-back");

        // Software writes branch `replaced` of the held bank during the pass; its word
        // must survive whatever the pass does, the pass is discarded unless its write-back has started,
        // and no pass starts until a reload.
        outcomes = "";
        for (longint offset = fall - 44; offset <= fall + 4; offset += 2) begin
            for (int i = 0; i < 4; i++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * i), set_word(SET_A_WORD, replaced)[32 * i +: 32]);
            write_ok(ADDR_TAP_ADDR, {24'h0, word_address(GAIN_A, replaced)});
            read_pass_count(completed, discarded);
            pass_with_block(start);
            ticks(offset);
            axi_write(ADDR_TAP_CMD, TAP_CMD_WRITE, response);
            if (response != OKAY)
                fail($sformatf("tap write %0d cycles into the pass: response %0d", offset, response));
            finish_pass();
            drain(2000);
            check_pass_outcome(completed, discarded, $sformatf("tap write %0d cycles into the pass", offset),
                               outcome);
            outcomes = {outcomes, outcome == 1 ? "C" : outcome == 0 ? "D" : "?"};
            check_bank_word(GAIN_A, replaced, set_word(SET_A_WORD, replaced),
                            $sformatf("software's word after a tap write %0d cycles into the pass", offset));
            wait_status(STATUS_STALE, STATUS_STALE, 100, "stale after a write into the held bank");

            // No pass while stale
            write_ok(ADDR_COMMAND, COMMAND_PASS);
            ticks(40);
            read_status(status);
            if (status[2])
                fail("a pass started while the held bank was stale");

            write_ok(ADDR_COMMAND, COMMAND_RELOAD);
            wait_bank(GAIN_A);
            wait_status(STATUS_STALE, 0, 100, "stale after a reload");
            if (offset % 8 == 0 || offset == fall + 4) begin
                expect_set(outcome == 1 ? SET_A_PASS_WORD : SET_A_WORD);
                stream_start(SOURCE_BLOCK, 256, 0);
                drain(2000);
            end
            restore_bank_a();
        end
        note($sformatf("tap write from %0d to %0d cycles: %s", fall - 44, fall + 4, outcomes));

        // A reload command during the projections discards the pass
        read_pass_count(completed, discarded);
        pass_with_block(start);
        ticks(700);
        write_ok(ADDR_COMMAND, COMMAND_RELOAD);
        finish_pass();
        drain(2000);
        wait_bank(GAIN_A);
        expect_pass_count(completed, discarded + 1, "reload during a pass");
        check_bank(GAIN_A, SET_A, "reload during a pass");

        // Freeze during a pass acts after it, and CAP_CMD before that is refused
        read_ok(ADDR_CAP_DATA0, before_low);
        read_ok(ADDR_CAP_DATA1, before_high);
        read_pass_count(completed, discarded);
        pass_with_block(start);
        ticks(200);
        write_ok(ADDR_CTRL, (32'(step) << 8) | CTRL_FREEZE);
        read_status(status);
        if (status[1] || !status[2])
            fail($sformatf("freeze in the capture phase: STATUS %08h", status));
        capture_read(1, 7, word, response);
        if (response != SLVERR)
            fail($sformatf("CAP_CMD during the capture phase: response %0d", response));
        drain(2000);
        ticks(700 - (cycle - start));
        read_status(status);
        if (status[1] || !status[2])
            fail($sformatf("freeze in the projections: STATUS %08h", status));
        capture_read(2, 9, word, response);
        if (response != SLVERR)
            fail($sformatf("CAP_CMD during the projections: response %0d", response));
        expect_read(ADDR_CAP_DATA0, before_low, "CAP_DATA0 after a refused CAP_CMD");
        expect_read(ADDR_CAP_DATA1, before_high, "CAP_DATA1 after a refused CAP_CMD");
        finish_pass();
        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "frozen after the pass");
        expect_pass_count(completed + 1, discarded, "pass with freeze requested");
        check_bank(GAIN_A, SET_A_PASS, "pass with freeze requested");
        check_capture(CAPTURE_A, 16, "capture after a frozen pass");
        write_ok(ADDR_COMMAND, COMMAND_PASS);
        ticks(40);
        read_status(status);
        if (status[2])
            fail("a pass started while frozen");
        expect_pass_count(completed + 1, discarded, "pass command while frozen");
        write_ok(ADDR_CTRL, 32'(step) << 8);
        wait_status(STATUS_FROZEN, 0, 200, "freeze release");
        restore_bank_a();

        // A core reset with agc_gain = 0 must still load bank 0, since no bank is held after it
        load_bank(GAIN_C, SET_C);
        select_gain(GAIN_C);
        wait_bank(GAIN_C);
        expect_set(SET_C);
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        pulse_core_reset(CORE_RESET_MIN);
        wait_bank(GAIN_C);
        expect_set(SET_C);
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        write_ok(ADDR_COMMAND, COMMAND_PASS);
        wait_status(STATUS_PASS_ACTIVE, STATUS_PASS_ACTIVE, 400, "pass after a core reset at gain 0");
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        finish_pass();
        expect_pass_count(1, 0, "pass after a core reset at gain 0");
        check_bank(GAIN_C, SET_C, "bank 0 after a core reset at gain 0 and a pass with no bins");
    endtask

    // ------------------------------------------------------------------------------------------
    // reset_core: core reset in mid-traffic, and in each core cycle of a write and a read (R8)

    task automatic core_reset_in_write(input int variant, input int cycles);
        logic [127:0] previous;
        logic [127:0] value;
        logic [127:0] stored;
        int response;
        string outcomes;
        logic [7:0] address;
        longint requested;
        longint reset_at;
        longint answered;
        longint accepted;

        address = word_address(GAIN_SCRATCH, 3);
        tap_store_read(address, previous);
        outcomes = "";
        for (int j = -1; j < cycles; j++) begin
            for (int i = 0; i < 4; i++)
                value[32 * i +: 32] = $urandom | 32'h0001_0001;
            for (int i = 0; i < 4; i++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * i), value[32 * i +: 32]);
            write_ok(ADDR_TAP_ADDR, {24'h0, address});
            // Every write here is accepted by edge 4 after the fall, so it must be answered OKAY with
            // the word stored, also when it waits for a load. AWVALID rises one axi_clk cycle after the
            // fork, so that core_rst_n can fall one cycle before it (j = -1) and the handshake lands on
            // the last edge that can take it.
            axi_step();
            fork
                begin
                    ticks(2);
                    axi_write(ADDR_TAP_CMD, TAP_CMD_WRITE, response, 1'b1);
                end
                begin
                    // Variants 1 and 2 start a bank load in the cycle of the request or the next, so that
                    // the write waits for the loader and is performed on the other core_clk phase.
                    if (variant > 0) begin
                        ticks(variant + 1);
                        select_gain(agc_gain == GAIN_A ? GAIN_B : GAIN_A);
                    end
                end
                begin
                    ticks(j + 2);
                    pulse_core_reset(CORE_RESET_MIN);
                end
            join
            requested = request_cycle;
            reset_at = core_reset_cycle;
            answered = response_cycle;
            accepted = accept_cycle;
            wait_bank(agc_gain);
            tap_store_read(address, stored);
            if (response != OKAY || stored !== value)
                fail($sformatf("reset %0d cycles into a tap write (variant %0d): outcome %0d, store holds %h, written %h, was %h (AWVALID from cycle %0d, accepted on core edge %0d after core_rst_n fell in cycle %0d, BVALID taken in %0d)",
                               j, variant, response, stored, value, previous, requested, accepted - reset_at,
                               reset_at, answered));
            outcomes = {outcomes, $sformatf(" %0d%s", accepted - reset_at, response == OKAY ? "O" : "S")};
            previous = stored;
        end
        note($sformatf("core reset in each cycle of a tap write, variant %0d, by AWREADY edge from the fall:%s %s",
                       variant, outcomes, "(O okay, S slverr)"));
    endtask

    task automatic core_reset_in_read(input int cycles);
        logic [31:0] pattern;
        logic [31:0] expected;
        logic [31:0] data;
        int response;
        string outcomes;

        // ARVALID rises two axi_clk cycles after the fork, so that core_rst_n can also fall up to three
        // cycles before it. A read that the AXI side still takes then lands on the last edges that may
        // accept it, and one that it holds back is accepted after the reset and reads the reset value.
        outcomes = "";
        for (int j = -3; j < cycles; j++) begin
            pattern = {21'h0, 3'($urandom), 8'($urandom | 1)};
            write_ok(ADDR_BIN0, pattern);
            axi_step();
            fork
                begin
                    ticks(4);
                    axi_read(ADDR_BIN0, data, response, 1'b1);
                end
                begin
                    ticks(j + 4);
                    pulse_core_reset(CORE_RESET_MIN);
                end
            join
            // The read data that comes with SLVERR is not defined here, so only OKAY data is compared.
            // A read accepted by LAST_ACCEPT_EDGE, or after the reset, is performed, so it must answer OKAY.
            expected = accept_cycle > core_release_cycle ? 32'd0 : pattern;
            if (response == OKAY && data !== expected)
                fail($sformatf("reset %0d cycles into a read: OKAY with %08h, expected %08h", j, data, expected));
            else if (response != OKAY && response != SLVERR)
                fail($sformatf("reset %0d cycles into a read: outcome %0d", j, response));
            else if (response != OKAY &&
                     (accept_cycle <= core_reset_cycle + LAST_ACCEPT_EDGE || accept_cycle > core_release_cycle))
                fail($sformatf("reset %0d cycles into a read: accepted on core edge %0d after the fall, answered %0d",
                               j, accept_cycle - core_reset_cycle, response));
            outcomes = {outcomes, $sformatf(" %0d%s", accept_cycle - core_reset_cycle, response == OKAY ? "O" : "S")};
            wait_bank(agc_gain);
            expect_read(ADDR_BIN0, 0, "BIN0 after a core reset");
        end
        note($sformatf("core reset in each cycle of a read, by ARREADY edge from the fall:%s", outcomes));
    endtask

    // A CAP_CMD read while frozen, with the core reset falling in each cycle around it. Each is accepted
    // by edge 4 after the fall, so it is performed and answered OKAY.
    task automatic core_reset_in_capture(input int cycles);
        int response;
        string outcomes;

        outcomes = "";
        for (int j = -1; j < cycles; j++) begin
            write_ok(ADDR_CTRL, CTRL_FREEZE);
            wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze before a CAP_CMD");
            write_ok(ADDR_CAP_ADDR, 32'($urandom_range(1023)));
            axi_step();
            fork
                begin
                    ticks(2);
                    axi_write(ADDR_CAP_CMD, 1, response, 1'b1);
                end
                begin
                    ticks(j + 2);
                    pulse_core_reset(CORE_RESET_MIN);
                end
            join
            if (response != OKAY)
                fail($sformatf("reset %0d cycles into a CAP_CMD: accepted on core edge %0d after the fall, outcome %0d",
                               j, accept_cycle - core_reset_cycle, response));
            outcomes = {outcomes, $sformatf(" %0d%s", accept_cycle - core_reset_cycle, response == OKAY ? "O" : "S")};
            wait_bank(agc_gain);
        end
        note($sformatf("core reset in each cycle of a CAP_CMD, by AWREADY edge from the fall:%s", outcomes));
    endtask

    // TAP_CMD write, TAP_CMD read and CAP_CMD read with frozen 1, each raised in cycle F - 1 or F with
    // core_rst_n falling in cycle F for 8 to 14 cycles, on both phases of axi_clk against F. Each is
    // accepted on edge 2, 3 or 4 after the fall and must be performed and answered OKAY. The tap store
    // keeps the word written, and the reset clears the registers set up for the command.
    task automatic commands_into_core_reset();
        logic [127:0] word;
        logic [127:0] stored;
        logic [31:0] status;
        logic [31:0] command;
        logic [11:0] target;
        logic [7:0] address;
        longint fall;
        int response;
        int length;
        int accepted;
        int hits [1:LAST_ACCEPT_EDGE];
        string names [0:2];
        string outcomes;

        names = '{"TAP_CMD write", "TAP_CMD read", "CAP_CMD read"};
        address = word_address(GAIN_SCRATCH, 4);
        hits = '{default: 0};
        outcomes = "";
        length = CORE_RESET_MIN;
        select_gain(GAIN_A);
        wait_bank(GAIN_A);
        for (int kind = 0; kind < 3; kind++) begin
            for (int early = 0; early < 2; early++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    word = {$urandom, $urandom, $urandom, $urandom};
                    if (kind < 2) begin
                        for (int i = 0; i < 4; i++)
                            write_ok(ADDR_TAP_DATA0 + 12'(4 * i), word[32 * i +: 32]);
                        write_ok(ADDR_TAP_ADDR, {24'h0, address});
                        target = ADDR_TAP_CMD;
                        command = kind == 0 ? TAP_CMD_WRITE : TAP_CMD_READ;
                    end else begin
                        write_ok(ADDR_CTRL, CTRL_FREEZE);
                        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze before a CAP_CMD");
                        write_ok(ADDR_CAP_ADDR, 32'($urandom_range(1023)));
                        target = ADDR_CAP_CMD;
                        command = 1;
                    end

                    // F + 1 is an axi_clk edge for parity 0 and F + 2 for parity 1
                    axi_step();
                    fall = cycle + 2 + parity;
                    fork
                        begin
                            ticks(fall - early - cycle);
                            axi_write(target, command, response, 1'b1);
                        end
                        begin
                            ticks(fall - cycle);
                            pulse_core_reset(length);
                        end
                    join
                    accepted = int'(accept_cycle - core_reset_cycle);
                    if (accepted < 1 || accepted > LAST_ACCEPT_EDGE)
                        fail($sformatf("%s raised in cycle F - %0d accepted on core edge %0d after the fall", names[kind],
                                       early, accepted));
                    else
                        hits[accepted]++;
                    if (response != OKAY)
                        fail($sformatf("%s accepted on core edge %0d after core_rst_n fell, reset of %0d cycles: outcome %0d",
                                       names[kind], accepted, length, response));
                    outcomes = {outcomes, $sformatf(" %0d%s", accepted, response == OKAY ? "O" : "S")};

                    // After the reset
                    wait_bank(GAIN_A);
                    expect_read(ADDR_CTRL, 0, $sformatf("CTRL after a %s into core reset", names[kind]));
                    expect_read(ADDR_TAP_ADDR, 0, $sformatf("TAP_ADDR after a %s into core reset", names[kind]));
                    expect_read(ADDR_CAP_ADDR, 0, $sformatf("CAP_ADDR after a %s into core reset", names[kind]));
                    for (int i = 0; i < 4; i++)
                        expect_read(ADDR_TAP_DATA0 + 12'(4 * i), 0,
                                    $sformatf("TAP_DATA%0d after a %s into core reset", i, names[kind]));
                    expect_read(ADDR_CAP_DATA0, 0, $sformatf("CAP_DATA0 after a %s into core reset", names[kind]));
                    expect_read(ADDR_CAP_DATA1, 0, $sformatf("CAP_DATA1 after a %s into core reset", names[kind]));
                    read_status(status);
                    if (status[1])
                        fail($sformatf("STATUS %08h frozen after a core reset", status));
                    if (kind == 0) begin
                        tap_store_read(address, stored);
                        if (stored !== word)
                            fail($sformatf("TAP_CMD write accepted on core edge %0d after core_rst_n fell: store holds %h, written %h",
                                           accepted, stored, word));
                    end
                    length = length == 14 ? CORE_RESET_MIN : length + 1;
                end
            end
            note($sformatf("%s into core reset, by handshake edge from the fall:%s (O okay, S slverr)", names[kind],
                           outcomes));
            outcomes = "";
        end
        for (int e = 3; e <= LAST_ACCEPT_EDGE; e++)
            if (hits[e] == 0)
                fail($sformatf("no command accepted on core edge %0d after core_rst_n fell", e));
    endtask

    task automatic test_reset_core();
        int response;
        int first_edge;
        logic [31:0] data;

        watchdog_cycles = 120000;
        start_up(GAIN_A);
        load_bank(GAIN_B, SET_B);
        use_bank(GAIN_A, SET_A);

        // Registers away from their reset values, and one pass counted
        write_ok(ADDR_CTRL, 32'h0000_0700);
        write_ok(ADDR_TAP_ADDR, 32'h55);
        write_ok(ADDR_CAP_ADDR, 32'h2AA);
        write_ok(ADDR_BIN0, 32'h0000_0321);
        write_ok(ADDR_TAP_DATA0, 32'h1234_5678);
        stream_start(SOURCE_BLOCK, -1, 20);
        start_pass();
        finish_pass();

        // Core reset alone in mid-traffic; frames start again from the first cycle after it
        background_start();
        ticks(150 + $urandom_range(50));
        expect_change(SET_ZERO);
        expect_change(SET_A);
        background_enable = 1'b0;
        pulse_core_reset(12);
        background_stop();
        wait_bank(GAIN_A);
        settle_sets();
        expect_read(ADDR_CTRL, 0, "CTRL after core reset");
        expect_read(ADDR_TAP_ADDR, 0, "TAP_ADDR after core reset");
        expect_read(ADDR_CAP_ADDR, 0, "CAP_ADDR after core reset");
        expect_read(ADDR_BIN0, 0, "BIN0 after core reset");
        expect_read(ADDR_TAP_DATA0, 0, "TAP_DATA0 after core reset");
        expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after core reset");
        ticks(200);

        // A write in the first axi_clk cycle after the pin rises waits for the core and completes on
        // the first axi_clk edge from FIRST_ACCEPT_EDGE on, for a release on either phase of axi_clk
        for (int shift = 0; shift < 2; shift++) begin
            expect_change(SET_ZERO);
            expect_change(SET_A);
            axi_step();
            ticks(shift);
            pulse_core_reset(CORE_RESET_MIN);
            axi_write(ADDR_BIN0 + 12'h8, 32'h0000_0456 + shift, response);
            first_edge = FIRST_ACCEPT_EDGE + ((core_release_cycle + FIRST_ACCEPT_EDGE) % 2 != axi_phase);
            if (response != OKAY || accept_cycle - core_release_cycle != first_edge)
                fail($sformatf("write right after core reset: response %0d, accepted on core edge %0d after core_rst_n rose, expected edge %0d",
                               response, accept_cycle - core_release_cycle, first_edge));
            note($sformatf("first handshake after core_rst_n rose on core edge %0d",
                           accept_cycle - core_release_cycle));
            expect_read(ADDR_BIN0 + 12'h8, 32'h0000_0456 + shift, "write right after core reset");
            wait_bank(GAIN_A);
            settle_sets();
        end
        stream_stop();
        drain(2000);

        // Core reset in each cycle of a transfer
        core_reset_in_write(0, 30);
        core_reset_in_write(1, 40);
        core_reset_in_write(2, 40);
        core_reset_in_read(30);
        core_reset_in_capture(12);
        commands_into_core_reset();
    endtask

    // ------------------------------------------------------------------------------------------
    // reset_axi: AXI reset alone keeps the stream and the core, and in each cycle of a transfer (R8)

    // A TAP_CMD held behind a bank load that begins just before the access reaches the store port, and an
    // AXI reset from the cycle after its handshake, so that the core sees the reset while the access
    // waits. The access is abandoned, and the first request after the reset is performed normally and
    // never answered by it. `delay` moves the load, so that the abandoned access ends on either core_clk
    // phase. Behind a held read that request is an unmapped read, answered SLVERR. Behind a held write it
    // is a TAP_CMD read of the same word while bank loads keep restarting, which must return that word
    // (old or new), never a word that a load read.
    bit hold_loads = 1'b0;

    task automatic held_access_across_axi_reset(input int delay, input bit held_write);
        logic [127:0] previous;
        logic [127:0] value;
        logic [127:0] read_back;
        logic [31:0] data;
        logic [7:0] address;
        longint lead;
        longint handshake;
        int held_response;
        int response;

        address = word_address(GAIN_SCRATCH, 6);
        if (held_write) begin
            tap_store_read(address, previous);
            for (int i = 0; i < 4; i++)
                value[32 * i +: 32] = $urandom | 32'h0008_0008;
            for (int i = 0; i < 4; i++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * i), value[32 * i +: 32]);
        end
        write_ok(ADDR_TAP_ADDR, {24'h0, address});
        lead = accept_cycle - request_cycle;

        axi_step();
        handshake = cycle + lead;
        fork
            axi_write(ADDR_TAP_CMD, held_write ? TAP_CMD_WRITE : TAP_CMD_READ, held_response, 1'b1);
            begin
                ticks(handshake - delay - cycle);
                select_gain(GAIN_B);
            end
            begin
                ticks(handshake - cycle);
                pulse_axi_reset(AXI_RESET_MIN);
            end
        join
        if (accept_cycle != handshake)
            fail($sformatf("held TAP_CMD accepted in cycle %0d, aimed at %0d", accept_cycle, handshake));
        if (held_response != ABORTED)
            fail($sformatf("TAP_CMD held by a bank load across an AXI reset: outcome %0d", held_response));

        wait (axi_rst_n);
        hold_loads = 1'b1;
        fork
            begin
                if (held_write)
                    axi_write(ADDR_TAP_CMD, TAP_CMD_READ, response, 1'b1);
                else
                    axi_read(12'h050, data, response, 1'b1);
                hold_loads = 1'b0;
            end
            for (int i = 0; i < 20 && hold_loads; i++) begin
                select_gain(agc_gain == GAIN_A ? GAIN_B : GAIN_A);
                ticks(3);
            end
        join
        if (!held_write && response != SLVERR)
            fail($sformatf("unmapped read behind an abandoned TAP_CMD (delay %0d): outcome %0d, data %08h", delay,
                           response, data));
        if (held_write) begin
            for (int i = 0; i < 4; i++) begin
                read_ok(ADDR_TAP_DATA0 + 12'(4 * i), data);
                read_back[32 * i +: 32] = data;
            end
            if (response != OKAY || (read_back !== previous && read_back !== value))
                fail($sformatf("TAP_CMD read behind an abandoned write (delay %0d): outcome %0d, TAP_DATA %h, store had %h, write was %h",
                               delay, response, read_back, previous, value));
        end
        select_gain(GAIN_A);
        wait_bank(GAIN_A);
    endtask

    task automatic test_reset_axi();
        logic [127:0] previous;
        logic [127:0] value;
        logic [127:0] poison;
        logic [127:0] stored;
        logic [31:0] data;
        logic [31:0] old_ctrl;
        logic [31:0] new_ctrl;
        logic [7:0] address;
        int response;
        int first_response;
        int completed;
        int discarded;
        string outcomes;

        watchdog_cycles = 60000;
        start_up(GAIN_A);
        use_bank(GAIN_A, SET_A);
        write_ok(ADDR_CTRL, 32'h0000_0500);
        write_ok(ADDR_BIN0 + 12'h4, 32'h0000_0277);
        write_ok(ADDR_TAP_ADDR, 32'h0000_00A5);

        // AXI reset of 16 axi_clk cycles in mid-traffic, with a pass running; no frame may be lost
        stream_start(SOURCE_BLOCK, -1, 0);
        start_pass();
        background_start();
        ticks(100 + $urandom_range(40));
        background_enable = 1'b0;
        pulse_axi_reset(32);
        wait (!background_busy);
        axi_write(ADDR_BIN0 + 12'hC, 32'h0000_0199, response, 1'b1);
        if (response != OKAY)
            fail($sformatf("write in the first axi_clk cycle after AXI reset: response %0d", response));
        expect_read(ADDR_BIN0 + 12'hC, 32'h0000_0199, "write right after AXI reset");
        expect_read(ADDR_CTRL, 32'h0000_0500, "CTRL across AXI reset");
        expect_read(ADDR_BIN0 + 12'h4, 32'h0000_0277, "BIN1 across AXI reset");
        expect_read(ADDR_TAP_ADDR, 32'h0000_00A5, "TAP_ADDR across AXI reset");
        finish_pass();
        expect_pass_count(1, 0, "pass across AXI reset");
        stream_stop();
        drain(2000);

        // AXI reset in each cycle of a tap write. Whether the core performed it is free, but it is
        // performed once at most: TAP_DATA is overwritten right after, and the store must never take that.
        address = word_address(GAIN_SCRATCH, 5);
        tap_store_read(address, previous);
        outcomes = "";
        for (int j = 0; j < 24; j++) begin
            for (int i = 0; i < 4; i++) begin
                value[32 * i +: 32] = $urandom | 32'h0002_0002;
                poison[32 * i +: 32] = $urandom | 32'h0004_0004;
            end
            for (int i = 0; i < 4; i++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * i), value[32 * i +: 32]);
            write_ok(ADDR_TAP_ADDR, {24'h0, address});
            axi_step();
            fork
                axi_write(ADDR_TAP_CMD, TAP_CMD_WRITE, response, 1'b1);
                begin
                    ticks(j);
                    pulse_axi_reset(AXI_RESET_MIN);
                end
            join
            wait (axi_rst_n);
            axi_write(ADDR_TAP_DATA0, poison[31:0], first_response, 1'b1);
            if (first_response != OKAY)
                fail($sformatf("write right after AXI reset: response %0d", first_response));
            for (int i = 1; i < 4; i++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * i), poison[32 * i +: 32]);
            ticks(40);
            for (int i = 0; i < 4; i++)
                expect_read(ADDR_TAP_DATA0 + 12'(4 * i), poison[32 * i +: 32], "TAP_DATA written after AXI reset");
            tap_store_read(address, stored);
            if (stored !== value && stored !== previous)
                fail($sformatf("AXI reset %0d cycles into a tap write: store holds %h, neither %h nor %h", j,
                               stored, value, previous));
            if (response == OKAY && stored !== value)
                fail($sformatf("AXI reset %0d cycles into a tap write: OKAY came but the store holds %h", j, stored));
            outcomes = {outcomes, stored === value ? "P" : "N"};
            previous = stored;
        end
        note($sformatf("AXI reset in each cycle of a tap write: %s (P performed, N not)", outcomes));

        // AXI reset in each cycle of a register write and of a read
        old_ctrl = 32'h0000_0300;
        write_ok(ADDR_CTRL, old_ctrl);
        for (int j = 0; j < 20; j++) begin
            new_ctrl = 32'(($urandom_range(14) + 1) << 8);
            axi_step();
            fork
                axi_write(ADDR_CTRL, new_ctrl, response, 1'b1);
                begin
                    ticks(j);
                    pulse_axi_reset(AXI_RESET_MIN);
                end
            join
            wait (axi_rst_n);
            ticks(20);
            read_ok(ADDR_CTRL, data);
            if (data !== old_ctrl && data !== new_ctrl)
                fail($sformatf("AXI reset %0d cycles into a CTRL write: CTRL %08h, neither %08h nor %08h", j, data,
                               old_ctrl, new_ctrl));
            old_ctrl = data;
        end
        for (int j = 0; j < 20; j++) begin
            axi_step();
            fork
                axi_read(ADDR_BIN0 + 12'h4, data, response, 1'b1);
                begin
                    ticks(j);
                    pulse_axi_reset(AXI_RESET_MIN);
                end
            join
            if (response == OKAY && data !== 32'h0000_0277)
                fail($sformatf("read with AXI reset %0d cycles in: %08h", j, data));
            wait (axi_rst_n);
            expect_read(ADDR_BIN0 + 12'h4, 32'h0000_0277, "BIN1 after AXI reset in a read");
        end
        read_pass_count(completed, discarded);
        if (completed != 1 || discarded != 0)
            fail($sformatf("PASS_COUNT %0d/%0d after AXI resets", completed, discarded));

        for (int delay = 0; delay < 4; delay++) begin
            held_access_across_axi_reset(delay, 1'b0);
            held_access_across_axi_reset(delay, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------------------------
    // reset_min: both resets at their minimum length, alone and together, after random traffic

    task automatic test_reset_min();
        int kind;
        int gain;
        int offset;
        int response;
        logic [31:0] ctrl;
        logic [31:0] bin;

        watchdog_cycles = 60000;
        start_up(GAIN_A, CORE_RESET_MIN);
        load_bank(GAIN_B, SET_B);
        use_bank(GAIN_A, SET_A);
        gain = GAIN_A;

        for (int round = 0; round < 10; round++) begin
            kind = round % 5;

            // Random traffic: stream with gaps, gain changes, passes with no bins, register writes
            ctrl = 32'(($urandom_range(15) << 8) | ($urandom_range(1) << 1));
            bin = {21'h0, 3'($urandom), 8'($urandom)};
            write_ok(ADDR_CTRL, ctrl);
            write_ok(ADDR_BIN0, bin);
            stream_start(SOURCE_BLOCK, -1, $urandom_range(40));
            write_ok(ADDR_COMMAND, COMMAND_PASS);
            background_start();
            for (int i = 0; i < 3; i++) begin
                ticks($urandom_range(120, 20));
                gain = (gain == GAIN_A) ? GAIN_B : GAIN_A;
                expect_change(gain == GAIN_A ? SET_A : SET_B);
                select_gain(gain);
            end
            ticks($urandom_range(60));

            // Reset: core alone, AXI alone, together, AXI first, core first
            if (kind != 1) begin
                expect_change(SET_ZERO);
                expect_change(gain == GAIN_A ? SET_A : SET_B);
            end
            offset = $urandom_range(1, 6);
            background_enable = 1'b0;
            case (kind)
                0: pulse_core_reset(CORE_RESET_MIN);
                1: pulse_axi_reset(AXI_RESET_MIN);
                2: fork
                       pulse_core_reset(CORE_RESET_MIN);
                       pulse_axi_reset(AXI_RESET_MIN);
                   join
                3: fork
                       pulse_axi_reset(AXI_RESET_MIN);
                       begin
                           ticks(offset);
                           pulse_core_reset(CORE_RESET_MIN);
                       end
                   join
                default: fork
                       pulse_core_reset(CORE_RESET_MIN);
                       begin
                           ticks(offset);
                           pulse_axi_reset(AXI_RESET_MIN);
                       end
                   join
            endcase
            wait (!background_busy);

            // First access, then the state each reset must leave
            axi_write(ADDR_BIN0 + 12'h20, 32'h0000_0011 * (round + 1), response, kind != 0);
            if (response != OKAY)
                fail($sformatf("round %0d: first write after the reset: response %0d", round, response));
            expect_read(ADDR_BIN0 + 12'h20, 32'h0000_0011 * (round + 1), "first write after the reset");
            wait_bank(gain);
            settle_sets();
            if (kind == 1) begin
                expect_read(ADDR_CTRL, ctrl, "CTRL across AXI reset");
                expect_read(ADDR_BIN0, bin, "BIN0 across AXI reset");
            end else begin
                expect_read(ADDR_CTRL, 0, "CTRL after core reset");
                expect_read(ADDR_BIN0, 0, "BIN0 after core reset");
                expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after core reset");
                expect_read(ADDR_CAP_DATA0, 0, "CAP_DATA0 after core reset");
            end
            note($sformatf("round %0d: reset kind %0d passed its checks", round, kind));
        end
        stream_stop();
        drain(2000);
    endtask

    // ------------------------------------------------------------------------------------------
    // registers: reset values, access types, unmapped addresses, write before read, tap round trip

    task automatic check_register_file(input logic [31:0] expected [0:22], input string what);
        logic [11:0] addresses [0:22];
        addresses = '{ADDR_CTRL, ADDR_TAP_ADDR, ADDR_TAP_DATA0, ADDR_TAP_DATA0 + 12'h4, ADDR_TAP_DATA0 + 12'h8,
                       ADDR_TAP_DATA0 + 12'hC, ADDR_CAP_ADDR, ADDR_BIN0, ADDR_BIN0 + 12'h4, ADDR_BIN0 + 12'h8,
                       ADDR_BIN0 + 12'hC, ADDR_BIN0 + 12'h10, ADDR_BIN0 + 12'h14, ADDR_BIN0 + 12'h18,
                       ADDR_BIN0 + 12'h1C, ADDR_BIN0 + 12'h20, ADDR_BIN0 + 12'h24, ADDR_BIN0 + 12'h28,
                       ADDR_BIN0 + 12'h2C, ADDR_BIN0 + 12'h30, ADDR_BIN0 + 12'h34, ADDR_BIN0 + 12'h38,
                       ADDR_BIN0 + 12'h3C};
        for (int i = 0; i < 23; i++)
            expect_read(addresses[i], expected[i], what);
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] shadow [0:22];
        logic [31:0] masks [0:22];
        logic [11:0] addresses [0:22];
        logic [11:0] unmapped [0:11];
        logic [127:0] word;
        logic [127:0] stored;
        int response;
        int write_response;
        int read_response;

        watchdog_cycles = 40000;
        start_up(GAIN_A);
        addresses = '{ADDR_CTRL, ADDR_TAP_ADDR, ADDR_TAP_DATA0, ADDR_TAP_DATA0 + 12'h4, ADDR_TAP_DATA0 + 12'h8,
                       ADDR_TAP_DATA0 + 12'hC, ADDR_CAP_ADDR, ADDR_BIN0, ADDR_BIN0 + 12'h4, ADDR_BIN0 + 12'h8,
                       ADDR_BIN0 + 12'hC, ADDR_BIN0 + 12'h10, ADDR_BIN0 + 12'h14, ADDR_BIN0 + 12'h18,
                       ADDR_BIN0 + 12'h1C, ADDR_BIN0 + 12'h20, ADDR_BIN0 + 12'h24, ADDR_BIN0 + 12'h28,
                       ADDR_BIN0 + 12'h2C, ADDR_BIN0 + 12'h30, ADDR_BIN0 + 12'h34, ADDR_BIN0 + 12'h38,
                       ADDR_BIN0 + 12'h3C};
        masks[0] = 32'h0000_0F03;
        masks[1] = 32'h0000_00FF;
        for (int i = 2; i < 6; i++)
            masks[i] = 32'hFFFF_FFFF;
        masks[6] = 32'h0000_03FF;
        for (int i = 7; i < 23; i++)
            masks[i] = 32'h8000_07FF;

        // Reset values
        expect_read(ADDR_ID, ID_BASE + 32'(taps), "ID");
        for (int i = 0; i < 23; i++)
            shadow[i] = 0;
        check_register_file(shadow, "reset value");
        expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT reset value");
        expect_read(ADDR_CAP_DATA0, 0, "CAP_DATA0 reset value");
        expect_read(ADDR_CAP_DATA1, 0, "CAP_DATA1 reset value");
        expect_read(ADDR_COMMAND, 0, "COMMAND reads 0");
        expect_read(ADDR_TAP_CMD, 0, "TAP_CMD reads 0");
        expect_read(ADDR_CAP_CMD, 0, "CAP_CMD reads 0");
        wait_bank(GAIN_A);
        expect_read(ADDR_STATUS, STATUS_BANK_VALID | (32'(GAIN_A) << 8) | (32'(GAIN_A) << 16), "STATUS after reset");

        // Read-write registers keep their fields and read 0 elsewhere
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 23; i++) begin
                data = round == 0 ? 32'hFFFF_FFFF : $urandom;
                write_ok(addresses[i], data);
                shadow[i] = data & masks[i];
            end
            check_register_file(shadow, "read-write register");
        end

        // Read-only registers ignore writes; write-only ones read 0
        write_ok(ADDR_ID, 32'h0);
        write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
        write_ok(ADDR_PASS_COUNT, 32'hFFFF_FFFF);
        write_ok(ADDR_CAP_DATA0, 32'hFFFF_FFFF);
        write_ok(ADDR_CAP_DATA1, 32'hFFFF_FFFF);
        expect_read(ADDR_ID, ID_BASE + 32'(taps), "ID after a write");
        expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after a write");
        expect_read(ADDR_CAP_DATA0, 0, "CAP_DATA0 after a write");
        expect_read(ADDR_CAP_DATA1, 0, "CAP_DATA1 after a write");
        write_ok(ADDR_COMMAND, 0);
        write_ok(ADDR_TAP_CMD, 0);
        check_register_file(shadow, "after writes to read-only and idle commands");

        // Unmapped addresses: SLVERR, read data 0, no effect
        unmapped = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h050, 12'h0FC, 12'h140, 12'h200, 12'h7FC,
                     12'h800, 12'hFFC};
        for (int i = 0; i < 12; i++) begin
            axi_read(unmapped[i], data, response);
            if (response != SLVERR || data !== 0)
                fail($sformatf("read of unmapped %03h: response %0d data %08h", unmapped[i], response, data));
            axi_write(unmapped[i], 32'hFFFF_FFFF, response);
            if (response != SLVERR)
                fail($sformatf("write to unmapped %03h: response %0d", unmapped[i], response));
        end
        check_register_file(shadow, "after unmapped writes");
        expect_read(ADDR_PASS_COUNT, 0, "PASS_COUNT after unmapped writes");

        // Address bits 1:0 and WSTRB are ignored
        write_ok(ADDR_CTRL + 12'h3, 32'h0000_0502);
        expect_read(ADDR_CTRL + 12'h1, 32'h0000_0502, "CTRL through address bits 1:0");
        write_strobe = 4'h0;
        write_ok(ADDR_BIN0 + 12'h2, 32'h0000_0642);
        write_strobe = 4'hF;
        expect_read(ADDR_BIN0, 32'h0000_0642, "write with WSTRB 0");
        write_ok(ADDR_CTRL, 0);
        shadow[0] = 0;
        shadow[7] = 32'h0000_0642;

        // Write and read presented together: the write goes first
        for (int i = 0; i < 4; i++) begin
            data = $urandom & masks[8 + i] & ~32'h8000_0000;
            axi_step();
            fork
                axi_write(addresses[8 + i], data, write_response, 1'b1);
                axi_read(addresses[8 + i], status, read_response, 1'b1);
            join
            if (write_response != OKAY || read_response != OKAY || status !== data)
                fail($sformatf("write and read of %03h together: responses %0d/%0d, read %08h, written %08h",
                               addresses[8 + i], write_response, read_response, status, data));
            shadow[8 + i] = data;
        end

        // Responses held under BREADY and RREADY back-pressure
        bready_delay = 5;
        rready_delay = 5;
        write_ok(ADDR_TAP_ADDR, 32'h0000_0033);
        expect_read(ADDR_TAP_ADDR, 32'h0000_0033, "read under RREADY back-pressure");
        axi_read(12'h204, data, response);
        if (response != SLVERR)
            fail($sformatf("unmapped read under back-pressure: response %0d", response));
        bready_delay = 0;
        rready_delay = 0;
        shadow[1] = 32'h0000_0033;

        // AW four edges before W: nothing is accepted until both are there
        axi_write(ADDR_TAP_ADDR, 32'h0000_0044, response, 1'b0, 4);
        if (response != OKAY)
            fail($sformatf("write after an early AWVALID: response %0d", response));
        shadow[1] = 32'h0000_0044;
        check_register_file(shadow, "after paired transfers");

        // TAP_DATA and TAP_CMD round trip, all four fields whatever TAPS is
        for (int i = 0; i < 6; i++) begin
            word = {$urandom, $urandom, $urandom, $urandom};
            tap_store_write(word_address(GAIN_SCRATCH + i, i), word);
            for (int k = 0; k < 4; k++)
                write_ok(ADDR_TAP_DATA0 + 12'(4 * k), 0);
            tap_store_read(word_address(GAIN_SCRATCH + i, i), stored);
            if (stored !== word)
                fail($sformatf("tap store word %02h reads %h, written %h", word_address(GAIN_SCRATCH + i, i), stored,
                               word));
        end

        // Both TAP_CMD bits: write only
        word = {$urandom, $urandom, $urandom, $urandom};
        for (int k = 0; k < 4; k++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * k), word[32 * k +: 32]);
        write_ok(ADDR_TAP_ADDR, {24'h0, word_address(GAIN_SCRATCH + 7, 1)});
        write_ok(ADDR_TAP_CMD, TAP_CMD_WRITE | TAP_CMD_READ);
        for (int k = 0; k < 4; k++)
            expect_read(ADDR_TAP_DATA0 + 12'(4 * k), word[32 * k +: 32], "TAP_DATA after TAP_CMD with both bits");
        for (int k = 0; k < 4; k++)
            write_ok(ADDR_TAP_DATA0 + 12'(4 * k), 0);
        tap_store_read(word_address(GAIN_SCRATCH + 7, 1), stored);
        if (stored !== word)
            fail($sformatf("TAP_CMD with both bits stored %h, expected %h", stored, word));

        // CAP_CMD while not frozen: SLVERR, CAP_DATA unchanged
        axi_write(ADDR_CAP_CMD, 1, response);
        if (response != SLVERR)
            fail($sformatf("CAP_CMD while not frozen: response %0d", response));
        expect_read(ADDR_CAP_DATA0, 0, "CAP_DATA0 after a refused CAP_CMD");

        // A tap write into the held bank marks it stale until a reload
        tap_store_write(word_address(GAIN_A, 2), {$urandom, $urandom, $urandom, $urandom});
        wait_status(STATUS_STALE, STATUS_STALE, 100, "stale after a write into the held bank");
        write_ok(ADDR_COMMAND, COMMAND_RELOAD);
        wait_bank(GAIN_A);
        expect_read(ADDR_STATUS, STATUS_BANK_VALID | (32'(GAIN_A) << 8) | (32'(GAIN_A) << 16), "STATUS after reload");

        // Freeze with no pass running, and a capture read while frozen
        write_ok(ADDR_CTRL, CTRL_FREEZE);
        wait_status(STATUS_FROZEN, STATUS_FROZEN, 200, "freeze with no pass");
        axi_write(ADDR_CAP_CMD, 1, response);
        if (response != OKAY)
            fail($sformatf("CAP_CMD while frozen: response %0d", response));
        write_ok(ADDR_CTRL, 0);
        wait_status(STATUS_FROZEN, 0, 200, "freeze release");
    endtask

    // ------------------------------------------------------------------------------------------
    // saturation: the flags of ECO 1 and their clear bits, with the strongest frames of every band

    // Round to nearest, ties away from zero
    function automatic longint round_shift(input longint value, input int shift);
        return (value + (longint'(1) <<< (shift - 1)) - (value < 0 ? 1 : 0)) >>> shift;
    endfunction

    function automatic longint sym8(input longint value);
        return value > 127 ? 127 : (value < -127 ? -127 : value);
    endfunction

    function automatic longint sat10(input longint value);
        return value > 511 ? 511 : (value < -512 ? -512 : value);
    endfunction

    // Band samples of frame n of block c, streamed from a core reset: I of band k in bands[2k], Q in
    // bands[2k+1]
    task automatic block_bands(input int c, input int n, output longint bands [0:7]);
        longint branch [0:7];
        longint sum;
        logic [47:0] beat;
        int m;

        for (int r = 0; r < 8; r++) begin
            sum = 0;
            for (int p = 0; p <= n; p++) begin
                beat = extreme_in[2 * (8 * c + n - p) + r / 4];
                sum += (p % 2 == 0 ? 1 : -1) * PROTOTYPE[8 * p + 7 - r] * longint'($signed(beat[12 * (r % 4) +: 12]));
            end
            branch[r] = round_shift(sum, 8);
        end
        for (int k = 0; k < 4; k++) begin
            bands[2 * k] = 0;
            bands[2 * k + 1] = 0;
            for (int r = 0; r < 8; r++) begin
                m = ((2 * k + 1) * r) % 16;
                bands[2 * k] += branch[r] * COSINE[m];
                bands[2 * k + 1] -= branch[r] * SINE[m];
            end
            bands[2 * k] = round_shift(bands[2 * k], 15);
            bands[2 * k + 1] = round_shift(bands[2 * k + 1], 15);
        end
    endtask

    // Square (z[0], z[1]) and cube (z[2], z[3]) of band k, the square conjugated for bands 2 and 3
    task automatic basis_terms(input longint band_i, input longint band_q, input int k, output longint z [0:3]);
        longint u;
        longint w;
        longint power;

        u = sat10(round_shift(band_i, 4));
        w = sat10(round_shift(band_q, 4));
        z[0] = sym8(round_shift(u * u - w * w, 9));
        z[1] = sym8(round_shift(2 * u * w, 9));
        if (k >= 2)
            z[1] = -z[1];
        power = round_shift(u * u + w * w, 9);
        z[2] = sym8(round_shift(u * power, 8));
        z[3] = sym8(round_shift(w * power, 8));
    endtask

    // 8-bit tap that drives its product with `term` furthest against `direction`
    function automatic longint opposing_tap(input longint term, input int direction);
        return term * direction > 0 ? -128 : 127;
    endfunction

    // Block c of eight frames ends on the frame that drives band c / 4 furthest, in I for c / 2 even and
    // in Q otherwise, upwards for c even. Each sample takes the sign of its weight in that band value
    // (polyphase sign, prototype coefficient and twiddle), and the two branches that land in the band get
    // the taps that subtract most from it in the last two frames. Every other tap is zero, so the other
    // bands present their band samples.
    task automatic build_extreme_stream();
        longint bands [0:7];
        longint frame_bands [0:7][0:7];
        longint z [0:3];
        longint terms [0:7][0:3];
        longint committed [0:1][0:1][0:1];
        longint acc_i;
        longint acc_q;
        longint correction_i;
        longint correction_q;
        logic [111:0] word;
        int band;
        int source;
        int part;
        int direction;
        int m;
        int twiddle;
        int frame;
        int weight;

        for (int c = 0; c < EXTREME_CASES; c++) begin
            band = c / 4;
            source = SQUARE_SOURCE[band];
            part = (c / 2) % 2;
            direction = c % 2 == 0 ? 1 : -1;
            for (int r = 0; r < 8; r++) begin
                m = ((2 * band + 1) * r) % 16;
                twiddle = part == 0 ? COSINE[m] : -SINE[m];
                for (int p = 0; p < 8; p++) begin
                    weight = direction * (twiddle < 0 ? -1 : 1) * (p % 2 == 0 ? 1 : -1) * PROTOTYPE[8 * p + 7 - r];
                    frame = 8 * c + 7 - p;
                    extreme_in[2 * frame + r / 4][12 * (r % 4) +: 12] = weight < 0 ? 12'(SAMPLE_LOW) : 12'(SAMPLE_HIGH);
                end
            end

            // Cube of the band (terms 0, 1) and the square that lands in it (terms 2, 3), frame by frame
            for (int n = 0; n < 8; n++) begin
                block_bands(c, n, bands);
                for (int i = 0; i < 8; i++)
                    frame_bands[n][i] = bands[i];
                basis_terms(bands[2 * band], bands[2 * band + 1], band, z);
                terms[n][0] = z[2];
                terms[n][1] = z[3];
                basis_terms(bands[2 * source], bands[2 * source + 1], source, z);
                terms[n][2] = z[0];
                terms[n][3] = z[1];
            end

            // Committed taps against frames 7 and 6. I of y is gI zI - gQ zQ, Q of y is gI zQ + gQ zI.
            for (int b = 0; b < 2; b++) begin
                for (int t = 0; t < 2; t++) begin
                    committed[b][t][0] = opposing_tap(part == 0 ? terms[7 - t][2 * b] : terms[7 - t][2 * b + 1],
                                                      direction);
                    committed[b][t][1] = opposing_tap(part == 0 ? -terms[7 - t][2 * b + 1] : terms[7 - t][2 * b],
                                                      direction);
                end
            end
            for (int br = 0; br < 8; br++)
                extreme_words[8 * c + br] = '0;
            for (int t = 0; t < 2; t++) begin
                extreme_words[8 * c + 2 * band + 1][32 * t +: 32] = {16'(committed[0][t][0] * 256),
                                                                     16'(committed[0][t][1] * 256)};
                extreme_words[8 * c + 2 * source][32 * t +: 32] = {16'(committed[1][t][0] * 256),
                                                                   16'(committed[1][t][1] * 256)};
            end

            // Presented words: band samples, and in the target band the rounded difference
            for (int n = 0; n < 8; n++) begin
                for (int k = 0; k < 4; k++)
                    word[28 * k +: 28] = {14'(frame_bands[n][2 * k]), 14'(frame_bands[n][2 * k + 1])};
                correction_i = 0;
                correction_q = 0;
                for (int b = 0; b < 2; b++) begin
                    acc_i = 0;
                    acc_q = 0;
                    for (int t = 0; t < 2 && t <= n; t++) begin
                        acc_i += committed[b][t][0] * terms[n - t][2 * b] - committed[b][t][1] * terms[n - t][2 * b + 1];
                        acc_q += committed[b][t][0] * terms[n - t][2 * b + 1] + committed[b][t][1] * terms[n - t][2 * b];
                    end
                    correction_i += round_shift(acc_i, 4);
                    correction_q += round_shift(acc_q, 4);
                end
                word[28 * band +: 28] = {14'(round_shift(16 * frame_bands[n][2 * band] - correction_i, 4)),
                                         14'(round_shift(16 * frame_bands[n][2 * band + 1] - correction_q, 4))};
                extreme_out[8 * c + n] = word;
            end
        end
    endtask

    task automatic test_saturation();
        logic [31:0] status;
        logic [27:0] field;
        logic [31:0] command;
        int value;
        int largest;
        string line;
        string needs_clamp [$];

        // Each block from a core reset with its own taps in the held bank, so that its first frame meets
        // empty delay lines and the taps are committed before it. The clear bit of another band is written
        // while the block flows, and STATUS is read once its last frame is out.
        stream_stop();
        drain(2000);
        build_extreme_stream();
        load_bank(GAIN_ZERO, SET_ZERO);
        select_gain(GAIN_ZERO);
        for (int c = 0; c < EXTREME_CASES; c++) begin
            for (int br = 0; br < 8; br++)
                if (extreme_words[8 * c + br] !== (c == 0 ? set_word(SET_ZERO, br) : extreme_words[8 * c - 8 + br]))
                    tap_store_write(word_address(GAIN_ZERO, br), extreme_words[8 * c + br]);
            pulse_core_reset(CORE_RESET_MIN);
            wait_bank(GAIN_ZERO);
            extreme_base = 8 * c;
            stream_start(SOURCE_EXTREME, 8, 0);
            write_ok(ADDR_COMMAND, 32'h1 << (COMMAND_CLEAR_SHIFT + (c / 4 + 1) % 4));
            drain(2000);
            read_status(status);
        end
        load_bank(GAIN_ZERO, SET_ZERO);
        stream_stop();

        largest = 0;
        line = "";
        for (int c = 0; c < EXTREME_CASES; c++) begin
            field = extreme_out[8 * c + 7][28 * (c / 4) +: 28];
            value = (c / 2) % 2 == 0 ? int'($signed(field[27:14])) : int'($signed(field[13:0]));
            line = {line, $sformatf(" %0d", value)};
            if (value > largest || -value > largest)
                largest = value < 0 ? -value : value;
        end
        note($sformatf("strongest frames, bands 0 to 3 in I high, I low, Q high, Q low:%s", line));

        // ADC idle. Writing the zero bank back into the held bank sets stale, which only a load clears, so
        // no clear bit may start a load or a pass.
        wait_status(STATUS_STALE, STATUS_STALE, 100, "stale after a write into the held bank");
        for (int b = 0; b <= 4; b++) begin
            command = b < 4 ? 32'h1 << (COMMAND_CLEAR_SHIFT + b) : COMMAND_CLEAR_ALL;
            write_ok(ADDR_COMMAND, command);
            ticks(40);
            read_status(status);
            if ((status & (STATUS_STALE | STATUS_LOAD_ACTIVE | STATUS_PASS_ACTIVE)) != STATUS_STALE)
                fail($sformatf("COMMAND %02h with the ADC idle: STATUS %08h", command, status));
        end

        // Reload and pass still act with every clear bit set
        write_ok(ADDR_COMMAND, COMMAND_CLEAR_ALL | COMMAND_RELOAD);
        wait_bank(GAIN_ZERO);
        wait_status(STATUS_STALE, 0, 100, "stale after a reload with the clear bits");
        pulse_core_reset(CORE_RESET_MIN);
        wait_bank(GAIN_ZERO);
        expect_set(SET_ZERO);
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        write_ok(ADDR_COMMAND, COMMAND_CLEAR_ALL | COMMAND_PASS);
        wait_status(STATUS_PASS_ACTIVE, STATUS_PASS_ACTIVE, 400, "pass with the clear bits");
        stream_start(SOURCE_BLOCK, 256, 0);
        drain(2000);
        finish_pass();
        expect_pass_count(1, 0, "pass with the clear bits");

        // These need a clamp, which no input can give at TAPS 2. They are run on the combiner and the
        // register block alone, by eco/flags_tb.sv.
        needs_clamp.push_back("flag set by a clamp of each band, in I and in Q, high and low");
        needs_clamp.push_back("no flag for a value that reaches 8191 or -8192 without a clamp");
        needs_clamp.push_back("no flag for a clamp outside a presented frame");
        needs_clamp.push_back("clear of each flag alone, with a clamp of another band between the read and the clear (E2)");
        needs_clamp.push_back("clear meeting a clamp of the same band on one edge");
        needs_clamp.push_back("clear and core reset with the ADC idle after a clamped frame (E1)");
        needs_clamp.push_back("core reset in mid-traffic clears set flags, AXI reset alone keeps them");
        foreach (needs_clamp[i])
            note($sformatf("not reachable at the ports, no input clamps (strongest frames %0d, bound %0d): %s",
                           largest, CORRECTED_BOUND, needs_clamp[i]));
    endtask

    // ------------------------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("axi_phase=%d", axi_phase));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        $readmemh("tests/cases/config.hex", config_words);
        $readmemh("tests/cases/block_in.hex", block_in);
        $readmemh("tests/cases/block_out.hex", block_out);
        $readmemh("tests/cases/taps.hex", tap_words);
        $readmemh("tests/cases/capture.hex", capture_words);
        $readmemh("tests/cases/bins.hex", bin_lists);
        $readmemh("tests/cases/residual.hex", residual_checks);
        $readmemh("tests/cases/workload_in.hex", workload_in);
        $readmemh("tests/cases/workload_out.hex", workload_out);
        taps = config_words[0];
        for (int i = 0; i < 256; i++)
            block_outputs[i] = '0;

        fork
            run_clocks();
        join_none

        note($sformatf("test %s, core_clk %0.3f ns, axi_clk rising on %s cycles, TAPS %0d in the vectors", test_name,
                       period_ns, axi_phase == 0 ? "even" : "odd", taps));
        if (config_words[1] != WORKLOAD_FRAMES || config_words[2] != SET_COUNT || config_words[3] != CAPTURE_COUNT)
            fail("tests/cases do not match the bench; run model/gen_cases.py");
        if (taps != CLAMP_FREE_TAPS)
            fail($sformatf("saturation flags are judged at TAPS %0d only, the vectors have TAPS %0d", CLAMP_FREE_TAPS,
                           taps));

        case (test_name)
            "workload":   test_workload();
            "gaps":       test_gaps();
            "lms": begin
                test_lms();
                test_basis_input();
                test_projection();
            end
            "projection": test_projection();
            "periodic":   test_periodic();
            "bank":       test_bank();
            "writeback":  test_writeback();
            "reset_core": test_reset_core();
            "reset_axi":  test_reset_axi();
            "reset_min":  test_reset_min();
            "registers": begin
                test_registers();
                test_saturation();
            end
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        ticks(40);
        note($sformatf("%0d frames checked", frames_checked));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
    end

endmodule
