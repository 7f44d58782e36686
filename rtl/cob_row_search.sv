// ============================================================================
//  cob_row_search.sv  Price compares against every level of a row
// ============================================================================

module cob_row_search #(
    parameter int LEVELS = 16
) (
    input  logic [LEVELS*64-1:0] row,
    input  logic [23:0]          price,
    output logic [LEVELS-1:0]    below,
    output logic [LEVELS-1:0]    equal
);

    // Level price field
    for (genvar index = 0; index < LEVELS; index++) begin : g_level
        logic signed [23:0] level_price;

        assign level_price  = row[index*64 +: 24];
        assign below[index] = level_price < $signed(price);
        assign equal[index] = level_price == $signed(price);
    end

endmodule
