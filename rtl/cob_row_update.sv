// ============================================================================
//  cob_row_update.sv  Modify, insert or remove one level of a row
// ============================================================================

module cob_row_update #(
    parameter int LEVELS = 16
) (
    input  logic [LEVELS*64-1:0] row,
    input  logic [4:0]           count,
    input  logic [LEVELS-1:0]    at,
    input  logic [LEVELS-1:0]    from,
    input  logic [LEVELS-1:0]    modify,
    input  logic [LEVELS-1:0]    insert,
    input  logic [LEVELS-1:0]    remove,
    input  logic [63:0]          level,
    output logic [LEVELS*64-1:0] row_next,
    output logic [4:0]           count_next
);

    // The position arrives as a one-hot vector (at) and a thermometer of the
    // levels at or following it (from), both settled early in the cycle. The
    // operation comes as one copy for each level, so that each copy drives
    // only the 64 bits of its own level.
    for (genvar index = 0; index < LEVELS; index++) begin : g_level
        logic [63:0] current;
        logic [63:0] following;
        logic [63:0] preceding;
        logic [63:0] removed;
        logic [63:0] inserted;
        logic [63:0] modified;

        assign current = row[index*64 +: 64];

        if (index == LEVELS - 1) begin : g_last
            assign following = 64'd0;
        end else begin : g_inner
            assign following = row[(index+1)*64 +: 64];
        end

        if (index == 0) begin : g_first
            assign preceding = 64'd0;
        end else begin : g_rest
            assign preceding = row[(index-1)*64 +: 64];
        end

        assign removed  = from[index] ? following : current;
        assign inserted = at[index] ? level : (from[index] ? preceding : current);
        assign modified = at[index] ? level : current;

        always_comb begin
            if (remove[index]) begin
                row_next[index*64 +: 64] = removed;
            end else if (insert[index]) begin
                row_next[index*64 +: 64] = inserted;
            end else if (modify[index]) begin
                row_next[index*64 +: 64] = modified;
            end else begin
                row_next[index*64 +: 64] = current;
            end
        end
    end

    // Count
    logic [4:0] count_up;
    logic [4:0] count_down;

    assign count_up   = count + 5'd1;
    assign count_down = count - 5'd1;
    assign count_next = remove[0] ? count_down : (insert[0] ? count_up : count);

endmodule
