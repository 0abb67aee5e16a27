// Wallace tree of 3:2 compressors from equal-width rows down to a sum row and a carry row.
// Every level groups the rows in threes and passes one or two leftover rows unchanged. The rows are
// added modulo 2^WIDTH, so the caller sizes WIDTH for the true sum.
module heq_carry_save_tree #(
    parameter ROWS  = 3,
    parameter WIDTH = 24
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum_row,
    output wire [WIDTH-1:0]      carry_row
);

    // rows left after a number of levels
    function integer rows_after;
        input integer levels;
        integer level;
        begin
            rows_after = ROWS;
            for (level = 0; level < levels; level = level + 1) begin
                if (rows_after > 2) begin
                    rows_after = 2 * (rows_after / 3) + rows_after % 3;
                end
            end
        end
    endfunction

    // index of the first row of a level in the flat tree
    function integer level_base;
        input integer levels;
        integer level;
        begin
            level_base = 0;
            for (level = 0; level < levels; level = level + 1) begin
                level_base = level_base + rows_after(level);
            end
        end
    endfunction

    // levels needed to reach two rows
    function integer level_count;
        input integer limit;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < limit; level = level + 1) begin
                if (rows_after(level) > 2) begin
                    level_count = level + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = level_count(32);
    localparam LAST   = level_base(LEVELS);
    localparam TOTAL  = level_base(LEVELS + 1);

    wire [TOTAL*WIDTH-1:0] tree;

    assign tree[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    genvar spare;

    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
            localparam INPUTS = rows_after(level - 1);
            localparam GROUPS = INPUTS / 3;
            localparam SOURCE = level_base(level - 1);
            localparam TARGET = level_base(level);

            // full adders across the whole width
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] first = tree[(SOURCE + 3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] second = tree[(SOURCE + 3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] third = tree[(SOURCE + 3 * group + 2) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

                assign tree[(TARGET + 2 * group) * WIDTH +: WIDTH] = first ^ second ^ third;
                assign tree[(TARGET + 2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // leftover rows
            for (spare = 3 * GROUPS; spare < INPUTS; spare = spare + 1) begin : g_spare
                assign tree[(TARGET + spare - GROUPS) * WIDTH +: WIDTH] = tree[(SOURCE + spare) * WIDTH +: WIDTH];
            end
        end

        assign sum_row = tree[LAST * WIDTH +: WIDTH];

        if (rows_after(LEVELS) > 1) begin : g_carry
            assign carry_row = tree[(LAST + 1) * WIDTH +: WIDTH];
        end else begin : g_no_carry
            assign carry_row = {WIDTH{1'b0}};
        end
    endgenerate

endmodule
