`timescale 1ns/1ps

// Unit testbench of the saturation flags, on heq_combiner and heq_regs
module flags_tb;

    // TAPS as heq sets it on heq_regs
    localparam int TAPS = 2;

    // Register map
    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_COMMAND = 12'h00C;
    localparam logic [31:0] ID_VERSION_2 = 32'h4845_5120 + TAPS;
    localparam int          SAT_SHIFT    = 24;
    localparam int          CLEAR_SHIFT  = 2;

    // Status inputs held by the bench, and the STATUS word they give
    localparam logic       BANK_VALID  = 1'b1;
    localparam logic       FROZEN      = 1'b0;
    localparam logic       PASS_ACTIVE = 1'b1;
    localparam logic       STALE       = 1'b0;
    localparam logic       LOAD_ACTIVE = 1'b1;
    localparam logic [4:0] HELD_GAIN   = 5'd19;
    localparam logic [4:0] AGC_REG     = 5'd6;
    localparam logic [31:0] STATUS_FIXED = {11'd0, AGC_REG, 3'd0, HELD_GAIN, 3'd0, LOAD_ACTIVE, STALE, PASS_ACTIVE,
                                            FROZEN, BANK_VALID};

    // Cycles from band_valid, as the basis and FIR valid chains give them
    localparam int BASIS_DELAY  = 5;
    localparam int SQUARE_DELAY = 9;
    localparam int CUBE_DELAY   = 10;
    localparam int OUTPUT_DELAY = 12;

    // D = 16 band - cube - square around the ends of the 14-bit range after rnd(D, 4), and its span
    // with 14-bit terms. D_TOP and D_BOTTOM are the largest values that round into range without a clamp.
    localparam int D_TOP          = 131063;
    localparam int D_TOP_FIRST    = 131048;
    localparam int D_BOTTOM       = -131079;
    localparam int D_BOTTOM_FIRST = -131064;
    localparam int D_MAX          = 147440;
    localparam int D_MIN          = -147454;

    // Limits in core cycles
    localparam int     FRAME_LIMIT     = 4096;
    localparam int     RESPONSE_LIMIT  = 16;
    localparam int     SETTLE_CYCLES   = 16;
    localparam int     RELEASE_CYCLES  = 8;
    localparam longint WATCHDOG_CYCLES = 30000;

    // Clock: period of core_clk, rising edge n starts cycle n
    logic   clk = 1'b0;
    longint cycle = 0;

    always begin
        #0.445;
        clk = 1'b1;
        cycle = cycle + 1;
        #0.444;
        clk = 1'b0;
    end

    // Combiner
    logic         reset = 1'b1;
    logic         scan_en = 1'b0;
    logic         band_valid = 1'b0;
    logic [111:0] band_data = '0;
    logic         basis_valid = 1'b0;
    logic [63:0]  basis_square = '0;
    logic [63:0]  basis_cube = '0;
    logic         fir_square_valid = 1'b0;
    logic [111:0] fir_square = '0;
    logic         fir_cube_valid = 1'b0;
    logic [111:0] fir_cube = '0;
    wire          corrected_valid;
    wire  [111:0] corrected_data;
    wire  [3:0]   corrected_clamped;
    wire          capture_valid;
    wire  [223:0] capture_data;

    heq_combiner u_combiner (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .band_valid        (band_valid),
        .band_data         (band_data),
        .basis_valid       (basis_valid),
        .basis_square      (basis_square),
        .basis_cube        (basis_cube),
        .fir_square_valid  (fir_square_valid),
        .fir_square        (fir_square),
        .fir_cube_valid    (fir_cube_valid),
        .fir_cube          (fir_cube),
        .corrected_valid   (corrected_valid),
        .corrected_data    (corrected_data),
        .corrected_clamped (corrected_clamped),
        .capture_valid     (capture_valid),
        .capture_data      (capture_data)
    );

    // Register block
    logic         axi_reset = 1'b0;
    logic         request = 1'b0;
    logic         request_write = 1'b0;
    logic [11:2]  request_address = '0;
    logic [31:0]  request_data = '0;
    wire          response;
    wire          response_error;
    wire  [31:0]  response_data;
    wire          lms_enable;
    wire          freeze;
    wire  [3:0]   lms_step;
    wire  [191:0] bin_list;
    wire          reload_command;
    wire          pass_command;
    wire          tap_request;
    wire          tap_write;
    wire  [7:0]   tap_address;
    wire  [127:0] tap_write_data;
    wire          capture_request;
    wire  [9:0]   capture_address;

    wire          adapt_reset;
    wire          access_reset;
    wire          response_reset;
    wire          start_hold;
    wire          slave_hold;

    heq_reset_delay u_reset_delay (
        .clk            (clk),
        .reset          (reset),
        .adapt_reset    (adapt_reset),
        .access_reset   (access_reset),
        .response_reset (response_reset),
        .start_hold     (start_hold),
        .slave_hold     (slave_hold)
    );

    heq_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk               (clk),
        .reset             (reset),
        .access_reset      (access_reset),
        .response_reset    (response_reset),
        .start_hold        (start_hold),
        .scan_en           (scan_en),
        .axi_reset         (axi_reset),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_error    (response_error),
        .response_data     (response_data),
        .lms_enable        (lms_enable),
        .freeze            (freeze),
        .lms_step          (lms_step),
        .bin_list          (bin_list),
        .reload_command    (reload_command),
        .pass_command      (pass_command),
        .tap_request       (tap_request),
        .tap_write         (tap_write),
        .tap_address       (tap_address),
        .tap_write_data    (tap_write_data),
        .tap_done          (1'b0),
        .tap_read_data     (128'd0),
        .capture_request   (capture_request),
        .capture_address   (capture_address),
        .capture_done      (1'b0),
        .capture_read_data (64'd0),
        .bank_valid        (BANK_VALID),
        .frozen            (FROZEN),
        .pass_active       (PASS_ACTIVE),
        .stale             (STALE),
        .load_active       (LOAD_ACTIVE),
        .held_gain         (HELD_GAIN),
        .agc_reg           (AGC_REG),
        .pass_count        (16'd0),
        .discard_count     (16'd0),
        .corrected_clamped (corrected_clamped)
    );

    // Run state
    int     errors = 0;
    string  phase = "start";
    string  test_name = "all";
    int     tests_run = 0;
    int     seed = 1;
    int unsigned random_state = 32'h2545_F491;

    // Frames: the three inputs of each, and what the specification gives for it
    logic [111:0] frame_band   [0:FRAME_LIMIT-1];
    logic [111:0] frame_square [0:FRAME_LIMIT-1];
    logic [111:0] frame_cube   [0:FRAME_LIMIT-1];
    logic [111:0] frame_output [0:FRAME_LIMIT-1];
    logic [3:0]   frame_clamp  [0:FRAME_LIMIT-1];
    bit           frame_ghost  [0:FRAME_LIMIT-1];
    int           frame_count = 0;
    int           target [0:7];
    logic [111:0] next_band;
    logic [111:0] next_square;
    logic [111:0] next_cube;

    // Frames in flight by start cycle
    int     ring_frame [0:15];
    longint ring_start [0:15];
    longint last_start = -100;
    bit     reset_before = 1'b1;

    // Background stream
    bit         stream_on = 1'b0;
    int         stream_gap = 2;
    int         stream_gap_max = 4;
    int         stream_clamp_percent = 0;
    logic [3:0] stream_clamp_bands = 4'h0;

    // Flags as the specification gives them, and the last COMMAND write
    logic [3:0]  model_flags = 4'h0;
    logic [3:0]  model_next = 4'h0;
    longint      command_cycle = -100;
    logic [31:0] command_value = '0;
    bit          checking = 1'b0;
    longint      reset_rise_cycle = -1;
    int          reads = 0;
    int          commands = 0;
    int          clamped_frames = 0;

    // Reporting

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL %s cycle %0d: %s", phase, cycle, message);
        if (errors >= 25) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    function automatic void begin_phase(input string name);
        phase = name;
        note(name);
    endfunction

    // Random numbers (xorshift32)

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        int unsigned span;
        span = high - low + 1;
        return low + (random_word() % span);
    endfunction

    // Arithmetic of the specification

    function automatic int rnd4(input int value);
        return (value + 8 - (value < 0 ? 1 : 0)) >>> 4;
    endfunction

    function automatic int sat14(input int value);
        if (value > 8191)
            return 8191;
        if (value < -8192)
            return -8192;
        return value;
    endfunction

    // Bands 0 to 3 receive the square branches of bands 3, 0, 2 and 1
    function automatic int square_source(input int band);
        case (band)
            0: return 3;
            1: return 0;
            2: return 2;
            default: return 1;
        endcase
    endfunction

    function automatic int field(input logic [111:0] word, input int base);
        logic [13:0] bits;
        bits = word[base +: 14];
        return $signed(bits);
    endfunction

    // Part 1 is I (upper 14 bits of the band), part 0 is Q
    function automatic int target_index(input int band, input int part);
        return 2 * band + part;
    endfunction

    // Frame construction

    function automatic int quiet_value();
        case (random_range(0, 7))
            0: return D_TOP;
            1: return D_BOTTOM;
            default: return random_range(D_BOTTOM, D_TOP);
        endcase
    endfunction

    function automatic int clamp_value(input bit high);
        if (high)
            return random_range(D_TOP + 1, D_MAX);
        return random_range(D_MIN, D_BOTTOM - 1);
    endfunction

    task automatic quiet_targets();
        for (int i = 0; i < 8; i++)
            target[i] = quiet_value();
    endtask

    // Splits a target D into a band sample, a cube and the square that lands in the band, with the
    // sample moved off D / 16 at random so that both FIR terms take part.
    task automatic place_target(input int band, input int part, input int value);
        int sample;
        int rest;
        int low;
        int high;
        int cube;
        int square;
        int base;
        sample = sat14(value / 16 + random_range(-400, 400));
        rest = 16 * sample - value;
        if (rest > 16382 || rest < -16384) begin
            sample = sat14(value / 16);
            rest = 16 * sample - value;
        end
        low = rest - 8191 > -8192 ? rest - 8191 : -8192;
        high = rest + 8192 < 8191 ? rest + 8192 : 8191;
        cube = random_range(low, high);
        square = rest - cube;
        base = 28 * band + 14 * part;
        next_band[base +: 14] = sample[13:0];
        next_cube[base +: 14] = cube[13:0];
        next_square[28 * square_source(band) + 14 * part +: 14] = square[13:0];
    endtask

    task automatic evaluate(input int number);
        logic [111:0] output_word;
        logic [3:0]   clamp;
        int           difference;
        int           rounded;
        output_word = '0;
        clamp = 4'h0;
        for (int band = 0; band < 4; band++) begin
            for (int part = 0; part < 2; part++) begin
                difference = 16 * field(frame_band[number], 28 * band + 14 * part)
                             - field(frame_cube[number], 28 * band + 14 * part)
                             - field(frame_square[number], 28 * square_source(band) + 14 * part);
                rounded = rnd4(difference);
                if (rounded > 8191 || rounded < -8192)
                    clamp[band] = 1'b1;
                output_word[28 * band + 14 * part +: 14] = 14'(sat14(rounded));
            end
        end
        frame_output[number] = output_word;
        frame_clamp[number] = clamp;
    endtask

    // Starts a frame from target[] in this cycle
    task automatic start_frame(input bit ghost);
        int number;
        if (frame_count >= FRAME_LIMIT) begin
            $display("BENCH FAIL frame store full at cycle %0d", cycle);
            $finish;
        end
        number = frame_count;
        frame_count++;
        for (int band = 0; band < 4; band++)
            for (int part = 0; part < 2; part++)
                place_target(band, part, target[target_index(band, part)]);
        frame_band[number] = next_band;
        frame_square[number] = next_square;
        frame_cube[number] = next_cube;
        frame_ghost[number] = ghost;
        evaluate(number);
        if (!ghost && frame_clamp[number] != 4'h0)
            clamped_frames++;
        ring_frame[cycle % 16] = number;
        ring_start[cycle % 16] = cycle;
        last_start = cycle;
    endtask

    function automatic int frame_at(input longint start);
        if (start < 0 || ring_start[start % 16] != start)
            return -1;
        return ring_frame[start % 16];
    endfunction

    function automatic logic [111:0] junk_word();
        logic [111:0] word;
        for (int i = 0; i < 8; i++) begin
            case (random_range(0, 3))
                0: word[14 * i +: 14] = 14'h1FFF;
                1: word[14 * i +: 14] = 14'h2000;
                default: word[14 * i +: 14] = 14'(random_word());
            endcase
        end
        return word;
    endfunction

    task automatic stream_targets();
        for (int band = 0; band < 4; band++) begin
            for (int part = 0; part < 2; part++) begin
                if (stream_clamp_bands[band] && random_range(0, 99) < stream_clamp_percent)
                    target[target_index(band, part)] = clamp_value(random_word() % 2);
                else
                    target[target_index(band, part)] = quiet_value();
            end
        end
    endtask

    // Pipeline driver, after the test thread in each cycle. A core reset clears every stage of heq
    // at once, so the frames in flight lose their valids from the cycle after the first reset cycle.
    // Outside its valid cycle each input carries other data, much of it at full scale.
    always @(negedge clk) begin : driver
        int number;
        #0.1;
        if (reset_before) begin
            for (int i = 0; i < 16; i++)
                if (ring_start[i] != cycle)
                    ring_start[i] = -1;
        end
        if (stream_on && !reset && cycle >= last_start + stream_gap) begin
            stream_targets();
            start_frame(1'b0);
            stream_gap = random_range(2, stream_gap_max);
        end

        number = frame_at(cycle);
        band_valid = number >= 0 && !frame_ghost[number];
        band_data = number >= 0 ? frame_band[number] : junk_word();

        number = frame_at(cycle - BASIS_DELAY);
        basis_valid = number >= 0 && !frame_ghost[number];
        basis_square = {random_word(), random_word()};
        basis_cube = {random_word(), random_word()};

        number = frame_at(cycle - SQUARE_DELAY);
        fir_square_valid = number >= 0 && !frame_ghost[number];
        fir_square = number >= 0 ? frame_square[number] : junk_word();

        number = frame_at(cycle - CUBE_DELAY);
        fir_cube_valid = number >= 0 && !frame_ghost[number];
        fir_cube = number >= 0 ? frame_cube[number] : junk_word();

        reset_before = reset;
    end

    // Output check and flag model. A flag rises on the edge after corrected_valid, which is the edge
    // that raises chan_strobe in heq. A clear performed in the same cycle loses to the clamp.
    always @(negedge clk) begin : monitor
        int         number;
        bit         presented;
        logic [3:0] clamp;
        logic [3:0] clear;
        #0.2;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, phase);
            $finish;
        end

        number = frame_at(cycle - OUTPUT_DELAY);
        presented = number >= 0 && !frame_ghost[number];
        if (checking && corrected_valid !== presented)
            fail($sformatf("corrected_valid %b, expected %b", corrected_valid, presented));
        else if (checking && presented && corrected_data !== frame_output[number])
            fail($sformatf("frame %0d: corrected_data %h, expected %h", number, corrected_data, frame_output[number]));

        clamp = presented ? frame_clamp[number] : 4'h0;
        clear = command_cycle == cycle ? command_value[5:2] : 4'h0;
        if (reset)
            model_next = 4'h0;
        else
            model_next = clamp | (model_flags & ~clear);

        if (checking && reload_command !== (command_cycle == cycle - 1 && command_value[0]))
            fail($sformatf("reload_command %b after COMMAND %h", reload_command, command_value));
        if (checking && pass_command !== (command_cycle == cycle - 1 && command_value[1]))
            fail($sformatf("pass_command %b after COMMAND %h", pass_command, command_value));
    end

    always @(posedge clk)
        model_flags <= model_next;

    // A core reset planned for a cycle in which the test thread is waiting on an access
    always @(negedge clk) begin
        #0.04;
        if (cycle == reset_rise_cycle)
            reset = 1'b1;
    end

    // Test thread steps, just after the falling edge of core_clk

    task automatic tick();
        @(negedge clk);
        #0.05;
    endtask

    task automatic ticks(input int count);
        repeat (count) tick();
    endtask

    task automatic wait_cycle(input longint wanted, input string what);
        if (cycle > wanted)
            fail($sformatf("%s wanted cycle %0d, the bench was late", what, wanted));
        while (cycle < wanted)
            tick();
    endtask

    task automatic send_frame(output longint start);
        while (reset || cycle < last_start + 2)
            tick();
        start_frame(1'b0);
        start = cycle;
    endtask

    task automatic send_ghost(output longint start);
        while (reset || cycle < last_start + 2)
            tick();
        start_frame(1'b1);
        start = cycle;
    endtask

    // One frame with band b clamped in I or Q, high or low, and the other values in range
    task automatic send_clamp(input logic [3:0] bands, output longint start);
        quiet_targets();
        for (int band = 0; band < 4; band++)
            if (bands[band])
                target[target_index(band, random_range(0, 1))] = clamp_value(random_word() % 2);
        send_frame(start);
    endtask

    task automatic settle();
        ticks(SETTLE_CYCLES);
    endtask

    // Register access as the AXI side makes it: raise the request with its address and data, wait
    // for the response, drop the request and wait for the response to fall.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        longint raised;
        value = 'x;
        if (response)
            fail("response high before a request");
        request = 1'b1;
        request_write = write;
        request_address = address[11:2];
        request_data = data;
        raised = cycle;
        if (write && address == ADDR_COMMAND) begin
            command_cycle = cycle;
            command_value = data;
        end
        tick();
        while (!response && cycle < raised + RESPONSE_LIMIT)
            tick();
        if (!response) begin
            fail($sformatf("no response to the access of %03h raised in cycle %0d", address, raised));
        end else begin
            value = response_data;
            if (response_error)
                fail($sformatf("error response to the access of %03h", address));
        end
        request = 1'b0;
        tick();
        while (response && cycle < raised + 2 * RESPONSE_LIMIT)
            tick();
        if (response)
            fail("response still high after the request fell");
    endtask

    // STATUS read; the flags are compared with the model as of the cycle the request is raised
    task automatic read_status(input string label, output logic [3:0] flags, output logic [3:0] modelled);
        logic [31:0] value;
        logic [31:0] expected;
        modelled = reset ? 4'h0 : model_flags;
        expected = STATUS_FIXED | ({28'd0, modelled} << SAT_SHIFT);
        access(1'b0, ADDR_STATUS, 32'd0, value);
        flags = value[27:24];
        reads++;
        if (value !== expected)
            fail($sformatf("%s: STATUS %h, expected %h (sat %b, model %b)", label, value, expected, flags,
                           modelled));
    endtask

    // As read_status, and the model must agree with the case's own expectation
    task automatic expect_flags(input logic [3:0] wanted, input string label);
        logic [3:0] flags;
        logic [3:0] modelled;
        read_status(label, flags, modelled);
        if (modelled !== wanted)
            fail($sformatf("%s: the case expects sat %b, the model gives %b", label, wanted, modelled));
    endtask

    task automatic check_status(input string label);
        logic [3:0] flags;
        logic [3:0] modelled;
        read_status(label, flags, modelled);
    endtask

    task automatic command(input logic [31:0] data);
        logic [31:0] value;
        access(1'b1, ADDR_COMMAND, data, value);
        commands++;
    endtask

    task automatic clear_flags(input logic [3:0] bands);
        command({26'd0, bands, 2'd0});
    endtask

    task automatic expect_id(input string label);
        logic [31:0] value;
        access(1'b0, ADDR_ID, 32'd0, value);
        if (value !== ID_VERSION_2)
            fail($sformatf("%s: ID %h, expected %h", label, value, ID_VERSION_2));
    endtask

    task automatic core_reset(input int length);
        reset = 1'b1;
        ticks(length);
        reset = 1'b0;
        ticks(RELEASE_CYCLES);
    endtask

    task automatic wait_model(input logic [3:0] wanted, input int limit, input string label);
        int waited;
        waited = 0;
        while (model_flags !== wanted && waited < limit) begin
            tick();
            waited++;
        end
        if (model_flags !== wanted)
            fail($sformatf("%s: the stream did not set sat %b within %0d cycles", label, wanted, limit));
    endtask

    // Cases

    function automatic bit selected(input string name);
        if (test_name != "all" && test_name != name)
            return 1'b0;
        tests_run++;
        return 1'b1;
    endfunction

    task automatic check_constants();
        begin_phase("constants");
        if (rnd4(24) != 2 || rnd4(-24) != -2 || rnd4(-23) != -1)
            fail("rnd(v, 4) disagrees with the plan's examples");
        if (rnd4(D_TOP) != 8191 || rnd4(D_TOP + 1) != 8192 || rnd4(D_TOP_FIRST) != 8191 ||
            rnd4(D_TOP_FIRST - 1) != 8190)
            fail("D_TOP or D_TOP_FIRST is not at the top of the range");
        if (rnd4(D_BOTTOM) != -8192 || rnd4(D_BOTTOM - 1) != -8193 || rnd4(D_BOTTOM_FIRST) != -8192 ||
            rnd4(D_BOTTOM_FIRST + 1) != -8191)
            fail("D_BOTTOM or D_BOTTOM_FIRST is not at the bottom of the range");
        if (D_MAX != 16 * 8191 + 2 * 8192 || D_MIN != -16 * 8192 - 2 * 8191)
            fail("D_MAX or D_MIN is not the span of the terms");
    endtask

    task automatic test_registers();
        begin_phase("registers");
        expect_id("ID after reset");
        expect_flags(4'h0, "STATUS after reset");
        command({26'd0, 4'hF, 2'd0});
        expect_flags(4'h0, "clear of all with no flag set");
        command({26'd0, 4'hF, 2'd0} | 32'h1);
        command({26'd0, 4'h5, 2'd0} | 32'h2);
        command(32'h3);
        expect_flags(4'h0, "after reload and pass commands");
    endtask

    task automatic test_set_each();
        longint start;
        begin_phase("set");
        for (int round = 0; round < 2; round++) begin
            for (int band = 0; band < 4; band++) begin
                for (int part = 0; part < 2; part++) begin
                    for (int high = 0; high < 2; high++) begin
                        quiet_targets();
                        if (round == 0)
                            target[target_index(band, part)] = high ? D_TOP + 1 : D_BOTTOM - 1;
                        else
                            target[target_index(band, part)] = clamp_value(high);
                        send_frame(start);
                        settle();
                        expect_flags(4'h1 << band, $sformatf("band %0d %s clamped %s (%0d)", band,
                                                              part ? "I" : "Q", high ? "high" : "low",
                                                              target[target_index(band, part)]));
                        clear_flags(4'h1 << band);
                        expect_flags(4'h0, $sformatf("band %0d cleared", band));
                    end
                end
            end
        end
    endtask

    // Values that reach 8191 or -8192 by rounding alone, and every other value in range
    task automatic test_range_ends();
        longint start;
        int     ends [0:3];
        begin_phase("range ends");
        ends[0] = D_TOP;
        ends[1] = D_TOP_FIRST;
        ends[2] = D_BOTTOM;
        ends[3] = D_BOTTOM_FIRST;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                for (int band = 0; band < 4; band++) begin
                    target[target_index(band, 1)] = ends[i];
                    target[target_index(band, 0)] = ends[j];
                end
                send_frame(start);
                for (int band = 0; band < 4; band++) begin
                    if (field(frame_output[frame_count - 1], 28 * band + 14) != (i < 2 ? 8191 : -8192) ||
                        field(frame_output[frame_count - 1], 28 * band) != (j < 2 ? 8191 : -8192))
                        fail($sformatf("the model does not give 8191 or -8192 for D %0d, %0d", ends[i], ends[j]));
                end
            end
        end
        for (int i = 0; i < 40; i++) begin
            quiet_targets();
            send_frame(start);
        end
        settle();
        expect_flags(4'h0, "after frames at 8191 and -8192 without a clamp");
    endtask

    // Clamped data with the valids low, and a stale clamped difference after its frame
    task automatic test_not_presented();
        longint start;
        begin_phase("not presented");
        for (int i = 0; i < 6; i++) begin
            quiet_targets();
            for (int band = 0; band < 4; band++)
                target[target_index(band, i % 2)] = clamp_value(i % 3 == 0);
            send_ghost(start);
        end
        settle();
        expect_flags(4'h0, "after clamped data with the valids low");

        send_clamp(4'hF, start);
        settle();
        expect_flags(4'hF, "after a frame clamped in every band");
        clear_flags(4'hF);
        expect_flags(4'h0, "cleared, the clamped difference still held");
        ticks(40);
        expect_flags(4'h0, "40 cycles later with no frame");
    endtask

    // STATUS shows a flag from the strobe cycle on: a read raised while frame A is on corrected_valid
    // returns 0, and one raised in the strobe cycle of frame B, two cycles behind, returns both.
    task automatic test_rise();
        longint first;
        longint second;
        begin_phase("rise");
        quiet_targets();
        target[target_index(0, 1)] = clamp_value(1);
        send_frame(first);
        quiet_targets();
        target[target_index(1, 0)] = clamp_value(0);
        send_frame(second);
        if (second != first + 2)
            fail("frames not two cycles apart");
        wait_cycle(first + OUTPUT_DELAY, "read with frame A on corrected_valid");
        expect_flags(4'h0, "read raised with frame A on corrected_valid");
        wait_cycle(second + OUTPUT_DELAY + 1, "read in the strobe cycle of frame B");
        expect_flags(4'h3, "read raised in the strobe cycle of frame B");
        clear_flags(4'h3);
        expect_flags(4'h0, "cleared");
    endtask

    // Each flag cleared alone, with a clamp of another band between the read and the clear
    task automatic test_clear_alone();
        longint start;
        int     other;
        begin_phase("clear alone");
        for (int band = 0; band < 4; band++) begin
            other = (band + 1) % 4;
            send_clamp(4'h1 << band, start);
            settle();
            expect_flags(4'h1 << band, $sformatf("band %0d set", band));
            send_clamp(4'h1 << other, start);
            settle();
            clear_flags(4'h1 << band);
            expect_flags(4'h1 << other, $sformatf("band %0d cleared, band %0d set after the read kept", band,
                                                   other));
            clear_flags(4'h1 << other);
            expect_flags(4'h0, "cleared");
        end
        for (int band = 0; band < 4; band++) begin
            send_clamp(4'hF, start);
            settle();
            clear_flags(4'h1 << band);
            expect_flags(~(4'h1 << band), $sformatf("all set, band %0d cleared alone", band));
            clear_flags(4'h5);
            expect_flags(~(4'h1 << band) & 4'hA, "bands 0 and 2 cleared together");
            clear_flags(4'hF);
            expect_flags(4'h0, "cleared");
        end
    endtask

    // A clear and a clamp of one band on one edge: the clamp wins
    task automatic test_clear_meets_clamp();
        longint start;
        logic [31:0] value;
        begin_phase("clear meets clamp");
        for (int band = 0; band < 4; band++) begin
            send_clamp(4'h1 << band, start);
            wait_cycle(start + OUTPUT_DELAY, "clear in the output cycle");
            clear_flags(4'h1 << band);
            expect_flags(4'h1 << band, $sformatf("band %0d clear on the edge of its clamp, flag was 0", band));

            send_clamp(4'h1 << band, start);
            wait_cycle(start + OUTPUT_DELAY, "clear in the output cycle");
            clear_flags(4'h1 << band);
            expect_flags(4'h1 << band, $sformatf("band %0d clear on the edge of its clamp, flag was 1", band));

            send_clamp(4'h1 << band, start);
            wait_cycle(start + OUTPUT_DELAY + 1, "clear in the strobe cycle");
            clear_flags(4'h1 << band);
            expect_flags(4'h0, $sformatf("band %0d clear one edge after its clamp", band));

            send_clamp(4'h1 << band, start);
            wait_cycle(start + OUTPUT_DELAY - 1, "clear a cycle before the output cycle");
            clear_flags(4'h1 << band);
            expect_flags(4'h1 << band, $sformatf("band %0d clear one edge before its clamp", band));

            send_clamp(4'h1 << ((band + 2) % 4), start);
            wait_cycle(start + OUTPUT_DELAY, "clear in the output cycle");
            clear_flags(4'h1 << band);
            expect_flags(4'h1 << ((band + 2) % 4), $sformatf("band %0d cleared on the edge of a band %0d clamp",
                                                              band, (band + 2) % 4));
            clear_flags(4'hF);
        end
    endtask

    // With no frame flowing after a clamped frame, a clear and a core reset still act
    task automatic test_idle();
        longint start;
        begin_phase("idle");
        send_clamp(4'hF, start);
        ticks(40);
        expect_flags(4'hF, "clamped frame, then 40 idle cycles");
        clear_flags(4'h4);
        expect_flags(4'hB, "band 2 cleared with no frame flowing");
        clear_flags(4'hF);
        expect_flags(4'h0, "all cleared with no frame flowing");

        send_clamp(4'hF, start);
        ticks(40);
        expect_flags(4'hF, "clamped frame, then 40 idle cycles");
        core_reset(6);
        expect_flags(4'h0, "after a core reset with no frame flowing");
        expect_id("ID after the core reset");
    endtask

    // A core reset alone in mid-traffic
    task automatic test_core_reset();
        longint start;
        logic [3:0] flags;
        logic [3:0] modelled;
        begin_phase("core reset");
        stream_clamp_bands = 4'hF;
        stream_clamp_percent = 30;
        stream_gap_max = 3;
        stream_on = 1'b1;
        wait_model(4'hF, 200, "stream before the reset");
        expect_flags(4'hF, "flowing, before the reset");

        reset = 1'b1;
        read_status("read raised in the first reset cycle", flags, modelled);
        if (flags !== 4'h0)
            fail($sformatf("sat %b in the first reset cycle", flags));
        read_status("read raised in the third reset cycle", flags, modelled);
        if (flags !== 4'h0)
            fail($sformatf("sat %b in the third reset cycle", flags));
        ticks(4);
        reset = 1'b0;
        ticks(RELEASE_CYCLES);
        expect_flags(4'h0, "after the reset, before a new frame is presented");
        wait_model(4'hF, 200, "stream after the reset");
        expect_flags(4'hF, "flowing again after the reset");

        reset_rise_cycle = cycle + 1;
        read_status("read raised in the cycle before the reset", flags, modelled);
        if (flags !== 4'hF)
            fail($sformatf("sat %b in the cycle before the reset", flags));
        read_status("read raised in the second reset cycle", flags, modelled);
        if (flags !== 4'h0)
            fail($sformatf("sat %b in the second reset cycle", flags));
        ticks(4);
        reset = 1'b0;
        ticks(RELEASE_CYCLES);
        expect_flags(4'h0, "after the second reset");
        stream_on = 1'b0;
        settle();

        // the reset's first cycle takes a clamped frame on corrected_valid
        clear_flags(4'hF);
        expect_flags(4'h0, "cleared");
        send_clamp(4'hF, start);
        wait_cycle(start + OUTPUT_DELAY, "reset in the output cycle");
        reset = 1'b1;
        read_status("read raised in the first reset cycle", flags, modelled);
        ticks(4);
        reset = 1'b0;
        ticks(RELEASE_CYCLES);
        expect_flags(4'h0, "frame on corrected_valid in the first reset cycle");
        expect_id("ID after the core reset");
    endtask

    // An AXI reset alone keeps the flags, and a clamp during it is taken
    task automatic test_axi_reset();
        longint start;
        begin_phase("axi reset");
        send_clamp(4'h5, start);
        settle();
        expect_flags(4'h5, "bands 0 and 2 set");
        axi_reset = 1'b1;
        tick();
        send_clamp(4'h2, start);
        ticks(20);
        axi_reset = 1'b0;
        ticks(4);
        expect_flags(4'h7, "after an AXI reset with a band 1 clamp during it");
        expect_id("ID after the AXI reset");

        stream_clamp_bands = 4'h8;
        stream_clamp_percent = 50;
        stream_on = 1'b1;
        ticks(5);
        axi_reset = 1'b1;
        ticks(30);
        axi_reset = 1'b0;
        ticks(4);
        stream_on = 1'b0;
        settle();
        expect_flags(4'hF, "after an AXI reset in mid-traffic");
        clear_flags(4'hF);
        expect_flags(4'h0, "cleared");
    endtask

    // Random frames, reads and clears against the model, with one core reset in the middle
    task automatic test_random();
        logic [3:0] bands;
        begin_phase("random");
        stream_clamp_bands = 4'hF;
        stream_clamp_percent = 4;
        stream_gap_max = 5;
        stream_on = 1'b1;
        for (int i = 0; i < 400; i++) begin
            ticks(random_range(0, 6));
            case (random_range(0, 2))
                0: begin
                    bands = random_word();
                    clear_flags(bands);
                end
                default: check_status("random read");
            endcase
            if (i == 200) begin
                reset = 1'b1;
                ticks(random_range(1, 10));
                reset = 1'b0;
                ticks(RELEASE_CYCLES);
            end
        end
        stream_on = 1'b0;
        settle();
        check_status("end of the random run");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ seed;
        for (int i = 0; i < 16; i++) begin
            ring_frame[i] = -1;
            ring_start[i] = -1;
        end

        // The response and command registers leave X only once the delayed resets have passed.
        ticks(6);
        reset = 1'b0;
        ticks(RELEASE_CYCLES);
        checking = 1'b1;

        check_constants();
        if (selected("registers"))
            test_registers();
        if (selected("set"))
            test_set_each();
        if (selected("range_ends"))
            test_range_ends();
        if (selected("not_presented"))
            test_not_presented();
        if (selected("rise"))
            test_rise();
        if (selected("clear_alone"))
            test_clear_alone();
        if (selected("clear_meets_clamp"))
            test_clear_meets_clamp();
        if (selected("idle"))
            test_idle();
        if (selected("core_reset"))
            test_core_reset();
        if (selected("axi_reset"))
            test_axi_reset();
        if (selected("random"))
            test_random();
        if (tests_run == 0)
            fail($sformatf("unknown test %s", test_name));

        ticks(4);
        note($sformatf("%0d frames, %0d with a clamp, %0d STATUS reads, %0d COMMAND writes", frame_count,
                       clamped_frames, reads, commands));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
