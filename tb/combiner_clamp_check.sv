`timescale 1ns/1ps

// Saturation set term of the combiner RTL against the rounded clamp, over every reachable difference
module combiner_clamp_check;

    // Every difference 16 x band - cube - square that 14-bit terms can give. 16 x band takes every
    // multiple of 16 from -131,072 to 131,056 and cube + square every value from -16,384 to 16,382,
    // so the span below is reached without a gap. The other 229,393 codes of the 19-bit register
    // (below -147,454 or above 147,440) would need a term wider than 14 bits, so no frame gives them.
    localparam int D_MIN = -147454;
    localparam int D_MAX = 147440;
    localparam int SPAN  = D_MAX - D_MIN + 1;

    // Differences that round into range, and the clamped ones at each end
    localparam int D_TOP      = 131063;
    localparam int D_BOTTOM   = -131079;
    localparam int IN_RANGE   = D_TOP - D_BOTTOM + 1;
    localparam int CLAMP_LOW  = D_BOTTOM - D_MIN;
    localparam int CLAMPED    = CLAMP_LOW + D_MAX - D_TOP;

    // Cycles from band_valid, as the frame delays and the valid chain expect them
    localparam int BASIS_DELAY  = 5;
    localparam int SQUARE_DELAY = 9;
    localparam int CUBE_DELAY   = 10;

    // Bands 0 to 3 receive the square branches of bands 3, 0, 2 and 1
    localparam logic [7:0] SQUARE_SOURCE = {2'd1, 2'd2, 2'd0, 2'd3};

    localparam int GAP_FRAMES     = 2000;
    localparam int DRAIN_CYCLES   = 24;
    localparam int MISMATCH_LIMIT = 100;

    // Clock
    logic   clk = 1'b0;
    longint cycle = 0;

    always begin
        #0.5;
        clk = 1'b1;
        cycle = cycle + 1;
        #0.5;
        clk = 1'b0;
    end

    // Combiner
    logic         reset = 1'b1;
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
        .scan_en           (1'b0),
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

    // Frames by number, and the frame started in each of the last 16 cycles (-1 for none)
    logic [111:0] frame_band   [0:63];
    logic [111:0] frame_square [0:63];
    logic [111:0] frame_cube   [0:63];
    logic [111:0] frame_output [0:63];
    logic [3:0]   frame_clamp  [0:63];
    int           frame_target [0:63][0:7];
    int           started      [0:15];

    // Slot 2b + 1 is I of band b (upper 14 bits), slot 2b is Q
    int target [0:7];
    int frames = 0;
    int outputs = 0;
    int mismatches = 0;
    int idle_cycles = 0;
    int checked [0:7];
    int clamps [0:7];
    int unsigned random_state = 32'h1F2E_3D4C;

    // xorshift32
    function int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function int random_range(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function int quiet_value();
        case (random_word() % 8)
            0: return D_TOP;
            1: return D_BOTTOM;
            default: return random_range(D_BOTTOM, D_TOP);
        endcase
    endfunction

    function int clamp_value(input int index);
        if (index < CLAMP_LOW)
            return D_MIN + index;
        return D_TOP + 1 + index - CLAMP_LOW;
    endfunction

    // Frame from target[], with the reference output and clamp of each slot. Each difference is split
    // at random into a band sample, a cube and a square. The slot loop is kept free of function calls,
    // which took much of the run time under Icarus.
    task start_frame(input bit swept);
        int                 number;
        int                 value;
        int                 low;
        int                 high;
        int                 sample;
        int                 rest;
        int                 cube;
        int                 square;
        logic [18:0]        difference;
        logic [18:0]        biased;
        logic signed [14:0] rounded;
        logic [111:0]       band_word;
        logic [111:0]       square_word;
        logic [111:0]       cube_word;
        logic [111:0]       output_word;
        logic [7:0]         slot_clamp;

        number = frames % 64;
        for (int slot = 0; slot < 8; slot++) begin
            value = target[slot];

            // 16 x sample - value must stay within the span of cube + square
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            low = -((16384 - value) >>> 4);
            high = (value + 16382) >>> 4;
            if (low < -8192)
                low = -8192;
            if (high > 8191)
                high = 8191;
            sample = low + int'(random_state % (high - low + 1));
            rest = 16 * sample - value;
            low = rest - 8191 > -8192 ? rest - 8191 : -8192;
            high = rest + 8192 < 8191 ? rest + 8192 : 8191;
            cube = low + int'((random_state >> 11) % (high - low + 1));
            square = rest - cube;

            // Reference: add 7 and one more for a non-negative value, keep bits 18:4, clamp
            difference = value[18:0];
            biased = difference + 19'd7 + {18'd0, ~difference[18]};
            rounded = biased[18:4];
            slot_clamp[slot] = rounded > 15'sd8191 || rounded < -15'sd8192;

            band_word[14 * slot +: 14] = sample[13:0];
            cube_word[14 * slot +: 14] = cube[13:0];
            square_word[28 * SQUARE_SOURCE[2 * (slot / 2) +: 2] + 14 * (slot % 2) +: 14] = square[13:0];
            output_word[14 * slot +: 14] = rounded > 15'sd8191 ? 14'h1fff : rounded < -15'sd8192 ? 14'h2000 :
                                           rounded[13:0];
            frame_target[number][slot] = value;
        end

        frame_band[number] = band_word;
        frame_square[number] = square_word;
        frame_cube[number] = cube_word;
        frame_output[number] = output_word;
        frame_clamp[number] = {slot_clamp[7] | slot_clamp[6], slot_clamp[5] | slot_clamp[4],
                               slot_clamp[3] | slot_clamp[2], slot_clamp[1] | slot_clamp[0]};

        // A band's flag ORs its I and Q, so a slot's value is judged only while the other part is in range.
        if (swept) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (!slot_clamp[slot ^ 1]) begin
                    checked[slot]++;
                    if (slot_clamp[slot])
                        clamps[slot]++;
                end
            end
        end

        started[cycle % 16] = frames;
        frames++;
    endtask

    task mismatch(input string message);
        mismatches++;
        $display("mismatch: cycle %0d, %s", cycle, message);
        if (mismatches >= MISMATCH_LIMIT) begin
            $display("combiner_clamp_check: stopped after %0d mismatches", mismatches);
            $fatal(1, "combiner_clamp_check: FAIL");
        end
    endtask

    // One cycle: the outputs are read and the inputs changed just after the falling edge. Each input
    // carries other data outside its valid cycle.
    task step(input bit start, input bit swept);
        int           number;
        int unsigned  junk;
        logic [111:0] junk_word;

        @(negedge clk);
        #0.1;

        // Clamps of the next frame in the cycle of corrected_valid, and none outside it
        if (corrected_valid === 1'b1) begin
            number = outputs % 64;
            if (outputs >= frames) begin
                mismatch("corrected_valid with no frame sent");
            end else begin
                if (corrected_data !== frame_output[number])
                    mismatch($sformatf("frame %0d, corrected_data %h, expected %h", outputs, corrected_data,
                                       frame_output[number]));
                for (int band = 0; band < 4; band++) begin
                    if (corrected_clamped[band] !== frame_clamp[number][band])
                        mismatch($sformatf("frame %0d, band %0d, difference %0d (I) %0d (Q), clamp %b, corrected_clamped %b",
                                           outputs, band, frame_target[number][2 * band + 1],
                                           frame_target[number][2 * band], frame_clamp[number][band],
                                           corrected_clamped[band]));
                end
            end
            outputs++;
        end else if (corrected_valid !== 1'b0) begin
            mismatch($sformatf("corrected_valid is %b", corrected_valid));
        end else begin
            idle_cycles++;
            if (corrected_clamped !== 4'h0)
                mismatch($sformatf("corrected_clamped %b with corrected_valid low", corrected_clamped));
        end

        if (start)
            start_frame(swept);
        else
            started[cycle % 16] = -1;

        junk = random_word();
        junk_word = {junk[15:0], junk, ~junk, junk ^ 32'h5555_5555};

        number = started[(cycle + 16 - 0) % 16];
        band_valid = number >= 0;
        band_data = number >= 0 ? frame_band[number % 64] : junk_word;

        number = started[(cycle + 16 - BASIS_DELAY) % 16];
        basis_valid = number >= 0;
        basis_square = {junk_word[63:0]};
        basis_cube = {junk_word[95:32]};

        number = started[(cycle + 16 - SQUARE_DELAY) % 16];
        fir_square_valid = number >= 0;
        fir_square = number >= 0 ? frame_square[number % 64] : ~junk_word;

        number = started[(cycle + 16 - CUBE_DELAY) % 16];
        fir_cube_valid = number >= 0;
        fir_cube = number >= 0 ? frame_cube[number % 64] : {junk_word[55:0], junk_word[111:56]};
    endtask

    initial begin
        for (int i = 0; i < 16; i++)
            started[i] = -1;
        for (int slot = 0; slot < 8; slot++) begin
            checked[slot] = 0;
            clamps[slot] = 0;
        end

        // Reset, with the outputs checked from the first edge in reset
        @(negedge clk);
        repeat (4)
            step(1'b0, 1'b0);
        reset = 1'b0;
        repeat (4)
            step(1'b0, 1'b0);

        // A frame every other cycle, each band a quarter of the way through each sweep. First every
        // clamped difference on I and then on Q, with the other part in range, then every in-range
        // difference on I and Q at once, half the range apart.
        for (int part = 1; part >= 0; part--) begin
            for (int index = 0; index < CLAMPED; index++) begin
                for (int band = 0; band < 4; band++) begin
                    target[2 * band + part] = clamp_value((index + band * (CLAMPED / 4)) % CLAMPED);
                    target[2 * band + 1 - part] = quiet_value();
                end
                step(1'b1, 1'b1);
                step(1'b0, 1'b0);
            end
        end
        for (int index = 0; index < IN_RANGE; index++) begin
            for (int band = 0; band < 4; band++) begin
                target[2 * band + 1] = D_BOTTOM + (index + band * (IN_RANGE / 4)) % IN_RANGE;
                target[2 * band] = D_BOTTOM + (index + band * (IN_RANGE / 4) + IN_RANGE / 2) % IN_RANGE;
            end
            step(1'b1, 1'b1);
            step(1'b0, 1'b0);
        end

        // Gaps between frames, with a clamped difference held while corrected_valid is low
        for (int i = 0; i < GAP_FRAMES; i++) begin
            for (int slot = 0; slot < 8; slot++)
                target[slot] = random_word() % 4 == 0 ? clamp_value(random_range(0, CLAMPED - 1)) : quiet_value();
            step(1'b1, 1'b0);
            repeat (random_range(1, 5))
                step(1'b0, 1'b0);
        end

        repeat (DRAIN_CYCLES)
            step(1'b0, 1'b0);

        // Each slot must have been judged on every reachable difference once.
        if (outputs != frames)
            mismatch($sformatf("%0d frames sent, %0d presented on corrected_valid", frames, outputs));
        for (int slot = 7; slot >= 0; slot--) begin
            $display("combiner_clamp_check: band %0d %s, %0d differences, %0d clamped", slot / 2, slot % 2 ? "I" : "Q",
                     checked[slot], clamps[slot]);
            if (checked[slot] != SPAN || clamps[slot] != CLAMPED)
                mismatch($sformatf("slot %0d judged %0d differences with %0d clamped, expected %0d with %0d", slot,
                                   checked[slot], clamps[slot], SPAN, CLAMPED));
        end
        $display("combiner_clamp_check: %0d frames, %0d cycles with corrected_valid low, %0d mismatches", frames,
                 idle_cycles, mismatches);
        if (mismatches != 0)
            $fatal(1, "combiner_clamp_check: FAIL");
        $display("combiner_clamp_check: PASS");
        $finish;
    end

endmodule
