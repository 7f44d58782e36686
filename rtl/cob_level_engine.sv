// ============================================================================
//  cob_level_engine.sv  Level engine and order queue manager
// ============================================================================

module cob_level_engine
    import cob_pkg::*;
#(
    parameter int LEVELS = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_active,
    input  logic [7:0]   init_addr,
    input  logic         order_valid,
    input  order_t       order,
    output logic         order_credit,
    output logic [255:0] sig_live,
    output logic         idle,
    output logic         rpt_push,
    output logic [127:0] rpt_word,
    input  logic [3:0]   rpt_free,
    output logic         tob_push,
    output logic [63:0]  tob_word,
    input  logic [3:0]   tob_free
);

    // ========================================================================
    //  Words
    // ========================================================================

    localparam int ROW_BITS  = LEVELS * 64;
    localparam int RAM_WIDTH = (LEVELS == 16) ? 128 : 64;

    typedef struct packed {
        logic [9:0]  tail;
        logic [9:0]  head;
        logic [19:0] aggregate;
        logic [23:0] price;
    } level_t;

    typedef struct packed {
        logic [9:0]  tail;
        logic [9:0]  head;
        logic [19:0] aggregate;
    } holding_t;

    typedef struct packed {
        logic [4:0] ask_count;
        logic [4:0] bid_count;
        logic [7:0] ask_sequence;
        logic [7:0] bid_sequence;
    } state_t;

    typedef struct packed {
        logic [9:0]  next;
        logic [9:0]  previous;
        logic [23:0] tag;
        logic [19:0] quantity;
    } entry_t;

    typedef struct packed {
        logic [23:0] resting_tag;
        logic [23:0] tag;
        logic [9:0]  handle;
        logic [19:0] quantity;
        logic [23:0] price;
        logic        filled;
        logic        side;
        logic [7:0]  sig;
        logic [7:0]  seq;
        logic [3:0]  reason;
        logic [3:0]  kind;
    } report_t;

    typedef struct packed {
        logic [1:0]  reserved;
        logic [7:0]  seq;
        logic [19:0] aggregate;
        logic [23:0] price;
        logic        empty;
        logic        side;
        logic [7:0]  sig;
    } book_t;

    localparam logic [LEVELS-1:0] FIRST_LEVEL  = LEVELS'(1);
    localparam int                PRICE_COPIES = LEVELS / 2;
    localparam int                BID          = 0;
    localparam int                ASK          = 1;

    // Quantities from the pool arrive late in the update cycle, so their
    // sums use a prefix adder, which synthesis would otherwise build as a
    // ripple chain. The result holds the carry above the 20 bits.
    function automatic logic [20:0] prefix_sum(input logic [19:0] left, input logic [19:0] right, input logic carry);
        logic [19:0] generated;
        logic [19:0] propagated;
        logic [19:0] half_sum;
        logic [20:0] carries;
        generated  = left & right;
        propagated = left ^ right;
        half_sum   = propagated;
        for (int span = 1; span < 20; span = span * 2) begin
            for (int bit_index = 19; bit_index >= span; bit_index--) begin
                generated[bit_index]  = generated[bit_index] | (propagated[bit_index] & generated[bit_index-span]);
                propagated[bit_index] = propagated[bit_index] & propagated[bit_index-span];
            end
        end
        carries[0] = carry;
        for (int bit_index = 0; bit_index < 20; bit_index++) begin
            carries[bit_index+1] = generated[bit_index] | (propagated[bit_index] & carry);
        end
        return {carries[20], half_sum ^ carries[19:0]};
    endfunction

    // ========================================================================
    //  Input queue and row read (LR)
    // ========================================================================

    logic   lr_valid;
    order_t lr_order;
    logic   lr_go;
    logic   lr_read;
    logic   lq_valid;
    logic   ls_valid;
    logic   start_go;
    logic   lw_active;
    logic   write_active;
    logic   write_soon;
    logic   write_wait;
    logic   write_late;

    cob_engine_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (order_valid),
        .push_order (order),
        .take       (lr_go),
        .head_valid (lr_valid),
        .head_order (lr_order),
        .credit     (order_credit)
    );

    // The order in LS starts in this cycle at the latest, so the row register
    // is free when the new rows land. No read is issued in a write cycle.
    assign lr_go   = lr_valid && !lq_valid && (!ls_valid || start_go) && !write_active && !init_active;
    assign lr_read = lr_go && (lr_order.reason == REASON_NONE);

    // ========================================================================
    //  Level and signature state macros
    // ========================================================================

    logic [ROW_BITS-1:0] work_bid;
    logic [ROW_BITS-1:0] work_ask;
    state_t              work_state;
    logic [7:0]          write_sig;
    logic                write_bid;
    logic                write_ask;
    logic                lw_bid_dirty;
    logic                lw_ask_dirty;

    logic [1:0]                level_enable;
    logic [1:0]                level_write;
    logic [7:0]                level_address;
    logic [1:0][ROW_BITS-1:0]  level_wdata;
    logic [1:0][ROW_BITS-1:0]  level_rdata;
    logic                      state_enable;
    logic                      state_write;
    logic [63:0]               state_wdata;
    logic [63:0]               state_rdata;

    assign write_active   = write_soon || write_late;
    assign level_address  = init_active ? init_addr : (write_active ? write_sig : lr_order.sig);
    assign level_write[0] = init_active || (write_active && write_bid);
    assign level_write[1] = init_active || (write_active && write_ask);
    assign level_enable   = level_write | {2{lr_read}};
    assign level_wdata[0] = init_active ? '0 : work_bid;
    assign level_wdata[1] = init_active ? '0 : work_ask;
    assign state_write    = |level_write;
    assign state_enable   = state_write || lr_read;
    assign state_wdata    = init_active ? '0 : 64'(work_state);

    // Instances 0 to 7 hold the bid row and 8 to 15 the ask row.
    for (genvar index = 0; index < 16; index++) begin : g_level
        localparam int SIDE  = index / 8;
        localparam int SLICE = index % 8;

        cob_level_ram #(
            .WIDTH (RAM_WIDTH)
        ) u_ram (
            .clk   (clk),
            .ce    (level_enable[SIDE]),
            .we    (level_write[SIDE]),
            .addr  (level_address),
            .wdata (level_wdata[SIDE][SLICE*RAM_WIDTH +: RAM_WIDTH]),
            .rdata (level_rdata[SIDE][SLICE*RAM_WIDTH +: RAM_WIDTH])
        );
    end

    cob_sig_ram u_state_ram (
        .clk   (clk),
        .ce    (state_enable),
        .we    (state_write),
        .addr  (level_address),
        .wdata (state_wdata),
        .rdata (state_rdata)
    );

    // ========================================================================
    //  Landed rows (LQ)
    // ========================================================================

    logic                lq_fresh;
    order_t              lq_order;
    logic [1:0][PRICE_COPIES-1:0][23:0] ls_price;
    logic [LEVELS-1:0]   lq_take_work;
    logic                lq_take_state;
    logic [ROW_BITS-1:0] lq_bid;
    logic [ROW_BITS-1:0] lq_ask;
    state_t              lq_state;
    logic                lq_clk;
    logic                last_valid;
    logic [7:0]          last_sig;
    logic [ROW_BITS-1:0] view_bid;
    logic [ROW_BITS-1:0] view_ask;
    state_t              view_state;
    logic                at_best;
    logic [LEVELS-1:0]   bid_at;
    logic [LEVELS-1:0]   bid_from;
    logic [LEVELS-1:0]   ask_at;
    logic [LEVELS-1:0]   ask_from;
    logic [LEVELS-1:0]   own_bid_modify;
    logic [LEVELS-1:0]   own_bid_insert;
    logic [LEVELS-1:0]   own_bid_remove;
    logic [LEVELS-1:0]   own_ask_modify;
    logic [LEVELS-1:0]   own_ask_insert;
    logic [LEVELS-1:0]   own_ask_remove;
    level_t              own_level_held;
    logic [LEVELS-1:0]   search_bid_insert;
    logic [LEVELS-1:0]   search_bid_remove;
    logic [LEVELS-1:0]   search_ask_insert;
    logic [LEVELS-1:0]   search_ask_remove;
    logic                search_bid_modify;
    logic                search_ask_modify;

    // Stage occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lq_valid <= 1'b0;
            ls_valid <= 1'b0;
            lq_fresh <= 1'b0;
        end else begin
            lq_valid <= lr_go;
            ls_valid <= lq_valid || (ls_valid && !start_go);
            lq_fresh <= lr_read;
        end
    end

    // The working rows hold the last order that started before the read,
    // and until their write they are newer than the macro for its signature.
    // They are taken from the macros' write data, whose wires run there
    // anyway. Rows taken in the cycle after their order's last update miss
    // its LW update, but the order in LS then forwards them.
    always_ff @(posedge clk) begin
        if (lr_go) begin
            lq_order      <= lr_order;
            lq_take_work  <= {LEVELS{last_valid && (last_sig == lr_order.sig)}};
            lq_take_state <= last_valid && (last_sig == lr_order.sig);
        end
    end

    // Macro outputs land through a single select, as the macros stand far away.
    cob_clock_gate u_lq_gate (
        .clk         (clk),
        .enable      (lq_fresh),
        .test_enable (scan_en),
        .gated_clk   (lq_clk)
    );

    always_ff @(posedge lq_clk) begin
        for (int index = 0; index < LEVELS; index++) begin
            if (lq_take_work[index]) begin
                lq_bid[index*64 +: 64] <= level_wdata[0][index*64 +: 64];
                lq_ask[index*64 +: 64] <= level_wdata[1][index*64 +: 64];
            end else begin
                lq_bid[index*64 +: 64] <= level_rdata[0][index*64 +: 64];
                lq_ask[index*64 +: 64] <= level_rdata[1][index*64 +: 64];
            end
        end
        lq_state <= lq_take_state ? state_t'(state_wdata[25:0]) : state_t'(state_rdata[25:0]);
    end

    // ========================================================================
    //  Start (LS): forwarding, row search and head read
    // ========================================================================

    logic [LEVELS-1:0]   ls_forward;
    logic [LEVELS-1:0]   ls_forward_bid;
    logic [LEVELS-1:0]   ls_forward_ask;
    logic                ls_forward_state;
    logic                lu_active;
    logic                ls_upstream;
    logic [ROW_BITS-1:0] raw_bid;
    logic [ROW_BITS-1:0] raw_ask;
    state_t              source_state;
    logic [LEVELS-1:0][23:0] bid_price;
    logic [LEVELS-1:0][23:0] ask_price;
    logic [LEVELS-1:0]   at_search;
    logic [LEVELS-1:0]   from_search;
    level_t [LEVELS-1:0] work_bid_levels;
    level_t [LEVELS-1:0] work_ask_levels;
    level_t [LEVELS-1:0] lq_bid_levels;
    level_t [LEVELS-1:0] lq_ask_levels;
    level_t              start_level;
    logic [4:0]          raw_bid_count;
    logic [4:0]          raw_ask_count;
    logic [LEVELS-1:0]   raw_bid_match;
    logic [LEVELS-1:0]   raw_ask_match;
    logic [LEVELS-1:0]   match_work_bid;
    logic [LEVELS-1:0]   match_work_ask;
    logic [LEVELS-1:0]   match_lq_bid;
    logic [LEVELS-1:0]   match_lq_ask;
    logic                pending_level;
    level_t              bid_head_level;
    level_t              ask_head_level;
    logic [LEVELS-1:0]   raw_bid_below;
    logic [LEVELS-1:0]   raw_bid_equal;
    logic [LEVELS-1:0]   raw_ask_below;
    logic [LEVELS-1:0]   raw_ask_equal;
    logic                pending_below;
    logic                pending_equal;
    logic [LEVELS-1:0]   bid_below;
    logic [LEVELS-1:0]   bid_equal;
    logic [LEVELS-1:0]   ask_below;
    logic [LEVELS-1:0]   ask_equal;
    logic [LEVELS-1:0]   bid_used;
    logic [LEVELS-1:0]   ask_used;
    logic [LEVELS-1:0]   start_crossing;
    logic [LEVELS-1:0]   start_better;
    logic [LEVELS-1:0]   start_equal;
    logic [LEVELS-1:0]   start_at;
    logic                start_exists;
    logic [4:0]          start_own_count;
    logic                start_read;
    logic [9:0]          start_read_handle;
    logic                pool_live;
    logic                pool_ready;
    logic                report_room_start;
    logic                book_room_start;

    // Forward select copies
    always_ff @(posedge clk) begin
        if (lq_valid) begin
            ls_forward       <= {LEVELS{last_valid && (last_sig == lq_order.sig)}};
            ls_forward_bid   <= {LEVELS{last_valid && (last_sig == lq_order.sig)}};
            ls_forward_ask   <= {LEVELS{last_valid && (last_sig == lq_order.sig)}};
            ls_forward_state <= last_valid && (last_sig == lq_order.sig);
        end
    end

    // Price copies, one for each side and pair of levels
    always_ff @(posedge clk) begin
        if (lq_valid) begin
            ls_price <= {(2 * PRICE_COPIES){lq_order.price}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            last_valid <= 1'b0;
        end else if (start_go && !ls_upstream) begin
            last_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (start_go && !ls_upstream) begin
            last_sig <= lq_order.sig;
        end
    end

    // Rows before the LW update
    assign ls_upstream = lq_order.reason != REASON_NONE;

    for (genvar index = 0; index < LEVELS; index++) begin : g_source
        assign raw_bid[index*64 +: 64]    = ls_forward_bid[index] ? work_bid[index*64 +: 64] : lq_bid[index*64 +: 64];
        assign raw_ask[index*64 +: 64]    = ls_forward_ask[index] ? work_ask[index*64 +: 64] : lq_ask[index*64 +: 64];
        assign bid_price[index]           = ls_price[BID][index/2];
        assign ask_price[index]           = ls_price[ASK][index/2];
    end

    assign source_state = ls_forward_state ? view_state : lq_state;

    // The compares read the rows before the own row update of the order in
    // LW, and their results are then shifted as that update shifts its row.
    cob_row_search #(
        .LEVELS (LEVELS)
    ) u_bid_search (
        .row   (raw_bid),
        .price (bid_price),
        .below (raw_bid_below),
        .equal (raw_bid_equal)
    );

    cob_row_search #(
        .LEVELS (LEVELS)
    ) u_ask_search (
        .row   (raw_ask),
        .price (ask_price),
        .below (raw_ask_below),
        .equal (raw_ask_equal)
    );

    cob_row_search #(
        .LEVELS (1)
    ) u_pending_search (
        .row   (64'(own_level_held)),
        .price (ls_price[BID][0]),
        .below (pending_below),
        .equal (pending_equal)
    );

    // Compares after the LW update
    for (genvar index = 0; index < LEVELS; index++) begin : g_shift
        logic bid_below_before;
        logic bid_equal_before;
        logic bid_below_after;
        logic bid_equal_after;
        logic ask_below_before;
        logic ask_equal_before;
        logic ask_below_after;
        logic ask_equal_after;
        logic bid_insert;
        logic bid_remove;
        logic ask_insert;
        logic ask_remove;

        if (index == 0) begin : g_first
            assign bid_below_before = 1'b0;
            assign bid_equal_before = 1'b0;
            assign ask_below_before = 1'b0;
            assign ask_equal_before = 1'b0;
        end else begin : g_rest
            assign bid_below_before = raw_bid_below[index-1];
            assign bid_equal_before = raw_bid_equal[index-1];
            assign ask_below_before = raw_ask_below[index-1];
            assign ask_equal_before = raw_ask_equal[index-1];
        end

        if (index == LEVELS - 1) begin : g_last
            assign bid_below_after = 1'b0;
            assign bid_equal_after = 1'b0;
            assign ask_below_after = 1'b0;
            assign ask_equal_after = 1'b0;
        end else begin : g_inner
            assign bid_below_after = raw_bid_below[index+1];
            assign bid_equal_after = raw_bid_equal[index+1];
            assign ask_below_after = raw_ask_below[index+1];
            assign ask_equal_after = raw_ask_equal[index+1];
        end

        assign bid_insert = ls_forward[index] && search_bid_insert[index];
        assign bid_remove = ls_forward[index] && search_bid_remove[index] && from_search[index];
        assign ask_insert = ls_forward[index] && search_ask_insert[index];
        assign ask_remove = ls_forward[index] && search_ask_remove[index] && from_search[index];

        always_comb begin
            if (bid_insert && at_search[index]) begin
                bid_below[index] = pending_below;
                bid_equal[index] = pending_equal;
            end else if (bid_insert && from_search[index]) begin
                bid_below[index] = bid_below_before;
                bid_equal[index] = bid_equal_before;
            end else if (bid_remove) begin
                bid_below[index] = bid_below_after;
                bid_equal[index] = bid_equal_after;
            end else begin
                bid_below[index] = raw_bid_below[index];
                bid_equal[index] = raw_bid_equal[index];
            end
        end

        always_comb begin
            if (ask_insert && at_search[index]) begin
                ask_below[index] = pending_below;
                ask_equal[index] = pending_equal;
            end else if (ask_insert && from_search[index]) begin
                ask_below[index] = ask_below_before;
                ask_equal[index] = ask_equal_before;
            end else if (ask_remove) begin
                ask_below[index] = ask_below_after;
                ask_equal[index] = ask_equal_after;
            end else begin
                ask_below[index] = raw_ask_below[index];
                ask_equal[index] = raw_ask_equal[index];
            end
        end
    end

    // Crossing, better and equal levels
    always_comb begin
        for (int index = 0; index < LEVELS; index++) begin
            bid_used[index] = source_state.bid_count > 5'(index);
            ask_used[index] = source_state.ask_count > 5'(index);
            if (lq_order.side) begin
                start_crossing[index] = bid_used[index] && !bid_below[index];
                start_better[index]   = ask_used[index] && ask_below[index];
                start_equal[index]    = ask_used[index] && ask_equal[index];
            end else begin
                start_crossing[index] = ask_used[index] && (ask_below[index] || ask_equal[index]);
                start_better[index]   = bid_used[index] && !bid_below[index] && !bid_equal[index];
                start_equal[index]    = bid_used[index] && bid_equal[index];
            end
        end
    end

    // Position in the own row
    always_comb begin
        start_at[0] = !start_better[0];
        for (int index = 1; index < LEVELS; index++) begin
            start_at[index] = start_better[index-1] && !start_better[index];
        end
    end

    // Level at the order's price. The LW update changes it only when it is
    // the level of that update, which is then the held level. Any other
    // level keeps its value and is taken from the rows before the update.
    assign work_bid_levels = work_bid;
    assign work_ask_levels = work_ask;
    assign lq_bid_levels   = lq_bid;
    assign lq_ask_levels   = lq_ask;
    assign raw_bid_count   = ls_forward_state ? work_state.bid_count : lq_state.bid_count;
    assign raw_ask_count   = ls_forward_state ? work_state.ask_count : lq_state.ask_count;

    always_comb begin
        for (int index = 0; index < LEVELS; index++) begin
            raw_bid_match[index] = raw_bid_equal[index] && (raw_bid_count > 5'(index)) && !lq_order.side;
            raw_ask_match[index] = raw_ask_equal[index] && (raw_ask_count > 5'(index)) && lq_order.side;
        end
    end

    assign match_work_bid = raw_bid_match & ls_forward;
    assign match_work_ask = raw_ask_match & ls_forward;
    assign match_lq_bid   = raw_bid_match & ~ls_forward;
    assign match_lq_ask   = raw_ask_match & ~ls_forward;
    assign pending_level  = ls_forward[0] && pending_equal && (lq_order.side ? (search_ask_insert[0] || search_ask_modify) : (search_bid_insert[0] || search_bid_modify));

    always_comb begin
        start_level = '0;
        for (int index = 0; index < LEVELS; index++) begin
            if (match_work_bid[index]) begin
                start_level = start_level | work_bid_levels[index];
            end
            if (match_work_ask[index]) begin
                start_level = start_level | work_ask_levels[index];
            end
            if (match_lq_bid[index]) begin
                start_level = start_level | lq_bid_levels[index];
            end
            if (match_lq_ask[index]) begin
                start_level = start_level | lq_ask_levels[index];
            end
        end
        if (pending_level) begin
            start_level = own_level_held;
        end
    end

    assign start_exists    = |start_equal;
    assign start_own_count = lq_order.side ? source_state.ask_count : source_state.bid_count;

    // Best level after the LW update, for the head read
    always_comb begin
        bid_head_level = raw_bid[63:0];
        ask_head_level = raw_ask[63:0];
        if (ls_forward[0] && at_search[0] && (search_bid_insert[0] || search_bid_modify)) begin
            bid_head_level = own_level_held;
        end else if (ls_forward[0] && from_search[0] && search_bid_remove[0]) begin
            bid_head_level = raw_bid[127:64];
        end
        if (ls_forward[0] && at_search[0] && (search_ask_insert[0] || search_ask_modify)) begin
            ask_head_level = own_level_held;
        end else if (ls_forward[0] && from_search[0] && search_ask_remove[0]) begin
            ask_head_level = raw_ask[127:64];
        end
    end

    assign start_go          = ls_valid && !lu_active && !init_active && report_room_start && book_room_start && pool_ready;
    assign start_read        = start_go && !ls_upstream && (lq_order.cancel || start_crossing[0]);
    assign start_read_handle = lq_order.cancel ? lq_order.handle : (lq_order.side ? bid_head_level.head : ask_head_level.head);

    // ========================================================================
    //  Update registers (LU)
    // ========================================================================

    order_t            lu_order;
    logic              lu_upstream;
    logic              lu_paused;
    logic [LEVELS-1:0] lu_fresh;
    logic              lu_fresh_state;
    logic [LEVELS-1:0] lu_side;
    logic              lu_side_first;
    logic [LEVELS-1:0] lu_update;
    logic [19:0]       remaining;
    logic [LEVELS-1:0] crossing;
    logic              exists;
    holding_t          level_at_price;
    logic              row_full;
    logic              live;
    logic              fill_seen;
    logic [9:0]        read_handle;
    logic [9:0]        resume_handle;

    logic              step;
    logic              finish;
    logic              chain;
    logic              chain_go;
    logic              resume_go;
    logic              level_gone;
    logic [19:0]       remaining_next;
    logic              pool_read_valid;
    logic [9:0]        pool_read_handle;
    logic [9:0]        chain_handle;
    logic              report_room_chain;
    logic              report_room_resume;

    always_ff @(posedge clk) begin
        if (start_go) begin
            lu_order       <= lq_order;
            lu_upstream    <= ls_upstream;
            remaining      <= lq_order.qty;
            crossing       <= start_crossing;
            at_best        <= start_at[0];
            at_search      <= start_at;
            from_search    <= ~start_better;
            bid_at         <= start_at;
            bid_from       <= ~start_better;
            ask_at         <= start_at;
            ask_from       <= ~start_better;
            exists         <= start_exists;
            level_at_price <= holding_t'(start_level[63:24]);
            row_full       <= start_own_count == 5'(LEVELS);
            live           <= pool_live;
            lu_side        <= {LEVELS{lq_order.side}};
            lu_side_first  <= lq_order.side;
        end else if (step) begin
            remaining <= remaining_next;
            if (level_gone) begin
                crossing <= crossing >> 1;
            end
        end
    end

    // Update state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lu_active <= 1'b0;
            lu_paused <= 1'b0;
        end else begin
            lu_active <= start_go || (lu_active && !finish);
            lu_paused <= (chain && !chain_go) || (lu_paused && !resume_go);
        end
    end

    // First update source
    always_ff @(posedge clk) begin
        lu_fresh       <= start_go ? ~ls_forward : '0;
        lu_fresh_state <= start_go && !ls_forward_state;
        lu_update      <= {LEVELS{start_go || (lu_active && !finish)}};
    end

    // Pool read handles
    always_ff @(posedge clk) begin
        if (pool_read_valid) begin
            read_handle <= pool_read_handle;
        end
        if (chain && !chain_go) begin
            resume_handle <= chain_handle;
        end
    end

    // ========================================================================
    //  Fill and outcome
    // ========================================================================

    logic [ROW_BITS-1:0] bid_in;
    logic [ROW_BITS-1:0] ask_in;
    state_t              state_in;
    level_t [LEVELS-1:0] bid_levels_in;
    level_t [LEVELS-1:0] ask_levels_in;
    entry_t              resting;
    logic [63:0]         pool_read_data;
    logic [3:0]          pool_found;
    logic [3:0][7:0]     pool_address;

    logic [20:0]         remaining_less;
    logic [20:0]         resting_less;
    logic [20:0]         merged_less;
    logic [20:0]         opposite_less;
    logic [20:0]         cancelled_less;
    logic                order_new;
    logic                order_cancel;
    level_t              opposite_first;
    level_t              opposite_second;
    logic                fill_now;
    logic                at_tail;
    logic                complete;
    logic                outlasts;
    logic                tail_complete;
    logic [3:0]          tail_match;
    logic [3:0]          tail_within;
    logic [19:0]         fill_quantity;
    logic                rest_now;
    logic [19:0]         leftover;
    logic [20:0]         merged_base;
    logic [19:0]         merged;
    logic                overflow;
    logic                no_level_room;
    logic                pool_full;
    logic                rest_ok;
    logic                found;
    logic                tag_match;
    logic                cancel_ok;
    logic                cancel_head;
    logic                cancel_tail;
    logic [9:0]          new_handle;

    for (genvar index = 0; index < LEVELS; index++) begin : g_in
        assign bid_in[index*64 +: 64] = lu_fresh[index] ? lq_bid[index*64 +: 64] : work_bid[index*64 +: 64];
        assign ask_in[index*64 +: 64] = lu_fresh[index] ? lq_ask[index*64 +: 64] : work_ask[index*64 +: 64];
    end

    assign state_in      = lu_fresh_state ? lq_state : work_state;
    assign bid_levels_in = bid_in;
    assign ask_levels_in = ask_in;
    assign resting       = pool_read_data;

    // Update step
    assign step         = lu_active && !lu_paused;
    assign order_new    = !lu_upstream && !lu_order.cancel;
    assign order_cancel = !lu_upstream && lu_order.cancel;

    // Best opposite levels
    assign opposite_first  = lu_order.side ? bid_levels_in[0] : ask_levels_in[0];
    assign opposite_second = lu_order.side ? bid_levels_in[1] : ask_levels_in[1];

    // Differences with the resting quantity
    assign remaining_less = prefix_sum(remaining, ~resting.quantity, 1'b1);
    assign resting_less   = prefix_sum(resting.quantity, ~remaining, 1'b1);
    assign merged_less    = prefix_sum(merged_base[19:0], ~resting.quantity, 1'b1);
    assign opposite_less  = prefix_sum(opposite_first.aggregate, ~resting.quantity, 1'b1);
    assign cancelled_less = prefix_sum(level_at_price.aggregate, ~resting.quantity, 1'b1);

    // Fill at the best level
    assign fill_now      = step && order_new && crossing[0];
    // Tail tests from each source row
    level_t work_bid_first;
    level_t work_ask_first;
    level_t lq_bid_first;
    level_t lq_ask_first;

    assign work_bid_first = work_bid[63:0];
    assign work_ask_first = work_ask[63:0];
    assign lq_bid_first   = lq_bid[63:0];
    assign lq_ask_first   = lq_ask[63:0];

    assign tail_match[0]  = read_handle == work_bid_first.tail;
    assign tail_match[1]  = read_handle == work_ask_first.tail;
    assign tail_match[2]  = read_handle == lq_bid_first.tail;
    assign tail_match[3]  = read_handle == lq_ask_first.tail;
    assign tail_within[0] = work_bid_first.aggregate <= remaining;
    assign tail_within[1] = work_ask_first.aggregate <= remaining;
    assign tail_within[2] = lq_bid_first.aggregate <= remaining;
    assign tail_within[3] = lq_ask_first.aggregate <= remaining;

    assign at_tail       = tail_match[{lu_fresh_state, !lu_side_first}];
    assign complete      = remaining_less[20];
    assign outlasts      = !resting_less[20];
    assign fill_quantity = complete ? resting.quantity : remaining;
    assign chain         = fill_now && outlasts && (!at_tail || crossing[1]);
    assign finish        = step && !chain;

    // A level whose first order is also its last holds that order alone, so
    // its aggregate is that order's quantity. The removal is decided from the
    // row, which keeps the late pool output off the wide select.
    assign tail_complete = tail_within[{lu_fresh_state, !lu_side_first}];
    assign level_gone    = fill_now && at_tail && tail_complete;

    assign remaining_next = remaining_less[19:0];
    assign chain_handle   = at_tail ? opposite_second.head : resting.next;

    single_order_level : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(fill_now && at_tail) || (resting.quantity == opposite_first.aggregate)
    );

    always_ff @(posedge clk) begin
        if (start_go) begin
            fill_seen <= 1'b0;
        end else if (fill_now) begin
            fill_seen <= 1'b1;
        end
    end

    // Remainder
    assign rest_now      = step && order_new && (!crossing[0] || (outlasts && at_tail && !crossing[1]));
    assign leftover      = crossing[0] ? remaining_less[19:0] : remaining;
    assign merged_base   = {1'b0, level_at_price.aggregate} + {1'b0, remaining};
    assign merged        = crossing[0] ? merged_less[19:0] : merged_base[19:0];
    assign overflow      = exists && merged_base[20] && (!crossing[0] || merged_less[20]);
    assign no_level_room = !exists && row_full;
    assign pool_full     = !(|pool_found);
    assign rest_ok       = rest_now && !overflow && !no_level_room && !pool_full;

    // Remainder handle
    logic [1:0] alloc_base;

    assign alloc_base = exists ? level_at_price.tail[9:8] + 2'd1 : lu_order.sig[1:0];

    always_comb begin
        new_handle = '0;
        for (int turn = 3; turn >= 0; turn--) begin
            if (pool_found[alloc_base + 2'(turn)]) begin
                new_handle = {alloc_base + 2'(turn), pool_address[alloc_base + 2'(turn)]};
            end
        end
    end

    // Cancel
    // A pool entry holds its client tag mixed with the key of its level, so
    // that a cancel whose handle now rests in another level fails the tag
    // compare, also when the new order carries the same tag. A level of one
    // order holds no other handle, which the row tells exactly.
    logic [23:0] order_stored_tag;
    logic        cancel_alone;

    assign order_stored_tag = lu_order.tag ^ level_key(lu_order.sig, lu_order.price);

    assign found        = exists && live;
    assign cancel_head  = lu_order.handle == level_at_price.head;
    assign cancel_tail  = lu_order.handle == level_at_price.tail;
    assign cancel_alone = level_at_price.head == level_at_price.tail;
    assign tag_match    = (resting.tag == order_stored_tag) && (cancel_head || !cancel_alone);
    assign cancel_ok    = step && order_cancel && found && tag_match;

    // Own row operation
    logic   own_modify;
    logic   own_insert;
    logic   own_remove;
    level_t own_level;

    assign own_insert = rest_ok && !exists;
    assign own_modify = (rest_ok && exists) || (cancel_ok && !(cancel_head && cancel_tail));
    assign own_remove = cancel_ok && cancel_head && cancel_tail;

    always_comb begin
        own_level.price = lu_order.price;
        if (lu_order.cancel) begin
            own_level.tail      = cancel_tail ? resting.previous : level_at_price.tail;
            own_level.head      = cancel_head ? resting.next : level_at_price.head;
            own_level.aggregate = cancelled_less[19:0];
        end else if (exists) begin
            own_level.tail      = new_handle;
            own_level.head      = level_at_price.head;
            own_level.aggregate = merged;
        end else begin
            own_level.tail      = new_handle;
            own_level.head      = new_handle;
            own_level.aggregate = leftover;
        end
    end

    // Opposite level after the fill
    logic   opposite_modify;
    level_t opposite_level;
    logic [19:0] opposite_after_rest;
    logic [19:0] opposite_after_order;

    assign opposite_modify      = fill_now && !level_gone;
    assign opposite_after_rest  = opposite_less[19:0];
    assign opposite_after_order = opposite_first.aggregate - remaining;

    always_comb begin
        opposite_level           = opposite_first;
        opposite_level.head      = complete ? resting.next : opposite_first.head;
        opposite_level.aggregate = complete ? opposite_after_rest : opposite_after_order;
    end

    // ========================================================================
    //  Fill update of the opposite row (LU)
    // ========================================================================

    logic [LEVELS-1:0]   bid_fill_modify;
    logic [LEVELS-1:0]   bid_fill_remove;
    logic [LEVELS-1:0]   ask_fill_modify;
    logic [LEVELS-1:0]   ask_fill_remove;
    logic [ROW_BITS-1:0] bid_filled;
    logic [ROW_BITS-1:0] ask_filled;
    logic [4:0]          bid_count_filled;
    logic [4:0]          ask_count_filled;
    state_t              state_filled;

    assign bid_fill_modify = lu_side & {LEVELS{opposite_modify}};
    assign bid_fill_remove = lu_side & {LEVELS{level_gone}};
    assign ask_fill_modify = ~lu_side & {LEVELS{opposite_modify}};
    assign ask_fill_remove = ~lu_side & {LEVELS{level_gone}};

    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_bid_fill (
        .row        (bid_in),
        .count      (state_in.bid_count),
        .at         (FIRST_LEVEL),
        .from       ('1),
        .modify     (bid_fill_modify),
        .insert     ('0),
        .remove     (bid_fill_remove),
        .level      (opposite_level),
        .row_next   (bid_filled),
        .count_next (bid_count_filled)
    );

    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_ask_fill (
        .row        (ask_in),
        .count      (state_in.ask_count),
        .at         (FIRST_LEVEL),
        .from       ('1),
        .modify     (ask_fill_modify),
        .insert     ('0),
        .remove     (ask_fill_remove),
        .level      (opposite_level),
        .row_next   (ask_filled),
        .count_next (ask_count_filled)
    );

    always_comb begin
        state_filled           = state_in;
        state_filled.bid_count = bid_count_filled;
        state_filled.ask_count = ask_count_filled;
    end

    // ========================================================================
    //  Own row update (LW)
    // ========================================================================

    // The rest or cancel of the order that finished last cycle is applied in
    // LW from registered decisions, which keeps the late pool output of a
    // cancel off the wide row selects. Readers in LW see the rows through it.
    logic [4:0]        bid_count_view;
    logic [4:0]        ask_count_view;
    logic              lw_bid_changed;
    logic              lw_ask_changed;

    // Row update and search copies
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_bid_modify    <= '0;
            own_bid_insert    <= '0;
            own_bid_remove    <= '0;
            own_ask_modify    <= '0;
            own_ask_insert    <= '0;
            own_ask_remove    <= '0;
            search_bid_insert <= '0;
            search_bid_remove <= '0;
            search_ask_insert <= '0;
            search_ask_remove <= '0;
            search_bid_modify <= 1'b0;
            search_ask_modify <= 1'b0;
        end else begin
            own_bid_modify    <= {LEVELS{own_modify && !lu_order.side}};
            own_bid_insert    <= {LEVELS{own_insert && !lu_order.side}};
            own_bid_remove    <= {LEVELS{own_remove && !lu_order.side}};
            own_ask_modify    <= {LEVELS{own_modify && lu_order.side}};
            own_ask_insert    <= {LEVELS{own_insert && lu_order.side}};
            own_ask_remove    <= {LEVELS{own_remove && lu_order.side}};
            search_bid_insert <= {LEVELS{own_insert && !lu_order.side}};
            search_bid_remove <= {LEVELS{own_remove && !lu_order.side}};
            search_ask_insert <= {LEVELS{own_insert && lu_order.side}};
            search_ask_remove <= {LEVELS{own_remove && lu_order.side}};
            search_bid_modify <= own_modify && !lu_order.side;
            search_ask_modify <= own_modify && lu_order.side;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            own_level_held <= own_level;
        end
    end

    // Own row updates
    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_bid_own (
        .row        (work_bid),
        .count      (work_state.bid_count),
        .at         (bid_at),
        .from       (bid_from),
        .modify     (own_bid_modify),
        .insert     (own_bid_insert),
        .remove     (own_bid_remove),
        .level      (own_level_held),
        .row_next   (view_bid),
        .count_next (bid_count_view)
    );

    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_ask_own (
        .row        (work_ask),
        .count      (work_state.ask_count),
        .at         (ask_at),
        .from       (ask_from),
        .modify     (own_ask_modify),
        .insert     (own_ask_insert),
        .remove     (own_ask_remove),
        .level      (own_level_held),
        .row_next   (view_ask),
        .count_next (ask_count_view)
    );

    // State after the update
    always_comb begin
        view_state              = work_state;
        view_state.bid_count    = bid_count_view;
        view_state.ask_count    = ask_count_view;
        view_state.bid_sequence = work_state.bid_sequence + 8'(lw_active && lw_bid_changed);
        view_state.ask_sequence = work_state.ask_sequence + 8'(lw_active && lw_ask_changed);
    end

    // ========================================================================
    //  Working rows
    // ========================================================================

    logic work_load;
    logic work_clk;

    assign work_load = (step && !lu_upstream) || lw_active;

    cob_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_load),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
        for (int index = 0; index < LEVELS; index++) begin
            if (lu_update[index]) begin
                work_bid[index*64 +: 64] <= bid_filled[index*64 +: 64];
                work_ask[index*64 +: 64] <= ask_filled[index*64 +: 64];
            end else begin
                work_bid[index*64 +: 64] <= view_bid[index*64 +: 64];
                work_ask[index*64 +: 64] <= view_ask[index*64 +: 64];
            end
        end
        work_state <= lu_active ? state_filled : view_state;
    end

    // ========================================================================
    //  Order pool
    // ========================================================================

    logic        pool_write_valid;
    logic        pool_write_rest;
    logic [9:0]  pool_write_handle;
    entry_t      pool_write_entry;
    logic        pool_free_valid;
    logic [9:0]  pool_free_handle;
    logic        middle_cancel;

    assign chain_go  = chain && report_room_chain;
    assign resume_go = lu_active && lu_paused && report_room_resume;

    assign pool_read_valid  = start_read || chain_go || resume_go;
    assign pool_read_handle = lu_active ? (lu_paused ? resume_handle : chain_handle) : start_read_handle;

    // A complete fill frees its entry and writes no row.
    assign pool_write_valid  = (fill_now && !complete) || rest_ok;
    assign pool_write_rest   = !fill_now || (at_tail && tail_complete);
    assign pool_write_handle = pool_write_rest ? new_handle : read_handle;
    assign pool_free_valid   = (fill_now && complete) || cancel_ok;
    assign pool_free_handle  = lu_order.cancel ? lu_order.handle : read_handle;
    assign middle_cancel     = cancel_ok && !cancel_head && !cancel_tail;

    always_comb begin
        if (pool_write_rest) begin
            pool_write_entry.next     = '0;
            pool_write_entry.previous = exists ? level_at_price.tail : '0;
            pool_write_entry.tag      = order_stored_tag;
            pool_write_entry.quantity = leftover;
        end else begin
            pool_write_entry          = resting;
            pool_write_entry.quantity = resting_less[19:0];
        end
    end

    cob_pool_manager u_pool (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .init_active           (init_active),
        .hold_prefetch         (lu_active),
        .read_valid            (pool_read_valid),
        .read_handle           (pool_read_handle),
        .read_data             (pool_read_data),
        .write_valid           (pool_write_valid),
        .write_handle          (pool_write_handle),
        .write_data            (pool_write_entry),
        .free_valid            (pool_free_valid),
        .free_handle           (pool_free_handle),
        .alloc_valid           (rest_ok),
        .alloc_handle          (new_handle),
        .next_patch_valid      ((rest_ok && exists) || middle_cancel),
        .next_patch_handle     (lu_order.cancel ? resting.previous : level_at_price.tail),
        .next_patch_value      (lu_order.cancel ? resting.next : new_handle),
        .previous_patch_valid  (middle_cancel),
        .previous_patch_handle (resting.next),
        .previous_patch_value  (resting.previous),
        .live_handle           (lq_order.handle),
        .live                  (pool_live),
        .free_found            (pool_found),
        .free_address          (pool_address),
        .ready                 (pool_ready)
    );

    // ========================================================================
    //  Write-back (LW)
    // ========================================================================

    logic [3:0]  outcome_kind;
    logic [3:0]  outcome_reason;
    logic [19:0] outcome_quantity;
    logic [9:0]  outcome_handle;
    logic [3:0]  lw_kind;
    logic [3:0]  lw_reason;
    logic [19:0] lw_quantity;
    logic [9:0]  lw_handle;
    logic        lw_ack_pending;
    logic        ack_now;
    logic        opposite_changed;
    logic        own_changed;
    logic        bid_changed;
    logic        ask_changed;

    assign opposite_changed = fill_seen || fill_now;
    assign own_changed      = (rest_ok || cancel_ok) && at_best;
    assign bid_changed      = lu_order.side ? opposite_changed : own_changed;
    assign ask_changed      = lu_order.side ? own_changed : opposite_changed;

    // Outcome of the order
    always_comb begin
        outcome_quantity = '0;
        outcome_handle   = '0;
        if (lu_upstream) begin
            outcome_kind   = KIND_REJECT;
            outcome_reason = lu_order.reason;
            if (lu_order.reason >= REASON_UNKNOWN) begin
                outcome_handle = lu_order.handle;
            end
        end else if (lu_order.cancel) begin
            outcome_handle = lu_order.handle;
            if (found && tag_match) begin
                outcome_kind     = KIND_ACK_CANCEL;
                outcome_reason   = REASON_NONE;
                outcome_quantity = resting.quantity;
            end else begin
                outcome_kind   = KIND_REJECT;
                outcome_reason = found ? REASON_TAG_MISMATCH : REASON_UNKNOWN;
            end
        end else if (!rest_now) begin
            outcome_kind     = KIND_ACK_DONE;
            outcome_reason   = REASON_NONE;
            outcome_quantity = lu_order.qty;
        end else if (rest_ok) begin
            outcome_kind     = KIND_ACK_REST;
            outcome_reason   = REASON_NONE;
            outcome_quantity = leftover;
            outcome_handle   = new_handle;
        end else begin
            outcome_kind     = KIND_REJECT;
            outcome_reason   = overflow ? REASON_AGG_OVERFLOW : (no_level_room ? REASON_ROW_FULL : REASON_POOL_FULL);
            outcome_quantity = leftover;
        end
    end

    // An order whose last update has no fill sends its acknowledgement at
    // once. After a fill it follows one cycle later, from LW.
    assign ack_now = finish && !fill_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lw_active <= 1'b0;
        end else begin
            lw_active <= finish;
        end
    end

    // Changed rows are written two cycles after the last update, opposite in
    // parity to the reads of orders at full rate. When no order starts in LW
    // the write waits one more cycle, so that a late order can read first.
    // The working rows stand until the next order's first update.
    logic lw_dirty;
    logic lw_next_started;

    assign lw_dirty        = lw_active && (lw_bid_dirty || lw_ask_dirty);
    assign lw_next_started = start_go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_soon <= 1'b0;
            write_wait <= 1'b0;
            write_late <= 1'b0;
        end else begin
            write_soon <= lw_dirty && lw_next_started;
            write_wait <= lw_dirty && !lw_next_started;
            write_late <= write_wait;
        end
    end

    // Write address and rows
    always_ff @(posedge clk) begin
        if (lw_dirty) begin
            write_sig <= lu_order.sig;
            write_bid <= lw_bid_dirty;
            write_ask <= lw_ask_dirty;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            lw_bid_dirty   <= lu_order.side ? opposite_changed : (rest_ok || cancel_ok);
            lw_ask_dirty   <= lu_order.side ? (rest_ok || cancel_ok) : opposite_changed;
            lw_bid_changed <= bid_changed;
            lw_ask_changed <= ask_changed;
            lw_ack_pending <= fill_now;
            lw_kind        <= outcome_kind;
            lw_reason      <= outcome_reason;
            lw_quantity    <= outcome_quantity;
            lw_handle      <= outcome_handle;
        end
    end

    // Acknowledgement or reject word
    report_t    ack;
    logic       ack_placed;
    logic [3:0] ack_kind;
    logic [3:0] ack_reason;

    assign ack_kind   = lw_active ? lw_kind : outcome_kind;
    assign ack_reason = lw_active ? lw_reason : outcome_reason;
    assign ack_placed = !lu_upstream || (lu_order.reason >= REASON_SET_FULL);

    always_comb begin
        ack          = '0;
        ack.kind     = ack_kind;
        ack.reason   = ack_reason;
        ack.seq      = lu_order.seq;
        ack.tag      = lu_order.tag;
        ack.quantity = lw_active ? lw_quantity : outcome_quantity;
        ack.handle   = lw_active ? lw_handle : outcome_handle;
        if (ack_placed) begin
            ack.side  = lu_order.side;
            ack.price = lu_order.price;
        end
        // An upstream reason 9 is a directory miss, which has no signature.
        if (!lu_upstream) begin
            ack.sig = lu_order.sig;
        end
    end

    // Fill word
    report_t fill;

    always_comb begin
        fill             = '0;
        fill.kind        = KIND_FILL;
        fill.seq         = lu_order.seq;
        fill.sig         = lu_order.sig;
        fill.side        = lu_order.side;
        fill.filled      = complete;
        fill.price       = opposite_first.price;
        fill.quantity    = fill_quantity;
        fill.handle      = read_handle;
        fill.tag         = lu_order.tag;
        fill.resting_tag = resting.tag;
    end

    // Live signatures
    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            sig_live <= '0;
        end else if (lw_active && (lw_bid_dirty || lw_ask_dirty)) begin
            sig_live[lu_order.sig] <= (view_state.bid_count != 5'd0) || (view_state.ask_count != 5'd0);
        end
    end

    // ========================================================================
    //  Report and top-of-book words
    // ========================================================================

    logic   rpt_push_last;
    logic   tob_push_last;
    logic   tob_hold_valid;
    book_t  tob_hold;
    book_t  bid_book;
    book_t  ask_book;
    level_t bid_best;
    level_t ask_best;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_push      <= 1'b0;
            rpt_push_last <= 1'b0;
        end else begin
            rpt_push      <= fill_now || ack_now || (lw_active && lw_ack_pending);
            rpt_push_last <= rpt_push;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_now) begin
            rpt_word <= fill;
        end else if (ack_now || (lw_active && lw_ack_pending)) begin
            rpt_word <= ack;
        end
    end

    assign bid_best = view_bid[63:0];
    assign ask_best = view_ask[63:0];

    always_comb begin
        bid_book      = '0;
        bid_book.sig  = lu_order.sig;
        bid_book.side = 1'b0;
        bid_book.seq  = view_state.bid_sequence;
        if (view_state.bid_count == 5'd0) begin
            bid_book.empty = 1'b1;
        end else begin
            bid_book.price     = bid_best.price;
            bid_book.aggregate = bid_best.aggregate;
        end
    end

    always_comb begin
        ask_book      = '0;
        ask_book.sig  = lu_order.sig;
        ask_book.side = 1'b1;
        ask_book.seq  = view_state.ask_sequence;
        if (view_state.ask_count == 5'd0) begin
            ask_book.empty = 1'b1;
        end else begin
            ask_book.price     = ask_best.price;
            ask_book.aggregate = ask_best.aggregate;
        end
    end

    // Bid word first, ask word held
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tob_push       <= 1'b0;
            tob_push_last  <= 1'b0;
            tob_hold_valid <= 1'b0;
        end else begin
            tob_push_last <= tob_push;
            if (lw_active) begin
                tob_push       <= lw_bid_changed || lw_ask_changed;
                tob_hold_valid <= lw_bid_changed && lw_ask_changed;
            end else begin
                tob_push       <= tob_hold_valid;
                tob_hold_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lw_active && (lw_bid_changed || lw_ask_changed)) begin
            tob_word <= lw_bid_changed ? bid_book : ask_book;
        end else if (tob_hold_valid) begin
            tob_word <= tob_hold;
        end
        if (lw_active && lw_bid_changed && lw_ask_changed) begin
            tob_hold <= ask_book;
        end
    end

    // ========================================================================
    //  Queue room
    // ========================================================================

    // The free counts may miss the words pushed in this cycle and the last,
    // so each decision counts those and every word already promised.
    logic [3:0] report_promised;
    logic [3:0] book_promised;

    assign report_promised    = 4'(rpt_push_last) + 4'(rpt_push);
    assign book_promised      = 4'(tob_push_last) + 4'(tob_push) + 4'(tob_hold_valid) + (lw_active ? 4'(lw_bid_changed) + 4'(lw_ask_changed) : 4'd0);
    assign report_room_start  = rpt_free >= report_promised + 4'(lw_active && lw_ack_pending) + 4'd2;
    assign report_room_chain  = rpt_free >= report_promised + 4'd3;
    assign report_room_resume = rpt_free >= report_promised + 4'd2;
    assign book_room_start    = tob_free >= book_promised + 4'd2;

    // ========================================================================
    //  Status
    // ========================================================================

    assign idle = !lr_valid && !lq_valid && !ls_valid && !lu_active && !lw_active && !write_wait && !write_active && !rpt_push && !tob_push && !tob_hold_valid;

endmodule
