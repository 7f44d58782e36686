// ============================================================================
//  cob_row_search.sv  Price compares against every level of a row
// ============================================================================

module cob_row_search #(
    parameter int LEVELS = 16
) (
    input  logic [LEVELS*64-1:0]     row,
    input  logic [LEVELS-1:0][23:0]  price,
    output logic [LEVELS-1:0]        below,
    output logic [LEVELS-1:0]        equal
);

    // The compare is written as a prefix tree, because a ripple chain of 24
    // bits does not fit the start cycle once the price fans out to 32
    // compares. The sign bits are inverted, so that the signed order becomes
    // the unsigned one.
    for (genvar index = 0; index < LEVELS; index++) begin : g_level
        logic [23:0] level_price;
        logic [23:0] order_price;
        logic [23:0] greater;
        logic [23:0] same;

        assign level_price = row[index*64 +: 24] ^ 24'h800000;
        assign order_price = price[index] ^ 24'h800000;

        always_comb begin
            greater = order_price & ~level_price;
            same    = ~(order_price ^ level_price);
            for (int span = 1; span < 24; span = span * 2) begin
                for (int bit_index = 23; bit_index >= span; bit_index--) begin
                    greater[bit_index] = greater[bit_index] | (same[bit_index] & greater[bit_index-span]);
                    same[bit_index]    = same[bit_index] & same[bit_index-span];
                end
            end
        end

        assign below[index] = greater[23];
        assign equal[index] = same[23];
    end

endmodule
