// Bank loader: keeps the wide tap set equal to the tap store bank of the current gain index.
// A load reads the eight branch words of bank agc_reg, one per cycle, and restarts from the first
// word if the gain or a reload command arrives meanwhile, so only a whole bank of the latest gain
// is ever committed. It waits for a running LMS write-back and its commit, and otherwise takes
// the store port ahead of register accesses, but a register access that is waiting when a load
// would begin or restart goes first.
module heq_bank_loader (
    input  wire       clk,
    input  wire       reset,
    input  wire       quiet,
    input  wire [4:0] agc_gain,
    input  wire       reload_command,
    input  wire       commit_allowed,
    input  wire       writeback_active,
    input  wire       writeback_done,
    input  wire       store_held_write,
    input  wire       request_waiting,
    output reg  [4:0] agc_reg,
    output reg  [4:0] held_gain,
    output reg        held_valid,
    output reg        stale,
    output reg        commit_pending,
    output wire       commit,
    output wire       load_wanted,
    output wire       load_active,
    output reg        load_running,
    output wire       load_begin,
    output wire       load_stop,
    output wire       load_read,
    output wire [7:0] load_address,
    output wire       load_write,
    output reg  [2:0] load_branch
);

    reg       reload_pending;
    reg       commit_from_writeback;
    reg [3:0] read_count;
    reg       read_issued;
    reg [2:0] read_branch;
    reg       data_ready;

    always @(posedge clk) begin
        agc_reg <= agc_gain;
    end

    // start and restart
    wire gain_changed = agc_reg != held_gain;
    wire writeback_blocking = writeback_active | commit_pending & commit_from_writeback;
    assign load_active = ~held_valid | gain_changed | reload_pending;
    assign load_wanted = load_active | reload_command;
    // A gain that changes every few cycles would restart the load for ever and hold a waiting
    // register access off the port. So a waiting access goes ahead of a load that would begin,
    // and a load that would restart stops instead: the access takes the port in that cycle, and
    // the load starts again from idle in the next. In the first cycles of a core reset (quiet)
    // no load begins.
    wire load_start = ~reset & ~quiet & ~load_running & load_wanted & ~writeback_blocking & ~request_waiting;
    wire load_superseded = ~reset & load_running & (gain_changed | reload_command);
    wire load_restart = load_superseded & ~request_waiting & ~quiet;
    assign load_begin = load_start | load_restart;
    assign load_stop = load_superseded & (request_waiting | quiet);

    // read issue, first word in the start cycle
    assign load_read = load_begin | load_running & ~load_stop & ~read_count[3];
    wire [2:0] issue_branch = load_begin ? 3'd0 : read_count[2:0];
    wire [4:0] issue_gain = load_begin ? agc_reg : held_gain;
    assign load_address = {issue_gain, issue_branch};

    // The store read register holds a word two cycles after its read. Words of a superseded
    // gain are dropped so that completion always refers to the gain now held.
    assign load_write = data_ready & ~load_superseded;
    wire load_done = load_write & (load_branch == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            read_issued <= 1'b0;
            data_ready <= 1'b0;
        end else begin
            read_issued <= load_read;
            data_ready <= read_issued & ~load_superseded;
        end
        read_branch <= issue_branch;
        load_branch <= read_branch;
    end

    always @(posedge clk) begin
        if (reset) begin
            held_gain <= 5'd0;
            held_valid <= 1'b0;
            load_running <= 1'b0;
            read_count <= 4'd0;
        end else if (load_begin) begin
            held_gain <= agc_reg;
            held_valid <= 1'b0;
            load_running <= 1'b1;
            read_count <= 4'd1;
        end else if (load_stop) begin
            load_running <= 1'b0;
        end else if (load_done) begin
            held_valid <= 1'b1;
            load_running <= 1'b0;
        end else if (load_read) begin
            read_count <= read_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            reload_pending <= 1'b0;
        end else if (load_begin) begin
            reload_pending <= 1'b0;
        end else if (reload_command) begin
            reload_pending <= 1'b1;
        end
    end

    // stale until the next completed load
    always @(posedge clk) begin
        if (reset) begin
            stale <= 1'b0;
        end else if (store_held_write) begin
            stale <= 1'b1;
        end else if (load_done) begin
            stale <= 1'b0;
        end
    end

    // A new load drops a commit still pending from the previous load, because that bank is no
    // longer the current gain's. A commit after a write-back is never dropped: the load waits.
    wire commit_cancel = load_begin & ~commit_from_writeback;
    assign commit = commit_pending & commit_allowed & ~commit_cancel;

    always @(posedge clk) begin
        if (reset) begin
            commit_pending <= 1'b0;
            commit_from_writeback <= 1'b0;
        end else if (load_done) begin
            commit_pending <= 1'b1;
            commit_from_writeback <= 1'b0;
        end else if (writeback_done) begin
            commit_pending <= 1'b1;
            commit_from_writeback <= 1'b1;
        end else if (commit | commit_cancel) begin
            commit_pending <= 1'b0;
        end
    end

endmodule
