// ============================================================================
//  cob_canon_price_divider.sv  Exact price division by reciprocal
// ============================================================================

module cob_canon_price_divider (
    input  logic        clk,
    input  logic [31:0] magnitude,
    input  logic        negative,
    input  logic [5:0]  divisor,
    input  logic [31:0] reciprocal,
    output logic [23:0] price,
    output logic        in_range,
    output logic        off_tick
);

    localparam logic [31:0] PRICE_LIMIT = 32'h0080_0000;

    // ========================================================================
    //  CD1  Partial products
    // ========================================================================

    // The reciprocal is cut in three slices so that each multiplier has at
    // most eleven rows and still ends in a carry-propagate adder in the cycle.
    logic [42:0] cd1_product_low;
    logic [42:0] cd1_product_middle;
    logic [41:0] cd1_product_high;
    logic [6:0]  cd1_magnitude_low;
    logic        cd1_negative;
    logic [5:0]  cd1_divisor;

    always_ff @(posedge clk) begin
        cd1_product_low    <= 43'(magnitude) * 43'(reciprocal[10:0]);
        cd1_product_middle <= 43'(magnitude) * 43'(reciprocal[21:11]);
        cd1_product_high   <= 42'(magnitude) * 42'(reciprocal[31:22]);
        cd1_magnitude_low  <= magnitude[6:0];
        cd1_negative       <= negative;
        cd1_divisor        <= divisor;
    end

    // ========================================================================
    //  CD2  Quotient estimate and remainder
    // ========================================================================

    logic [31:0] estimate;
    logic [6:0]  remainder;

    assign estimate = 32'((64'(cd1_product_low)
                         + 64'({cd1_product_middle, 11'd0})
                         + 64'({cd1_product_high, 22'd0})) >> 31);

    // The estimate is the quotient or one less, so the remainder lies below
    // 2g and its low seven bits are exact.
    assign remainder = cd1_magnitude_low - 7'(estimate[6:0] * 7'(cd1_divisor));

    logic [31:0] cd2_estimate;
    logic [6:0]  cd2_remainder;
    logic [5:0]  cd2_divisor;
    logic        cd2_negative;

    always_ff @(posedge clk) begin
        cd2_estimate  <= estimate;
        cd2_remainder <= remainder;
        cd2_divisor   <= cd1_divisor;
        cd2_negative  <= cd1_negative;
    end

    // ========================================================================
    //  Correction
    // ========================================================================

    logic        correct;
    logic [23:0] incremented;
    logic [23:0] negated;

    assign correct     = cd2_remainder >= 7'(cd2_divisor);
    assign off_tick    = (cd2_remainder != 7'd0) & (cd2_remainder != 7'(cd2_divisor));
    assign incremented = cd2_estimate[23:0] + 24'd1;
    assign negated     = -cd2_estimate[23:0];

    // Signed result
    // The negative of estimate + 1 is the complement of the estimate.
    always_comb begin
        case ({cd2_negative, correct})
            2'b00:   price = cd2_estimate[23:0];
            2'b01:   price = incremented;
            2'b10:   price = negated;
            default: price = ~cd2_estimate[23:0];
        endcase
    end

    // Range
    // The corrected quotient is the estimate or one more, so it is judged on
    // the estimate. A positive price reaches 2^23 - 1 and a negative one -2^23.
    always_comb begin
        case ({cd2_negative, correct})
            2'b00:   in_range = cd2_estimate < PRICE_LIMIT;
            2'b01:   in_range = cd2_estimate < PRICE_LIMIT - 32'd1;
            2'b10:   in_range = cd2_estimate <= PRICE_LIMIT;
            default: in_range = cd2_estimate < PRICE_LIMIT;
        endcase
    end

endmodule
