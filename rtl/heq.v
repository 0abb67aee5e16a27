// Pintlehook-HEQ sub-band harmonic equalizer, top level
module heq #(
    parameter TAPS = 2
) (
    input  wire         core_clk,
    input  wire         axi_clk,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,

    // ADC samples, west
    input  wire [47:0]  adc_data,
    input  wire         adc_valid,

    // corrected bands, east
    output wire [111:0] chan_data,
    output wire         chan_strobe,

    // gain index from the AGC
    input  wire [4:0]   agc_gain,

    // AXI4-Lite
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Byte strobes and the low address bits are ignored by the register map, and the scan inputs
    // are stitched by the flow, so these inputs have no load in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  unused_write_strobe = s_axi_wstrb;
    wire [3:0]  unused_address_low = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};
    wire [15:0] unused_scan_in = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 16'd0;

    // resets
    wire core_reset;
    wire axi_reset;

    heq_sync u_core_reset_sync (
        .clk      (core_clk),
        .data_in  (~core_rst_n),
        .data_out (core_reset)
    );

    heq_sync u_axi_reset_sync (
        .clk      (axi_clk),
        .data_in  (~axi_rst_n),
        .data_out (axi_reset)
    );

    wire adapt_reset;
    wire access_reset;
    wire response_reset;
    wire start_hold;
    wire slave_hold;

    heq_reset_delay u_reset_delay (
        .clk            (core_clk),
        .reset          (core_reset),
        .adapt_reset    (adapt_reset),
        .access_reset   (access_reset),
        .response_reset (response_reset),
        .start_hold     (start_hold),
        .slave_hold     (slave_hold)
    );

    // analysis bank
    wire         frame_valid;
    wire [95:0]  frame_samples;
    wire         branch_valid;
    wire [127:0] branch_data;
    wire         band_valid;
    wire [111:0] band_data;

    heq_adc_capture u_adc_capture (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .frame_valid   (frame_valid),
        .frame_samples (frame_samples)
    );

    heq_pfb u_pfb (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .frame_valid   (frame_valid),
        .frame_samples (frame_samples),
        .branch_valid  (branch_valid),
        .branch_data   (branch_data)
    );

    heq_dft u_dft (
        .clk          (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .branch_valid (branch_valid),
        .branch_data  (branch_data),
        .band_valid   (band_valid),
        .band_data    (band_data)
    );

    // band slices
    // The four slices run in lockstep, so the combiner takes its valids from band 0 and the copies
    // in the other slices are left for synthesis to remove.
    wire [8*TAPS*16-1:0] taps_used;
    wire [3:0]           commit_allowed_band;
    wire [63:0]          basis_square;
    wire [63:0]          basis_cube;
    wire [111:0]         fir_square;
    wire [111:0]         fir_cube;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]           basis_valid_band;
    wire [3:0]           fir_square_valid_band;
    wire [3:0]           fir_cube_valid_band;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar band;
    generate
        for (band = 0; band < 4; band = band + 1) begin : slice
            heq_basis #(
                .CONJUGATE_SQUARE (band >= 2 ? 1 : 0)
            ) u_basis (
                .clk          (core_clk),
                .reset        (core_reset),
                .scan_en      (scan_en),
                .band_valid   (band_valid),
                .band_data    (band_data[28 * band +: 28]),
                .basis_valid  (basis_valid_band[band]),
                .basis_square (basis_square[16 * band +: 16]),
                .basis_cube   (basis_cube[16 * band +: 16])
            );

            heq_branch_fir #(
                .TAPS (TAPS)
            ) u_branch_fir (
                .clk              (core_clk),
                .reset            (core_reset),
                .scan_en          (scan_en),
                .basis_valid      (basis_valid_band[band]),
                .basis_square     (basis_square[16 * band +: 16]),
                .basis_cube       (basis_cube[16 * band +: 16]),
                .taps_used        (taps_used[2 * TAPS * 16 * band +: 2 * TAPS * 16]),
                .commit_allowed   (commit_allowed_band[band]),
                .fir_square_valid (fir_square_valid_band[band]),
                .fir_square       (fir_square[28 * band +: 28]),
                .fir_cube_valid   (fir_cube_valid_band[band]),
                .fir_cube         (fir_cube[28 * band +: 28])
            );
        end
    endgenerate

    // combiner and output
    wire         corrected_valid;
    wire [111:0] corrected_data;
    wire [3:0]   corrected_clamped;
    wire         capture_valid;
    wire [223:0] capture_data;

    heq_combiner u_combiner (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .band_valid       (band_valid),
        .band_data        (band_data),
        .basis_valid      (basis_valid_band[0]),
        .basis_square     (basis_square),
        .basis_cube       (basis_cube),
        .fir_square_valid (fir_square_valid_band[0]),
        .fir_square       (fir_square),
        .fir_cube_valid   (fir_cube_valid_band[0]),
        .fir_cube         (fir_cube),
        .corrected_valid  (corrected_valid),
        .corrected_data   (corrected_data),
        .corrected_clamped (corrected_clamped),
        .capture_valid    (capture_valid),
        .capture_data     (capture_data)
    );

    heq_output u_output (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .corrected_valid (corrected_valid),
        .corrected_data  (corrected_data),
        .chan_data       (chan_data),
        .chan_strobe     (chan_strobe)
    );

    // taps, bank loader, LMS and memories
    wire         lms_enable;
    wire         freeze;
    wire [3:0]   lms_step;
    wire [191:0] bin_list;
    wire         reload_command;
    wire         pass_command;
    wire         tap_request;
    wire         tap_write;
    wire [7:0]   tap_address;
    wire [127:0] tap_write_data;
    wire         tap_done;
    wire [127:0] tap_read_data;
    wire         capture_request;
    wire [9:0]   capture_address;
    wire         capture_done;
    wire [63:0]  capture_read_data;
    wire         bank_valid;
    wire         frozen;
    wire         pass_active;
    wire         stale;
    wire         load_active;
    wire [4:0]   held_gain;
    wire [4:0]   agc_reg;
    wire [15:0]  pass_count;
    wire [15:0]  discard_count;

    heq_adapt #(
        .TAPS (TAPS)
    ) u_adapt (
        .clk               (core_clk),
        .reset             (adapt_reset),
        .access_reset      (access_reset),
        .quiet             (core_reset),
        .scan_en           (scan_en),
        .agc_gain          (agc_gain),
        .commit_allowed    (&commit_allowed_band),
        .taps_used         (taps_used),
        .capture_valid     (capture_valid),
        .capture_data      (capture_data),
        .lms_enable        (lms_enable),
        .freeze            (freeze),
        .step              (lms_step),
        .bin_list          (bin_list),
        .reload_command    (reload_command),
        .pass_command      (pass_command),
        .tap_request       (tap_request),
        .tap_write         (tap_write),
        .tap_address       (tap_address),
        .tap_write_data    (tap_write_data),
        .tap_done          (tap_done),
        .tap_read_data     (tap_read_data),
        .capture_request   (capture_request),
        .capture_address   (capture_address),
        .capture_done      (capture_done),
        .capture_read_data (capture_read_data),
        .bank_valid        (bank_valid),
        .frozen            (frozen),
        .pass_active       (pass_active),
        .stale             (stale),
        .load_active       (load_active),
        .held_gain         (held_gain),
        .agc_reg           (agc_reg),
        .pass_count        (pass_count),
        .discard_count     (discard_count)
    );

    // registers and the AXI crossing
    wire         request;
    wire         request_write;
    wire [11:2]  request_address;
    wire [31:0]  request_data;
    wire         response;
    wire         response_error;
    wire [31:0]  response_data;

    heq_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk               (core_clk),
        .reset             (core_reset),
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
        .tap_done          (tap_done),
        .tap_read_data     (tap_read_data),
        .capture_request   (capture_request),
        .capture_address   (capture_address),
        .capture_done      (capture_done),
        .capture_read_data (capture_read_data),
        .bank_valid        (bank_valid),
        .frozen            (frozen),
        .pass_active       (pass_active),
        .stale             (stale),
        .load_active       (load_active),
        .held_gain         (held_gain),
        .agc_reg           (agc_reg),
        .pass_count        (pass_count),
        .discard_count     (discard_count),
        .corrected_clamped (corrected_clamped)
    );

    heq_axi_slave u_axi_slave (
        .clk                 (axi_clk),
        .reset               (axi_reset),
        .scan_en             (scan_en),
        .core_hold           (slave_hold),
        .core_response_reset (response_reset),
        .s_axi_awaddr        (s_axi_awaddr[11:2]),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr[11:2]),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .request             (request),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .response            (response),
        .response_error      (response_error),
        .response_data       (response_data)
    );

endmodule
