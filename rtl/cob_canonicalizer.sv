// ============================================================================
//  cob_canonicalizer.sv  Canonical form, key and set of orders
// ============================================================================

module cob_canonicalizer
    import cob_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] in_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]   in_seq,
    input  logic         cancel_only,
    output logic         out_valid,
    output order_t       out_order,
    output logic [109:0] out_key,
    output logic [5:0]   out_set
);

    localparam int LEG_BITS = 27;

    // ========================================================================
    //  CS  Leg sort and ratio divisor
    // ========================================================================

    // Order word fields
    logic [1:0]   opcode;
    logic [1:0]   last_leg;
    logic [107:0] legs;
    logic [31:0]  price;
    logic [19:0]  quantity;
    logic [23:0]  tag;
    logic [9:0]   handle;

    assign opcode   = in_word[1:0];
    assign last_leg = in_word[3:2];
    assign legs     = in_word[111:4];
    assign price    = in_word[143:112];
    assign quantity = in_word[163:144];
    assign tag      = in_word[187:164];
    assign handle   = in_word[197:188];

    logic [107:0] sorted_legs;
    logic         duplicate;
    logic [23:0]  ratios;
    logic [63:1]  divisor_select;
    logic         zero_ratio;

    cob_canon_leg_sort u_leg_sort (
        .legs        (legs),
        .last_leg    (last_leg),
        .sorted_legs (sorted_legs),
        .duplicate   (duplicate)
    );

    // Ratios and zero test
    always_comb begin
        zero_ratio = 1'b0;
        for (int leg = 0; leg < 4; leg++) begin
            ratios[6*leg +: 6] = legs[LEG_BITS*leg + 20 +: 6];
            if (2'(leg) <= last_leg && ratios[6*leg +: 6] == 6'd0) begin
                zero_ratio = 1'b1;
            end
        end
    end

    cob_canon_ratio_divisor u_ratio_divisor (
        .ratios         (ratios),
        .last_leg       (last_leg),
        .divisor_select (divisor_select)
    );

    logic         cs_valid;
    logic         cs_cancel;
    logic         cs_malformed;
    logic [1:0]   cs_last_leg;
    logic [107:0] cs_legs;
    logic [63:1]  cs_divisor_select;
    logic [19:0]  cs_quantity;
    logic [23:0]  cs_tag;
    logic [9:0]   cs_handle;
    logic [7:0]   cs_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cs_valid <= 1'b0;
        end else begin
            cs_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        cs_cancel         <= opcode == OP_CANCEL;
        cs_malformed      <= opcode[1] | zero_ratio | duplicate;
        cs_last_leg       <= last_leg;
        cs_legs           <= sorted_legs;
        cs_divisor_select <= divisor_select;
        cs_quantity       <= quantity;
        cs_tag            <= tag;
        cs_handle         <= handle;
        cs_seq            <= in_seq;
    end

    // ========================================================================
    //  CD  Division and scaling
    // ========================================================================

    logic [23:0] canonical_price;
    logic        price_in_range;
    logic        off_tick;

    cob_canon_price_divider u_price_divider (
        .clk             (clk),
        .price           (price),
        .flip            (cs_legs[26]),
        .divisor_select  (cs_divisor_select),
        .canonical_price (canonical_price),
        .in_range        (price_in_range),
        .off_tick        (off_tick)
    );

    // Divisor tables
    // Each limit is the largest quantity that still fits 20 bits after
    // scaling by g, so the range test needs no product. Each scale is
    // ceil(64 / g), which divides every multiple of g up to 63 exactly after
    // a shift by six.
    logic [5:0]  divisor;
    logic [19:0] quantity_limit;
    logic [6:0]  ratio_scale;

    always_comb begin
        divisor        = '0;
        quantity_limit = '0;
        ratio_scale    = '0;
        for (int candidate = 1; candidate < 64; candidate++) begin
            if (cs_divisor_select[candidate]) begin
                divisor        = divisor | 6'(candidate);
                quantity_limit = quantity_limit | 20'(20'hFFFFF / candidate);
                ratio_scale    = ratio_scale | 7'((64 + candidate - 1) / candidate);
            end
        end
    end

    logic         cd1_valid;
    logic         cd1_cancel;
    logic         cd1_malformed;
    logic [1:0]   cd1_last_leg;
    logic [107:0] cd1_legs;
    logic [5:0]   cd1_divisor;
    logic [6:0]   cd1_ratio_scale [4];
    logic [19:0]  cd1_quantity;
    logic [19:0]  cd1_quantity_limit;
    logic [23:0]  cd1_tag;
    logic [9:0]   cd1_handle;
    logic [7:0]   cd1_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cd1_valid <= 1'b0;
        end else begin
            cd1_valid <= cs_valid;
        end
    end

    always_ff @(posedge clk) begin
        cd1_cancel         <= cs_cancel;
        cd1_malformed      <= cs_malformed;
        cd1_last_leg       <= cs_last_leg;
        cd1_legs           <= cs_legs;
        cd1_divisor        <= divisor;
        cd1_quantity       <= cs_quantity;
        cd1_quantity_limit <= quantity_limit;
        cd1_tag            <= cs_tag;
        cd1_handle         <= cs_handle;
        cd1_seq            <= cs_seq;
    end

    // Each leg takes its own copy of the ratio scale, which would otherwise
    // drive the partial products of all four legs.
    always_ff @(posedge clk) begin
        cd1_ratio_scale <= '{4{ratio_scale}};
    end

    // Carry-save reduction of seven rows
    // The rows are reduced in stages of three rows to two, and the sum and
    // carry rows come out first.
    typedef logic [19:0] rows_t [7];

    function automatic rows_t reduce_rows(rows_t rows);
        rows_t reduced;
        int    count;

        reduced = rows;
        count   = 7;
        for (int stage = 0; stage < 4; stage++) begin
            rows_t next;

            next = '{default: '0};
            for (int group = 0; group < count / 3; group++) begin
                next[2*group]     = reduced[3*group] ^ reduced[3*group+1] ^ reduced[3*group+2];
                next[2*group + 1] = ((reduced[3*group] & reduced[3*group+1])
                                   | (reduced[3*group] & reduced[3*group+2])
                                   | (reduced[3*group+1] & reduced[3*group+2])) << 1;
            end
            for (int row = 3 * (count / 3); row < count; row++) begin
                next[row - count / 3] = reduced[row];
            end
            reduced = next;
            count   = 2 * (count / 3) + count % 3;
        end
        return reduced;
    endfunction

    // Reduced ratios
    logic [107:0] reduced_legs;
    rows_t        ratio_rows [4];
    rows_t        ratio_sums [4];

    always_comb begin
        reduced_legs = cd1_legs;
        for (int leg = 0; leg < 4; leg++) begin
            for (int row = 0; row < 7; row++) begin
                ratio_rows[leg][row] = 20'(cd1_legs[LEG_BITS*leg + 20 +: 6] & {6{cd1_ratio_scale[leg][row]}}) << row;
            end
            ratio_sums[leg] = reduce_rows(ratio_rows[leg]);
            reduced_legs[LEG_BITS*leg + 20 +: 6] = 6'((ratio_sums[leg][0] + ratio_sums[leg][1]) >> 6);
        end
    end

    // Scaled quantity
    // The product stays in carry-save form until CF, where its add runs
    // beside the quotient's. The carry row's five low bits are always zero.
    rows_t quantity_rows;
    rows_t quantity_sums;

    always_comb begin
        quantity_rows[6] = '0;
        for (int row = 0; row < 6; row++) begin
            quantity_rows[row] = (cd1_quantity & {20{cd1_divisor[row]}}) << row;
        end
        quantity_sums = reduce_rows(quantity_rows);
    end

    logic         cd2_valid;
    logic         cd2_cancel;
    logic         cd2_malformed;
    logic [1:0]   cd2_last_leg;
    logic [107:0] cd2_legs;
    logic [19:0]  cd2_quantity_sum;
    logic [19:5]  cd2_quantity_carry;
    logic         cd2_quantity_bad;
    logic [23:0]  cd2_tag;
    logic [9:0]   cd2_handle;
    logic [7:0]   cd2_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cd2_valid <= 1'b0;
        end else begin
            cd2_valid <= cd1_valid;
        end
    end

    always_ff @(posedge clk) begin
        cd2_cancel         <= cd1_cancel;
        cd2_malformed      <= cd1_malformed;
        cd2_last_leg       <= cd1_last_leg;
        cd2_legs           <= reduced_legs;
        cd2_quantity_sum   <= quantity_sums[0];
        cd2_quantity_carry <= quantity_sums[1][19:5];
        cd2_quantity_bad   <= (cd1_quantity == 20'd0) | (cd1_quantity > cd1_quantity_limit);
        cd2_tag            <= cd1_tag;
        cd2_handle         <= cd1_handle;
        cd2_seq            <= cd1_seq;
    end

    // ========================================================================
    //  CF  Side flip, key and hash
    // ========================================================================

    logic [19:0]  scaled_quantity;
    logic         flip;
    logic [109:0] key;
    logic [113:0] wide_key;
    logic [5:0]   set;

    assign scaled_quantity = cd2_quantity_sum + {cd2_quantity_carry, 5'd0};
    assign flip            = cd2_legs[26];

    // Side flip
    always_comb begin
        key = {cd2_last_leg, cd2_legs};
        for (int leg = 0; leg < 4; leg++) begin
            if (2'(leg) <= cd2_last_leg) begin
                key[LEG_BITS*leg + 26] = cd2_legs[LEG_BITS*leg + 26] ^ flip;
            end
        end
    end

    // Set hash
    assign wide_key = 114'(key);

    always_comb begin
        set = 6'd0;
        for (int field = 0; field < 19; field++) begin
            set = set ^ wide_key[6*field +: 6];
        end
    end

    // Reject priority
    logic [3:0] checked_reason;
    logic       pass;
    logic [3:0] reason;

    always_comb begin
        if (cd2_malformed) begin
            checked_reason = REASON_MALFORMED;
        end else if (off_tick) begin
            checked_reason = REASON_OFF_TICK;
        end else if (!price_in_range) begin
            checked_reason = REASON_PRICE_RANGE;
        end else if (!cd2_cancel && cd2_quantity_bad) begin
            checked_reason = REASON_QTY_RANGE;
        end else begin
            checked_reason = REASON_NONE;
        end
    end

    assign pass = checked_reason == REASON_NONE;

    // Cancel-only mode
    // A new order that passes the word checks is refused here, ahead of the
    // directory. It keeps the side and price of a passed word, which the
    // report carries for every reason from 5 up.
    always_comb begin
        reason = checked_reason;
        if (pass && !cd2_cancel && cancel_only) begin
            reason = REASON_CANCEL_ONLY;
        end
    end

    // Canonical order
    order_t canonical;

    always_comb begin
        canonical        = '0;
        canonical.cancel = cd2_cancel;
        canonical.reason = reason;
        canonical.seq    = cd2_seq;
        canonical.tag    = cd2_tag;
        if (cd2_cancel) begin
            canonical.handle = cd2_handle;
        end
        if (pass) begin
            canonical.side  = flip;
            canonical.price = canonical_price;
        end
        if (pass && !cd2_cancel) begin
            canonical.qty = scaled_quantity;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= cd2_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_order <= canonical;
        out_key   <= key;
        out_set   <= set;
    end

endmodule
