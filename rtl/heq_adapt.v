// Tap registers, bank loader, tap store, capture buffers and LMS engine. The register accesses to
// the tap store and the capture buffers leave reset later than the rest (access_reset), so that
// one accepted just before a core reset is still done.
module heq_adapt #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 access_reset,
    input  wire                 quiet,
    input  wire                 scan_en,
    input  wire [4:0]           agc_gain,
    input  wire                 commit_allowed,
    output wire [8*TAPS*16-1:0] taps_used,
    input  wire                 capture_valid,
    input  wire [223:0]         capture_data,
    input  wire                 lms_enable,
    input  wire                 freeze,
    input  wire [3:0]           step,
    input  wire [16*12-1:0]     bin_list,
    input  wire                 reload_command,
    input  wire                 pass_command,
    input  wire                 tap_request,
    input  wire                 tap_write,
    input  wire [7:0]           tap_address,
    input  wire [127:0]         tap_write_data,
    output wire                 tap_done,
    output wire [127:0]         tap_read_data,
    input  wire                 capture_request,
    input  wire [9:0]           capture_address,
    output wire                 capture_done,
    output wire [63:0]          capture_read_data,
    output wire                 bank_valid,
    output wire                 frozen,
    output wire                 pass_active,
    output wire                 stale,
    output wire                 load_active,
    output wire [4:0]           held_gain,
    output wire [4:0]           agc_reg,
    output wire [15:0]          pass_count,
    output wire [15:0]          discard_count
);

    wire               held_valid;
    wire               commit_pending;
    wire               commit;
    wire               load_wanted;
    wire               load_running;
    wire               load_begin;
    wire               load_stop;
    wire               load_read;
    wire [7:0]         load_address;
    wire               load_write;
    wire [2:0]         load_branch;
    wire               store_request_pending;
    wire               store_held_write;
    wire               writeback_active;
    wire [7:0]         writeback_address;
    wire               writeback_done;
    wire [2:0]         select_branch;
    wire [TAPS*32-1:0] branch_word;
    wire               update_write;
    wire [2:0]         update_branch;
    wire [1:0]         update_tap;
    wire [31:0]        update_value;
    wire               capture_write;
    wire [7:0]         capture_index;
    wire               lms_read;
    wire [7:0]         lms_address;
    wire [1:0]         lms_error_band;
    wire [1:0]         lms_basis_band;
    wire [23:0]        error_word;
    wire [15:0]        square_word;
    wire [15:0]        cube_word;

    heq_bank_loader u_loader (
        .clk              (clk),
        .reset            (reset),
        .quiet            (quiet),
        .agc_gain         (agc_gain),
        .reload_command   (reload_command),
        .commit_allowed   (commit_allowed),
        .writeback_active (writeback_active),
        .writeback_done   (writeback_done),
        .store_held_write (store_held_write),
        .request_waiting  (store_request_pending),
        .agc_reg          (agc_reg),
        .held_gain        (held_gain),
        .held_valid       (held_valid),
        .stale            (stale),
        .commit_pending   (commit_pending),
        .commit           (commit),
        .load_wanted      (load_wanted),
        .load_active      (load_active),
        .load_running     (load_running),
        .load_begin       (load_begin),
        .load_stop        (load_stop),
        .load_read        (load_read),
        .load_address     (load_address),
        .load_write       (load_write),
        .load_branch      (load_branch)
    );

    heq_tap_store_port #(
        .TAPS (TAPS)
    ) u_store_port (
        .clk               (clk),
        .reset             (access_reset),
        .scan_en           (scan_en),
        .writeback_write   (writeback_active & ~reset),
        .writeback_address (writeback_address),
        .writeback_data    (branch_word),
        .load_read         (load_read),
        .load_address      (load_address),
        .request_blocked   (writeback_active | load_running & ~load_stop),
        .held_gain         (held_gain),
        .tap_request       (tap_request),
        .tap_write         (tap_write),
        .tap_address       (tap_address),
        .tap_write_data    (tap_write_data),
        .request_pending   (store_request_pending),
        .held_write        (store_held_write),
        .tap_done          (tap_done),
        .read_data         (tap_read_data)
    );

    heq_tap_regs #(
        .TAPS (TAPS)
    ) u_tap_regs (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .load_write    (load_write),
        .load_branch   (load_branch),
        .load_data     (tap_read_data[TAPS*32-1:0]),
        .update_write  (update_write),
        .update_branch (update_branch),
        .update_tap    (update_tap),
        .update_value  (update_value),
        .commit        (commit),
        .select_branch (select_branch),
        .branch_word   (branch_word),
        .taps_used     (taps_used)
    );

    heq_capture_buffers u_buffers (
        .clk               (clk),
        .reset             (access_reset),
        .scan_en           (scan_en),
        .pass_running      (pass_active),
        .capture_write     (capture_write),
        .capture_index     (capture_index),
        .capture_data      (capture_data),
        .lms_read          (lms_read),
        .lms_address       (lms_address),
        .lms_error_band    (lms_error_band),
        .lms_basis_band    (lms_basis_band),
        .capture_request   (capture_request),
        .capture_address   (capture_address),
        .capture_done      (capture_done),
        .capture_read_data (capture_read_data),
        .error_word        (error_word),
        .square_word       (square_word),
        .cube_word         (cube_word)
    );

    heq_lms #(
        .TAPS (TAPS)
    ) u_lms (
        .clk                   (clk),
        .reset                 (reset),
        .quiet                 (quiet),
        .scan_en               (scan_en),
        .lms_enable            (lms_enable),
        .freeze                (freeze),
        .step                  (step),
        .bin_list              (bin_list),
        .pass_command          (pass_command),
        .load_wanted           (load_wanted),
        .load_begin            (load_begin),
        .commit_pending        (commit_pending),
        .stale                 (stale),
        .store_held_write      (store_held_write),
        .store_request_pending (store_request_pending),
        .held_gain             (held_gain),
        .capture_valid         (capture_valid),
        .error_word            (error_word),
        .square_word           (square_word),
        .cube_word             (cube_word),
        .branch_word           (branch_word),
        .capture_write         (capture_write),
        .capture_index         (capture_index),
        .read                  (lms_read),
        .read_address          (lms_address),
        .read_error_band       (lms_error_band),
        .read_basis_band       (lms_basis_band),
        .writeback_active      (writeback_active),
        .writeback_address     (writeback_address),
        .writeback_done        (writeback_done),
        .select_branch         (select_branch),
        .update_write          (update_write),
        .update_branch         (update_branch),
        .update_tap            (update_tap),
        .update_value          (update_value),
        .pass_running          (pass_active),
        .frozen                (frozen),
        .pass_count            (pass_count),
        .discard_count         (discard_count)
    );

    assign bank_valid = held_valid & ~commit_pending;

endmodule
