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
    logic [5:0]   divisor;
    logic [31:0]  reciprocal;
    logic [6:0]   ratio_scale;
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
        .ratios      (ratios),
        .last_leg    (last_leg),
        .divisor     (divisor),
        .reciprocal  (reciprocal),
        .ratio_scale (ratio_scale)
    );

    logic         cs_valid;
    logic         cs_cancel;
    logic         cs_malformed;
    logic [1:0]   cs_last_leg;
    logic [107:0] cs_legs;
    logic [5:0]   cs_divisor;
    logic [31:0]  cs_reciprocal;
    logic [6:0]   cs_ratio_scale;
    logic [31:0]  cs_magnitude;
    logic         cs_negative;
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

    // The canonical price is negative when the price and the first sorted
    // leg's side disagree, since a selling first leg negates the price.
    always_ff @(posedge clk) begin
        cs_cancel      <= opcode == OP_CANCEL;
        cs_malformed   <= opcode[1] | zero_ratio | duplicate;
        cs_last_leg    <= last_leg;
        cs_legs        <= sorted_legs;
        cs_divisor     <= divisor;
        cs_reciprocal  <= reciprocal;
        cs_ratio_scale <= ratio_scale;
        cs_magnitude   <= price[31] ? -price : price;
        cs_negative    <= price[31] ^ sorted_legs[26];
        cs_quantity    <= quantity;
        cs_tag         <= tag;
        cs_handle      <= handle;
        cs_seq         <= in_seq;
    end

    // ========================================================================
    //  CD  Division and scaling
    // ========================================================================

    logic [23:0] canonical_price;
    logic        price_in_range;
    logic        off_tick;

    cob_canon_price_divider u_price_divider (
        .clk        (clk),
        .magnitude  (cs_magnitude),
        .negative   (cs_negative),
        .divisor    (cs_divisor),
        .reciprocal (cs_reciprocal),
        .price      (canonical_price),
        .in_range   (price_in_range),
        .off_tick   (off_tick)
    );

    // Reduced ratios
    logic [107:0] reduced_legs;
    logic [12:0]  scaled_ratio [4];

    always_comb begin
        reduced_legs = cs_legs;
        for (int leg = 0; leg < 4; leg++) begin
            scaled_ratio[leg] = 13'(cs_legs[LEG_BITS*leg + 20 +: 6]) * 13'(cs_ratio_scale);
            reduced_legs[LEG_BITS*leg + 20 +: 6] = scaled_ratio[leg][11:6];
        end
    end

    // Quantity limit table
    // Each entry is the largest quantity that still fits 20 bits after
    // scaling by g, so the range test needs no product.
    logic [19:0] quantity_limit_table [64];

    assign quantity_limit_table[0] = 20'hFFFFF;

    for (genvar candidate = 1; candidate < 64; candidate++) begin : g_quantity_limit
        assign quantity_limit_table[candidate] = 20'(20'hFFFFF / candidate);
    end

    // Scaled quantity
    logic [19:0] scaled_quantity;
    logic        quantity_bad;

    assign scaled_quantity = 20'(cs_quantity * 20'(cs_divisor));
    assign quantity_bad    = (cs_quantity == 20'd0) | (cs_quantity > quantity_limit_table[cs_divisor]);

    logic         cd1_valid;
    logic         cd1_cancel;
    logic         cd1_malformed;
    logic [1:0]   cd1_last_leg;
    logic [107:0] cd1_legs;
    logic [19:0]  cd1_quantity;
    logic         cd1_quantity_bad;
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
        cd1_cancel       <= cs_cancel;
        cd1_malformed    <= cs_malformed;
        cd1_last_leg     <= cs_last_leg;
        cd1_legs         <= reduced_legs;
        cd1_quantity     <= scaled_quantity;
        cd1_quantity_bad <= quantity_bad;
        cd1_tag          <= cs_tag;
        cd1_handle       <= cs_handle;
        cd1_seq          <= cs_seq;
    end

    logic         cd2_valid;
    logic         cd2_cancel;
    logic         cd2_malformed;
    logic [1:0]   cd2_last_leg;
    logic [107:0] cd2_legs;
    logic [19:0]  cd2_quantity;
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
        cd2_cancel       <= cd1_cancel;
        cd2_malformed    <= cd1_malformed;
        cd2_last_leg     <= cd1_last_leg;
        cd2_legs         <= cd1_legs;
        cd2_quantity     <= cd1_quantity;
        cd2_quantity_bad <= cd1_quantity_bad;
        cd2_tag          <= cd1_tag;
        cd2_handle       <= cd1_handle;
        cd2_seq          <= cd1_seq;
    end

    // ========================================================================
    //  CF  Side flip, key and hash
    // ========================================================================

    logic         flip;
    logic [109:0] key;
    logic [113:0] wide_key;
    logic [5:0]   set;

    assign flip = cd2_legs[26];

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
    logic [3:0] reason;

    always_comb begin
        if (cd2_malformed) begin
            reason = REASON_MALFORMED;
        end else if (off_tick) begin
            reason = REASON_OFF_TICK;
        end else if (!price_in_range) begin
            reason = REASON_PRICE_RANGE;
        end else if (!cd2_cancel && cd2_quantity_bad) begin
            reason = REASON_QTY_RANGE;
        end else begin
            reason = REASON_NONE;
        end
    end

    // Canonical order
    order_t canonical;
    logic   pass;

    assign pass = reason == REASON_NONE;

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
            canonical.qty = cd2_quantity;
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
