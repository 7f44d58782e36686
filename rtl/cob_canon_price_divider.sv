// ============================================================================
//  cob_canon_price_divider.sv  Exact price division by reciprocal
// ============================================================================

module cob_canon_price_divider (
    input  logic        clk,
    input  logic [31:0] price,
    input  logic        flip,
    input  logic [63:1] divisor_select,
    output logic [23:0] canonical_price,
    output logic        in_range,
    output logic        off_tick
);

    // The magnitude has 11 radix-8 digits, each selecting up to four times
    // the 37-bit reciprocal, and the quotient's low 24 bits lie above 37
    // fraction bits.
    localparam int DIGITS   = 11;
    localparam int FRACTION = 37;
    localparam int FIELD    = 39;
    localparam int WIDTH    = FRACTION + 24;
    localparam int ROWS     = DIGITS + 1;
    localparam int STAGES   = 5;
    localparam int SPLIT    = 2;

    typedef logic [WIDTH-1:0] rows_t [ROWS];

    // ========================================================================
    //  Tables
    // ========================================================================

    // Reciprocal
    // Each entry is floor(2^37 / g). For a magnitude m of at most 2^31 the
    // product over 2^37 falls short of m / g by less than 2^-6, while a
    // remainder puts m / g at least 1/63 above a whole number. g = 1 takes
    // 2^37 - 1 to stay within 37 bits and falls short by at most 2^-6.
    function automatic logic [FRACTION-1:0] reciprocal(int value);
        if (value == 1) begin
            return {FRACTION{1'b1}};
        end
        return FRACTION'((64'(1) << FRACTION) / 64'(value));
    endfunction

    // Constant row
    // Each row carries the complement of its sign above its field, and the
    // constant takes away the weight of every such bit. It also adds 2^31,
    // which lifts an estimate that is short by at most 2^-6 to the quotient,
    // and for a negative result takes one off the quotient, whose complement
    // is then the negated quotient.
    function automatic logic [WIDTH-1:0] constant_row(logic negative);
        logic [WIDTH-1:0] total;

        total = '0;
        for (int index = 0; index < DIGITS; index++) begin
            if (FIELD + 3*index < WIDTH) begin
                total = total - (WIDTH'(1) << (FIELD + 3*index));
            end
        end
        total = total + (WIDTH'(1) << (FRACTION - 6));
        if (negative) begin
            total = total - (WIDTH'(1) << FRACTION);
        end
        return total;
    endfunction

    // Carry-save stage
    // Each group of three rows becomes a sum row and a carry row, and the
    // rows left over move up behind them.
    function automatic int row_count(int stage);
        int count;

        count = ROWS;
        for (int step = 0; step < stage; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic rows_t compress(rows_t rows, int count);
        rows_t result;

        result = '{default: '0};
        for (int group = 0; group < count / 3; group++) begin
            result[2*group]     = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
            result[2*group + 1] = ((rows[3*group] & rows[3*group+1])
                                 | (rows[3*group] & rows[3*group+2])
                                 | (rows[3*group+1] & rows[3*group+2])) << 1;
        end
        for (int row = 3 * (count / 3); row < count; row++) begin
            result[row - count / 3] = rows[row];
        end
        return result;
    endfunction

    // ========================================================================
    //  CS  Magnitude digits
    // ========================================================================

    // Digits of the price
    // The radix-8 digits of the signed price are negated for a negative
    // price, which gives the digits of its magnitude without an adder.
    logic        sign;
    logic [32:0] extended;
    logic [3:0]  digit_bits [DIGITS];
    logic [4:0]  digit_selects [DIGITS];

    assign sign     = price[31];
    assign extended = {sign, price};

    for (genvar index = 0; index < DIGITS; index++) begin : g_digit
        if (index == 0) begin : g_first
            assign digit_bits[index] = {extended[2:0], 1'b0};
        end else begin : g_other
            assign digit_bits[index] = extended[3*index-1 +: 4];
        end

        // Negative, four, three, two and one times
        always_comb begin
            case (digit_bits[index])
                4'b0001, 4'b0010: digit_selects[index] = 5'b00001;
                4'b0011, 4'b0100: digit_selects[index] = 5'b00010;
                4'b0101, 4'b0110: digit_selects[index] = 5'b00100;
                4'b0111:          digit_selects[index] = 5'b01000;
                4'b1000:          digit_selects[index] = 5'b11000;
                4'b1001, 4'b1010: digit_selects[index] = 5'b10100;
                4'b1011, 4'b1100: digit_selects[index] = 5'b10010;
                4'b1101, 4'b1110: digit_selects[index] = 5'b10001;
                default:          digit_selects[index] = 5'b00000;
            endcase
        end
    end

    logic [8:0] magnitude_high;

    assign magnitude_high = 9'((sign ? -price : price) >> 23);

    logic [4:0] cs_digits [DIGITS];
    logic       cs_sign;
    logic [8:0] cs_magnitude_high;
    logic       cs_low_zero;

    always_ff @(posedge clk) begin
        cs_sign           <= sign;
        cs_magnitude_high <= magnitude_high;
        cs_low_zero       <= price[22:0] == 23'd0;
    end

    // The top digit holds the sign bit twice, so it never selects three or
    // four times and those selects are not registered.
    for (genvar index = 0; index < DIGITS; index++) begin : g_digit_register
        if (index < DIGITS - 1) begin : g_full
            always_ff @(posedge clk) begin
                cs_digits[index] <= digit_selects[index];
            end
        end else begin : g_top
            logic [2:0] selects;

            always_ff @(posedge clk) begin
                selects <= {digit_selects[index][4], digit_selects[index][1:0]};
            end

            assign cs_digits[index] = {selects[2], 2'b00, selects[1:0]};
        end
    end

    // ========================================================================
    //  CD1  Partial products and first carry-save stages
    // ========================================================================

    // Reciprocal lookup
    logic [FRACTION-1:0] single;
    logic [FIELD-1:0]    triple;
    logic [5:0]          divisor;

    always_comb begin
        single  = '0;
        triple  = '0;
        divisor = '0;
        for (int candidate = 1; candidate < 64; candidate++) begin
            if (divisor_select[candidate]) begin
                single  = single | reciprocal(candidate);
                triple  = triple | FIELD'(3 * 64'(reciprocal(candidate)));
                divisor = divisor | 6'(candidate);
            end
        end
    end

    // The canonical price is negative when the price and the first sorted
    // leg's side disagree, since a selling first leg negates the price.
    logic negative;

    assign negative = cs_sign ^ flip;

    // Partial products
    // A negative row is its field inverted, plus one at its lowest column,
    // which sits in the empty low columns of the next row.
    logic [FIELD-1:0] multiple [4];
    rows_t            rows;

    assign multiple[0] = FIELD'(single);
    assign multiple[1] = FIELD'({single, 1'b0});
    assign multiple[2] = triple;
    assign multiple[3] = FIELD'({single, 2'b00});

    always_comb begin
        logic [DIGITS-1:0] inverted;
        logic [FIELD-1:0]  field;

        for (int index = 0; index < DIGITS; index++) begin
            inverted[index] = cs_digits[index][4] ^ cs_sign;
            field           = '0;
            for (int times = 0; times < 4; times++) begin
                field = field | ({FIELD{cs_digits[index][times]}} & multiple[times]);
            end
            rows[index] = WIDTH'({~inverted[index], field ^ {FIELD{inverted[index]}}}) << (3*index);
        end

        rows[DIGITS] = constant_row(negative);
        for (int index = 0; index < DIGITS - 1; index++) begin
            rows[index + 1][3*index] = inverted[index];
        end
        rows[DIGITS][3*(DIGITS-1)] = inverted[DIGITS-1];
    end

    // Early carry-save stages
    rows_t early;

    always_comb begin
        early = rows;
        for (int stage = 0; stage < SPLIT; stage++) begin
            early = compress(early, row_count(stage));
        end
    end

    // Live columns
    // Running the carry-save stages on the rows' column masks, with each sum
    // row's exclusive OR taken as an OR, gives the columns that can be
    // nonzero when CD1 ends. Only those are registered.
    function automatic logic live(logic [3:0] row, logic [5:0] column);
        rows_t masks;

        for (int index = 0; index < DIGITS; index++) begin
            masks[index] = WIDTH'({(FIELD + 1){1'b1}}) << (3*index);
        end
        masks[DIGITS] = constant_row(1'b0) | constant_row(1'b1) | (WIDTH'(1) << (3*(DIGITS-1)));
        for (int index = 0; index < DIGITS - 1; index++) begin
            masks[index + 1] = masks[index + 1] | (WIDTH'(1) << (3*index));
        end
        for (int stage = 0; stage < SPLIT; stage++) begin
            rows_t next;

            next = compress(masks, row_count(stage));
            for (int group = 0; group < row_count(stage) / 3; group++) begin
                next[2*group] = masks[3*group] | masks[3*group+1] | masks[3*group+2];
            end
            masks = next;
        end
        return masks[row][column];
    endfunction

    logic [WIDTH-1:0] cd1_rows [row_count(SPLIT)];

    for (genvar row = 0; row < row_count(SPLIT); row++) begin : g_cd1_row
        for (genvar column = 0; column < WIDTH; column++) begin : g_column
            if (live(4'(row), 6'(column))) begin : g_live
                logic live_bit;

                always_ff @(posedge clk) begin
                    live_bit <= early[row][column];
                end

                assign cd1_rows[row][column] = live_bit;
            end else begin : g_zero
                assign cd1_rows[row][column] = 1'b0;
            end
        end
    end

    logic cd1_above;
    logic cd1_at_limit;
    logic cd1_negative;

    // Range
    // A quotient of 2^23 or more needs a magnitude of at least g * 2^23, and
    // that multiple has zeros below bit 23, so the test is on the top bits.
    always_ff @(posedge clk) begin
        cd1_above    <= cs_magnitude_high >= 9'(divisor);
        cd1_at_limit <= (cs_magnitude_high == 9'(divisor)) & cs_low_zero;
        cd1_negative <= negative;
    end

    // ========================================================================
    //  CD2  Last carry-save stages and remainder test
    // ========================================================================

    rows_t late;

    always_comb begin
        late = '{default: '0};
        for (int row = 0; row < row_count(SPLIT); row++) begin
            late[row] = cd1_rows[row];
        end
        for (int stage = SPLIT; stage < STAGES; stage++) begin
            late = compress(late, row_count(stage));
        end
    end

    // Remainder test
    // With 2^31 added, an exact quotient leaves a fraction of at most 2^31
    // and every remainder leaves more. The test needs the carry into bit 31,
    // so CD2 keeps the low 31 bits as four groups that each generate or
    // propagate a carry, and the top six bits as the few sums that matter;
    // CF joins them. The low 31 bits are zero when each bit's half sum
    // equals the carry that the bit below passes when all sums below are
    // zero, which needs no carry chain.
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic [3:0]       group_generate;
    logic [3:1]       group_propagate;
    logic             low_zero;
    logic [6:0]       top;

    assign sum_row   = late[0];
    assign carry_row = late[1];

    // Group carries
    // A group generates when a + b carries out, that is when a > ~b, and
    // propagates when every bit's half sum is one.
    for (genvar group = 0; group < 4; group++) begin : g_group
        localparam int LOW  = 8 * group;
        localparam int HIGH = (group == 3) ? 30 : LOW + 7;

        assign group_generate[group] = sum_row[HIGH:LOW] > ~carry_row[HIGH:LOW];

        if (group > 0) begin : g_propagate
            assign group_propagate[group] = &(sum_row[HIGH:LOW] ^ carry_row[HIGH:LOW]);
        end
    end

    assign low_zero = (sum_row[30:0] ^ carry_row[30:0]) == {sum_row[29:0] | carry_row[29:0], 1'b0};
    assign top      = {1'b0, sum_row[FRACTION-1:31]} + {1'b0, carry_row[FRACTION-1:31]};

    logic [23:0] cd2_sum;
    logic [23:0] cd2_carry;
    logic [3:0]  cd2_group_generate;
    logic [3:1]  cd2_group_propagate;
    logic        cd2_low_zero;
    logic        cd2_top_zero;
    logic        cd2_top_one;
    logic        cd2_top_full;
    logic        cd2_top_carry;
    logic        cd2_above;
    logic        cd2_at_limit;
    logic        cd2_negative;

    // The quotient bits stay in carry-save form until CF.
    always_ff @(posedge clk) begin
        cd2_sum             <= sum_row[WIDTH-1:FRACTION];
        cd2_carry           <= carry_row[WIDTH-1:FRACTION];
        cd2_group_generate  <= group_generate;
        cd2_group_propagate <= group_propagate;
        cd2_low_zero        <= low_zero;
        cd2_top_zero        <= top[5:0] == 6'd0;
        cd2_top_one         <= top[5:0] == 6'd1;
        cd2_top_full        <= top[5:0] == 6'd63;
        cd2_top_carry       <= top[6];
        cd2_above           <= cd1_above;
        cd2_at_limit        <= cd1_at_limit;
        cd2_negative        <= cd1_negative;
    end

    // ========================================================================
    //  CF  Remainder test, quotient, sign and range
    // ========================================================================

    // Carry into bit 31
    logic low_carry;

    assign low_carry = cd2_group_generate[3]
                     | (cd2_group_propagate[3] & cd2_group_generate[2])
                     | (cd2_group_propagate[3] & cd2_group_propagate[2] & cd2_group_generate[1])
                     | (cd2_group_propagate[3] & cd2_group_propagate[2] & cd2_group_propagate[1] & cd2_group_generate[0]);

    // Top fraction bits for either carry
    logic exact;
    logic fraction_carry;

    always_comb begin
        if (low_carry) begin
            exact          = cd2_top_full | (cd2_top_zero & cd2_low_zero);
            fraction_carry = cd2_top_carry | cd2_top_full;
        end else begin
            exact          = cd2_top_zero | (cd2_top_one & cd2_low_zero);
            fraction_carry = cd2_top_carry;
        end
    end

    // Quotient
    // Both sums are formed from registers and the late fraction carry picks
    // one.
    logic [23:0] quotient;
    logic [23:0] quotient_plain;
    logic [23:0] quotient_raised;

    assign quotient_plain  = cd2_sum + cd2_carry;
    assign quotient_raised = cd2_sum + cd2_carry + 24'd1;
    assign quotient        = fraction_carry ? quotient_raised : quotient_plain;
    assign canonical_price = quotient ^ {24{cd2_negative}};
    assign off_tick        = ~exact;

    // A positive price reaches 2^23 - 1 and a negative one -2^23.
    assign in_range = ~cd2_above | (cd2_negative & cd2_at_limit);

endmodule
