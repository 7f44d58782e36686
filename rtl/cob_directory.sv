// ============================================================================
//  cob_directory.sv  Hashed four-way strategy directory
// ============================================================================

module cob_directory
    import cob_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_active,
    input  logic [7:0]   init_addr,
    input  logic         in_valid,
    input  order_t       in_order,
    input  logic [109:0] in_key,
    input  logic [5:0]   in_set,
    output logic         out_valid,
    output order_t       out_order,
    input  logic         clear_apply,
    input  logic [255:0] sig_live
);

    localparam int WAY_BITS = 128;
    localparam int KEY_BITS = 110;

    logic         pending_valid;
    logic         pending_macro;
    logic [5:0]   pending_set;
    logic [109:0] pending_keys [2];
    logic [255:0] pending_row;
    logic [255:0] valid_bits;

    // Row of the pending keys
    assign pending_row = {{WAY_BITS-KEY_BITS{1'b0}}, pending_keys[1], {WAY_BITS-KEY_BITS{1'b0}}, pending_keys[0]};

    // ========================================================================
    //  DR  Directory read
    // ========================================================================

    logic         lookup;
    logic         init_write;
    logic [1:0]   ram_enable;
    logic         ram_write;
    logic [5:0]   ram_address;
    logic [255:0] ram_read_data [2];

    // Macro port
    assign lookup     = in_valid & (in_order.reason == REASON_NONE);
    assign init_write = init_active & (init_addr[7:6] == 2'd0);
    assign ram_write  = init_write | pending_valid;

    always_comb begin
        if (init_write) begin
            ram_address = init_addr[5:0];
        end else if (pending_valid) begin
            ram_address = pending_set;
        end else begin
            ram_address = in_set;
        end
    end

    // Row memories
    // The initialization sweep writes pending_row, which is zero in every
    // cycle without an insert, so it needs no data multiplexer of its own.
    for (genvar macro = 0; macro < 2; macro++) begin : g_ram
        assign ram_enable[macro] = init_write | lookup | (pending_valid & (pending_macro == 1'(macro)));

        cob_dir_ram u_ram (
            .clk   (clk),
            .ce    (ram_enable[macro]),
            .we    (ram_write),
            .addr  (ram_address),
            .wdata (pending_row),
            .rdata (ram_read_data[macro])
        );
    end

    opposite_parity : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(lookup && pending_valid)
    );

    logic         dr_valid;
    logic         dr_lookup;
    order_t       dr_order;
    logic [109:0] dr_key;
    logic [5:0]   dr_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dr_valid  <= 1'b0;
            dr_lookup <= 1'b0;
        end else begin
            dr_valid  <= in_valid;
            dr_lookup <= lookup;
        end
    end

    always_ff @(posedge clk) begin
        dr_order <= in_order;
        dr_key   <= in_key;
        dr_set   <= in_set;
    end

    // ========================================================================
    //  DC  Tag compare
    // ========================================================================

    // Pending row forwarding
    // An insert two cycles ahead writes its row only after this lookup has
    // read the macro, so its row replaces the stale one for the compare and
    // for the partner way of a second insert. The select is registered one
    // cycle early, one copy per way, because a single select would drive
    // 440 multiplexers after a set compare.
    logic [3:0]   forward;
    logic [109:0] way_key [4];

    for (genvar way = 0; way < 4; way++) begin : g_forward
        assign way_key[way] = forward[way] ? pending_keys[way % 2] : ram_read_data[way / 2][WAY_BITS*(way % 2) +: KEY_BITS];
    end

    // Way compare
    logic [3:0]   way_valid;
    logic [3:0]   match;

    assign way_valid = valid_bits[4*dr_set +: 4];

    for (genvar way = 0; way < 4; way++) begin : g_way
        assign match[way] = dr_lookup & way_valid[way] & (way_key[way] == dr_key);
    end

    // Free way
    logic [1:0] free_way;

    always_comb begin
        free_way = 2'd0;
        for (int way = 3; way >= 0; way--) begin
            if (!way_valid[way]) begin
                free_way = 2'(way);
            end
        end
    end

    logic         dc_valid;
    logic         dc_lookup;
    order_t       dc_order;
    logic [109:0] dc_key;
    logic [5:0]   dc_set;
    logic [3:0]   dc_match;
    logic [1:0]   dc_free_way;
    logic         dc_full;
    logic [109:0] dc_partner;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dc_valid  <= 1'b0;
            dc_lookup <= 1'b0;
        end else begin
            dc_valid  <= dr_valid;
            dc_lookup <= dr_lookup;
        end
    end

    always_ff @(posedge clk) begin
        dc_order    <= dr_order;
        dc_key      <= dr_key;
        dc_set      <= dr_set;
        dc_match    <= match;
        dc_free_way <= free_way;
        dc_full     <= &way_valid;
        dc_partner  <= way_key[free_way ^ 2'd1];
    end

    // ========================================================================
    //  DA  Hit or allocation
    // ========================================================================

    logic       hit;
    logic [1:0] hit_way;
    logic       insert;

    assign hit = |dc_match;

    always_comb begin
        hit_way = 2'd0;
        for (int way = 3; way >= 0; way--) begin
            if (dc_match[way]) begin
                hit_way = 2'(way);
            end
        end
    end

    assign insert = dc_lookup & ~dc_order.cancel & ~hit & ~dc_full;

    // Decision
    order_t decided;

    always_comb begin
        decided = dc_order;
        if (dc_lookup) begin
            if (hit) begin
                decided.sig = {dc_set, hit_way};
            end else if (dc_order.cancel) begin
                decided.reason = REASON_UNKNOWN;
            end else if (dc_full) begin
                decided.reason = REASON_SET_FULL;
            end else begin
                decided.sig = {dc_set, dc_free_way};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= dc_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_order <= decided;
    end

    // Row write
    logic [109:0] new_keys [2];

    always_comb begin
        new_keys = '{default: '0};
        if (insert && !dc_free_way[0]) begin
            new_keys[0] = dc_key;
            new_keys[1] = dc_partner;
        end
        if (insert && dc_free_way[0]) begin
            new_keys[0] = dc_partner;
            new_keys[1] = dc_key;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= insert;
        end
    end

    // Forward select of the next lookup
    always_ff @(posedge clk) begin
        for (int way = 0; way < 4; way++) begin
            if (!rst_n) begin
                forward[way] <= 1'b0;
            end else begin
                forward[way] <= insert & (dc_set == in_set) & (dc_free_way[1] == 1'(way / 2));
            end
        end
    end

    always_ff @(posedge clk) begin
        pending_macro <= dc_free_way[1];
        pending_set   <= dc_set;
        pending_keys  <= new_keys;
    end

    // ========================================================================
    //  Valid bits
    // ========================================================================

    logic valid_clk;

    cob_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (!rst_n | init_active | clear_apply | insert),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (!rst_n || init_active) begin
            valid_bits <= '0;
        end else if (clear_apply) begin
            valid_bits <= valid_bits & sig_live;
        end else if (insert) begin
            valid_bits[{dc_set, dc_free_way}] <= 1'b1;
        end
    end

    clear_when_empty : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(clear_apply && (in_valid || dr_valid || dc_valid || pending_valid))
    );

endmodule
