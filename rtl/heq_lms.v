// LMS pass control. A pass captures the next 256 frames into all four capture buffers, then
// streams the buffers once per valid bin-list entry through the projection, two cycles per
// frame, while the update of the previous entry runs beside it. Finally it writes the eight
// words of the held bank back to the tap store and asks for a commit. A load, or a register
// write into the held bank, discards the pass unless its write-back has started.
module heq_lms #(
    parameter TAPS = 3
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               quiet,
    input  wire               scan_en,
    input  wire               lms_enable,
    input  wire               freeze,
    input  wire [3:0]         step,
    input  wire [16*12-1:0]   bin_list,
    input  wire               pass_command,
    input  wire               load_wanted,
    input  wire               load_begin,
    input  wire               commit_pending,
    input  wire               stale,
    input  wire               store_held_write,
    input  wire               store_request_pending,
    input  wire [4:0]         held_gain,
    input  wire               capture_valid,
    input  wire [23:0]        error_word,
    input  wire [15:0]        square_word,
    input  wire [15:0]        cube_word,
    input  wire [TAPS*32-1:0] branch_word,
    output wire               capture_write,
    output wire [7:0]         capture_index,
    output wire               read,
    output wire [7:0]         read_address,
    output reg  [1:0]         read_error_band,
    output wire [1:0]         read_basis_band,
    output reg                writeback_active,
    output wire [7:0]         writeback_address,
    output wire               writeback_done,
    output wire [2:0]         select_branch,
    output wire               update_write,
    output wire [2:0]         update_branch,
    output wire [1:0]         update_tap,
    output wire [31:0]        update_value,
    output reg                pass_running,
    output reg                frozen,
    output reg  [15:0]        pass_count,
    output reg  [15:0]        discard_count
);

    reg        capturing;
    reg        projecting;
    reg        issuing;
    reg [7:0]  frame;
    reg [2:0]  writeback_branch;
    reg [3:0]  pass_step;
    reg [13:0] timer;

    // pass timer
    always @(posedge clk) begin
        if (reset | ~lms_enable) begin
            timer <= 14'd0;
        end else begin
            timer <= timer + 14'd1;
        end
    end

    wire pass_due = lms_enable & (&timer);

    // start, end and discard
    wire projection_busy;
    wire update_busy;

    wire pass_start = ~reset & ~quiet & (pass_due | pass_command) & ~pass_running & ~load_wanted & ~commit_pending &
                      ~stale & ~store_held_write & ~frozen;
    wire updates_done = projecting & ~issuing & ~projection_busy & ~update_busy;
    wire writeback_start = updates_done & ~quiet & ~load_wanted & ~store_request_pending;
    wire pass_end = writeback_active & (writeback_branch == 3'd7);
    wire discard = pass_running & ~writeback_active & (load_begin | store_held_write);
    wire flush = reset | discard;
    wire running_next = pass_start | pass_running & ~pass_end & ~discard;

    always @(posedge clk) begin
        if (reset) begin
            pass_running <= 1'b0;
            frozen <= 1'b0;
        end else begin
            pass_running <= running_next;
            frozen <= freeze & ~running_next;
        end
        if (pass_start) begin
            pass_step <= step;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pass_count <= 16'd0;
            discard_count <= 16'd0;
        end else begin
            if (pass_end) begin
                pass_count <= pass_count + 16'd1;
            end
            if (discard) begin
                discard_count <= discard_count + 16'd1;
            end
        end
    end

    // capture
    wire capture_end = capturing & capture_valid & (frame == 8'd255);

    always @(posedge clk) begin
        if (flush) begin
            capturing <= 1'b0;
        end else if (pass_start) begin
            capturing <= 1'b1;
        end else if (capture_end) begin
            capturing <= 1'b0;
        end
        if (pass_start) begin
            frame <= 8'd0;
        end else if (capture_write) begin
            frame <= frame + 8'd1;
        end
    end

    assign capture_write = capturing & capture_valid;
    assign capture_index = frame;

    // bin-list entries, the next valid one found by priority
    reg  [3:0]  entry;
    reg  [7:0]  sample;
    reg         regressor_slot;
    reg  [7:0]  angle;
    reg  [7:0]  bin;
    reg  [2:0]  branch;
    wire [15:0] valid_entries;
    reg  [3:0]  next_entry;
    integer     i;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            assign valid_entries[e] = bin_list[12*e+11];
        end
    endgenerate

    wire [15:0] later_entries = valid_entries & ~((16'd2 << entry) - 16'd1);
    wire [15:0] candidates = capturing ? valid_entries : later_entries;
    wire [15:0] first_candidate = candidates & (~candidates + 16'd1);
    wire        entry_end = issuing & regressor_slot & (sample == 8'd255);
    reg  [3:0]  candidate_entry;
    reg  [10:0] candidate_setting;
    reg  [10:0] next_setting;
    reg         next_found;

    always @(*) begin
        candidate_entry = 4'd0;
        candidate_setting = 11'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (first_candidate[i]) begin
                candidate_entry = candidate_entry | i[3:0];
                candidate_setting = candidate_setting | bin_list[12*i +: 11];
            end
        end
    end

    // The next entry is looked up one cycle ahead, which an entry of 512 cycles always allows.
    always @(posedge clk) begin
        next_found <= |candidates;
        next_entry <= candidate_entry;
        next_setting <= candidate_setting;
    end

    wire entry_begin = (capture_end | entry_end) & next_found;

    // Each frame takes two slots, error then regressor, and one buffer read in the first.
    always @(posedge clk) begin
        if (flush) begin
            issuing <= 1'b0;
        end else if (entry_begin) begin
            issuing <= 1'b1;
        end else if (entry_end) begin
            issuing <= 1'b0;
        end
        if (entry_begin) begin
            entry <= next_entry;
            sample <= 8'd0;
            regressor_slot <= 1'b0;
            angle <= 8'd0;
            bin <= next_setting[7:0];
            branch <= next_setting[10:8];
        end else if (issuing) begin
            regressor_slot <= ~regressor_slot;
            if (regressor_slot) begin
                sample <= sample + 8'd1;
                angle <= angle + bin;
            end
        end
    end

    always @(posedge clk) begin
        if (flush) begin
            projecting <= 1'b0;
        end else if (capture_end) begin
            projecting <= 1'b1;
        end else if (writeback_start) begin
            projecting <= 1'b0;
        end
    end

    // buffer reads: error from the destination band, regressor from the source band
    always @(*) begin
        case (branch)
            3'd0: read_error_band = 2'd1;
            3'd1: read_error_band = 2'd0;
            3'd2: read_error_band = 2'd3;
            3'd3: read_error_band = 2'd1;
            3'd4: read_error_band = 2'd2;
            3'd5: read_error_band = 2'd2;
            3'd6: read_error_band = 2'd0;
            default: read_error_band = 2'd3;
        endcase
    end

    assign read = issuing & ~regressor_slot;
    assign read_address = sample;
    assign read_basis_band = branch[2:1];

    // Frames 256-t have angle -mt, which gives the update its tap-t twiddle.
    wire [7:0] negative_sample = 8'd0 - sample;
    wire       tail = sample >= 9'd257 - TAPS;
    wire [1:0] sample_tail = tail ? negative_sample[1:0] : 2'd0;

    // projection and update
    wire               tail_valid;
    wire [1:0]         tail_index;
    wire signed [11:0] tail_cosine;
    wire signed [11:0] tail_sine;
    wire               result_valid;
    wire [2:0]         result_branch;
    wire signed [15:0] error_i;
    wire signed [15:0] error_q;
    wire signed [15:0] regressor_i;
    wire signed [15:0] regressor_q;

    heq_lms_projection u_projection (
        .clk            (clk),
        .flush          (flush),
        .scan_en        (scan_en),
        .slot_valid     (issuing),
        .slot_regressor (regressor_slot),
        .slot_first     (sample == 8'd0),
        .slot_last      (sample == 8'd255),
        .slot_tail      (sample_tail),
        .slot_angle     (angle),
        .slot_branch    (branch),
        .error_word     (error_word),
        .square_word    (square_word),
        .cube_word      (cube_word),
        .busy           (projection_busy),
        .tail_valid     (tail_valid),
        .tail_index     (tail_index),
        .tail_cosine    (tail_cosine),
        .tail_sine      (tail_sine),
        .result_valid   (result_valid),
        .result_branch  (result_branch),
        .error_i        (error_i),
        .error_q        (error_q),
        .regressor_i    (regressor_i),
        .regressor_q    (regressor_q)
    );

    heq_lms_update #(
        .TAPS (TAPS)
    ) u_update (
        .clk          (clk),
        .flush        (flush),
        .step         (pass_step),
        .start        (result_valid),
        .start_branch (result_branch),
        .error_i      (error_i),
        .error_q      (error_q),
        .regressor_i  (regressor_i),
        .regressor_q  (regressor_q),
        .tail_valid   (tail_valid),
        .tail_index   (tail_index),
        .tail_cosine  (tail_cosine),
        .tail_sine    (tail_sine),
        .branch_word  (branch_word),
        .busy         (update_busy),
        .branch       (update_branch),
        .update_write (update_write),
        .update_tap   (update_tap),
        .update_value (update_value)
    );

    // write-back of the held bank
    always @(posedge clk) begin
        if (reset) begin
            writeback_active <= 1'b0;
        end else if (writeback_start) begin
            writeback_active <= 1'b1;
        end else if (pass_end) begin
            writeback_active <= 1'b0;
        end
        if (writeback_start) begin
            writeback_branch <= 3'd0;
        end else if (writeback_active) begin
            writeback_branch <= writeback_branch + 3'd1;
        end
    end

    assign writeback_address = {held_gain, writeback_branch};
    assign writeback_done = pass_end;
    assign select_branch = writeback_active ? writeback_branch : update_branch;

endmodule
