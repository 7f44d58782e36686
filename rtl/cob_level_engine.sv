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

    localparam logic [LEVELS-1:0] FIRST_LEVEL = LEVELS'(1);

    // ========================================================================
    //  Input queue and row read (LR)
    // ========================================================================

    logic   lr_valid;
    order_t lr_order;
    logic   lr_go;
    logic   lr_read;

    logic   lq_valid;
    logic   lw_active;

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

    // Level macros are written only in LW, so a read is never issued then.
    assign lr_go   = lr_valid && !lq_valid && !lw_active && !init_active;
    assign lr_read = lr_go && (lr_order.reason == REASON_NONE);

    // ========================================================================
    //  Level and signature state macros
    // ========================================================================

    logic [ROW_BITS-1:0] work_bid;
    logic [ROW_BITS-1:0] work_ask;
    state_t              work_state;
    logic [7:0]          work_sig;
    logic                work_valid;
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

    assign level_address  = init_active ? init_addr : (lw_active ? work_sig : lr_order.sig);
    assign level_write[0] = init_active || (lw_active && lw_bid_dirty);
    assign level_write[1] = init_active || (lw_active && lw_ask_dirty);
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
    //  Registered rows (LQ)
    // ========================================================================

    logic                lq_fresh;
    logic                lq_forward;
    order_t              lq_order;
    logic [ROW_BITS-1:0] lq_bid;
    logic [ROW_BITS-1:0] lq_ask;
    state_t              lq_state;
    logic                lq_capture;
    logic                lq_clk;
    logic                start_go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lq_valid <= 1'b0;
            lq_fresh <= 1'b0;
        end else begin
            lq_valid <= lr_go || (lq_valid && !start_go);
            lq_fresh <= lr_read;
        end
    end

    // The working rows belong to the last order that started, which is
    // settled before this order's read and stands until it starts.
    always_ff @(posedge clk) begin
        if (lr_go) begin
            lq_order   <= lr_order;
            lq_forward <= work_valid && (work_sig == lr_order.sig);
        end
    end

    // Rows land here only when the order cannot start in the cycle of their
    // arrival, which is rare, so the bank is clock gated.
    assign lq_capture = lq_fresh && !start_go;

    cob_clock_gate u_lq_gate (
        .clk         (clk),
        .enable      (lq_capture),
        .test_enable (scan_en),
        .gated_clk   (lq_clk)
    );

    always_ff @(posedge lq_clk) begin
        lq_bid   <= level_rdata[0];
        lq_ask   <= level_rdata[1];
        lq_state <= state_rdata[25:0];
    end

    // ========================================================================
    //  Start: forwarding, row search and head read
    // ========================================================================

    logic                lu_active;
    logic                lq_upstream;
    logic [ROW_BITS-1:0] source_bid;
    logic [ROW_BITS-1:0] source_ask;
    state_t              source_state;
    level_t [LEVELS-1:0] source_bid_levels;
    level_t [LEVELS-1:0] source_ask_levels;
    level_t [LEVELS-1:0] source_own_levels;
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
    level_t              start_level;
    logic                start_exists;
    logic [4:0]          start_own_count;
    logic                start_read;
    logic [9:0]          start_read_handle;
    logic                pool_live;
    logic                pool_ready;
    logic                report_room_start;
    logic                book_room_start;

    // The previous order's rows are newer than any macro read of the same
    // signature, and equal to the macro once written, so they always win.
    assign lq_upstream  = lq_order.reason != REASON_NONE;
    assign source_bid   = lq_forward ? work_bid : (lq_fresh ? level_rdata[0] : lq_bid);
    assign source_ask   = lq_forward ? work_ask : (lq_fresh ? level_rdata[1] : lq_ask);
    assign source_state = lq_forward ? work_state : (lq_fresh ? state_t'(state_rdata[25:0]) : lq_state);

    assign source_bid_levels = source_bid;
    assign source_ask_levels = source_ask;
    assign source_own_levels = lq_order.side ? source_ask : source_bid;

    cob_row_search #(
        .LEVELS (LEVELS)
    ) u_bid_search (
        .row   (source_bid),
        .price (lq_order.price),
        .below (bid_below),
        .equal (bid_equal)
    );

    cob_row_search #(
        .LEVELS (LEVELS)
    ) u_ask_search (
        .row   (source_ask),
        .price (lq_order.price),
        .below (ask_below),
        .equal (ask_equal)
    );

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

    always_comb begin
        start_level = '0;
        for (int index = 0; index < LEVELS; index++) begin
            if (start_equal[index]) begin
                start_level = start_level | source_own_levels[index];
            end
        end
    end

    assign start_exists      = |start_equal;
    assign start_own_count   = lq_order.side ? source_state.ask_count : source_state.bid_count;

    assign start_go          = lq_valid && !lu_active && !init_active && report_room_start && book_room_start && pool_ready;
    assign start_read        = start_go && !lq_upstream && (lq_order.cancel || start_crossing[0]);
    assign start_read_handle = lq_order.cancel ? lq_order.handle : (lq_order.side ? source_bid_levels[0].head : source_ask_levels[0].head);

    // ========================================================================
    //  Update registers (LU)
    // ========================================================================

    order_t            lu_order;
    logic              lu_upstream;
    logic              lu_paused;
    logic [19:0]       remaining;
    logic [LEVELS-1:0] crossing;
    logic [LEVELS-1:0] at;
    logic [LEVELS-1:0] from;
    logic              exists;
    level_t            level_at_price;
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
            lu_upstream    <= lq_upstream;
            remaining      <= lq_order.qty;
            crossing       <= start_crossing;
            at             <= start_at;
            from           <= ~start_better;
            exists         <= start_exists;
            level_at_price <= start_level;
            row_full       <= start_own_count == 5'(LEVELS);
            live           <= pool_live;
        end else if (step) begin
            remaining <= remaining_next;
            if (level_gone) begin
                crossing <= crossing >> 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lu_active <= 1'b0;
            lu_paused <= 1'b0;
        end else begin
            lu_active <= start_go || (lu_active && !finish);
            lu_paused <= (chain && !chain_go) || (lu_paused && !resume_go);
        end
    end

    always_ff @(posedge clk) begin
        if (pool_read_valid) begin
            read_handle <= pool_read_handle;
        end
        if (chain && !chain_go) begin
            resume_handle <= chain_handle;
        end
    end

    // ========================================================================
    //  Row update
    // ========================================================================

    level_t [LEVELS-1:0] work_bid_levels;
    level_t [LEVELS-1:0] work_ask_levels;
    entry_t              resting;
    logic [63:0]         pool_read_data;
    logic [3:0]          pool_found;
    logic [3:0][7:0]     pool_address;

    logic                order_new;
    logic                order_cancel;
    level_t              opposite_first;
    level_t              opposite_second;
    logic                fill_now;
    logic                at_tail;
    logic                complete;
    logic                outlasts;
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

    assign work_bid_levels = work_bid;
    assign work_ask_levels = work_ask;
    assign resting         = pool_read_data;

    assign step         = lu_active && !lu_paused;
    assign order_new    = !lu_upstream && !lu_order.cancel;
    assign order_cancel = !lu_upstream && lu_order.cancel;

    assign opposite_first  = lu_order.side ? work_bid_levels[0] : work_ask_levels[0];
    assign opposite_second = lu_order.side ? work_bid_levels[1] : work_ask_levels[1];

    // Fill at the best level
    assign fill_now      = step && order_new && crossing[0];
    assign at_tail       = read_handle == opposite_first.tail;
    assign complete      = resting.quantity <= remaining;
    assign outlasts      = resting.quantity < remaining;
    assign fill_quantity = complete ? resting.quantity : remaining;
    assign level_gone    = fill_now && complete && at_tail;
    assign chain         = fill_now && outlasts && (!at_tail || crossing[1]);
    assign finish        = step && !chain;

    assign remaining_next = remaining - resting.quantity;
    assign chain_handle   = at_tail ? opposite_second.head : resting.next;

    always_ff @(posedge clk) begin
        if (start_go) begin
            fill_seen <= 1'b0;
        end else if (fill_now) begin
            fill_seen <= 1'b1;
        end
    end

    // Remainder
    assign rest_now      = step && order_new && (!crossing[0] || (outlasts && at_tail && !crossing[1]));
    assign leftover      = crossing[0] ? remaining - resting.quantity : remaining;
    assign merged_base   = {1'b0, level_at_price.aggregate} + {1'b0, remaining};
    assign merged        = crossing[0] ? merged_base[19:0] - resting.quantity : merged_base[19:0];
    assign overflow      = exists && merged_base[20] && (!crossing[0] || (resting.quantity <= merged_base[19:0]));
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
    assign found       = exists && live;
    assign tag_match   = resting.tag == lu_order.tag;
    assign cancel_ok   = step && order_cancel && found && tag_match;
    assign cancel_head = lu_order.handle == level_at_price.head;
    assign cancel_tail = lu_order.handle == level_at_price.tail;

    // Own and opposite row operations
    logic   own_modify;
    logic   own_insert;
    logic   own_remove;
    level_t own_level;
    logic   opposite_modify;
    logic   opposite_remove;
    level_t opposite_level;

    assign own_insert = rest_ok && !exists;
    assign own_modify = (rest_ok && exists) || (cancel_ok && !(cancel_head && cancel_tail));
    assign own_remove = cancel_ok && cancel_head && cancel_tail;

    always_comb begin
        own_level.price = lu_order.price;
        if (lu_order.cancel) begin
            own_level.tail      = cancel_tail ? resting.previous : level_at_price.tail;
            own_level.head      = cancel_head ? resting.next : level_at_price.head;
            own_level.aggregate = level_at_price.aggregate - resting.quantity;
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

    logic [19:0] opposite_after_rest;
    logic [19:0] opposite_after_order;

    assign opposite_modify      = fill_now && !level_gone;
    assign opposite_remove      = level_gone;
    assign opposite_after_rest  = opposite_first.aggregate - resting.quantity;
    assign opposite_after_order = opposite_first.aggregate - remaining;

    always_comb begin
        opposite_level           = opposite_first;
        opposite_level.head      = complete ? resting.next : opposite_first.head;
        opposite_level.aggregate = complete ? opposite_after_rest : opposite_after_order;
    end

    // Bid and ask rows
    logic [ROW_BITS-1:0] bid_next;
    logic [ROW_BITS-1:0] ask_next;
    logic [4:0]          bid_count_next;
    logic [4:0]          ask_count_next;

    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_bid_update (
        .row        (work_bid),
        .count      (work_state.bid_count),
        .at         (lu_order.side ? FIRST_LEVEL : at),
        .from       (lu_order.side ? '1 : from),
        .modify     (lu_order.side ? opposite_modify : own_modify),
        .insert     (lu_order.side ? 1'b0 : own_insert),
        .remove     (lu_order.side ? opposite_remove : own_remove),
        .level      (lu_order.side ? opposite_level : own_level),
        .row_next   (bid_next),
        .count_next (bid_count_next)
    );

    cob_row_update #(
        .LEVELS (LEVELS)
    ) u_ask_update (
        .row        (work_ask),
        .count      (work_state.ask_count),
        .at         (lu_order.side ? at : FIRST_LEVEL),
        .from       (lu_order.side ? from : '1),
        .modify     (lu_order.side ? own_modify : opposite_modify),
        .insert     (lu_order.side ? own_insert : 1'b0),
        .remove     (lu_order.side ? own_remove : opposite_remove),
        .level      (lu_order.side ? own_level : opposite_level),
        .row_next   (ask_next),
        .count_next (ask_count_next)
    );

    // Changed best levels
    logic   opposite_changed;
    logic   own_changed;
    logic   bid_changed;
    logic   ask_changed;
    state_t state_next;

    assign opposite_changed = fill_seen || fill_now;
    assign own_changed      = (rest_ok || cancel_ok) && at[0];
    assign bid_changed      = lu_order.side ? opposite_changed : own_changed;
    assign ask_changed      = lu_order.side ? own_changed : opposite_changed;

    logic [7:0] bid_sequence_next;
    logic [7:0] ask_sequence_next;

    assign bid_sequence_next = work_state.bid_sequence + 8'd1;
    assign ask_sequence_next = work_state.ask_sequence + 8'd1;

    always_comb begin
        state_next              = work_state;
        state_next.bid_count    = bid_count_next;
        state_next.ask_count    = ask_count_next;
        state_next.bid_sequence = (finish && bid_changed) ? bid_sequence_next : work_state.bid_sequence;
        state_next.ask_sequence = (finish && ask_changed) ? ask_sequence_next : work_state.ask_sequence;
    end

    // ========================================================================
    //  Working rows
    // ========================================================================

    logic work_load;
    logic work_clk;

    assign work_load = (start_go && !lq_upstream) || (step && !lu_upstream);

    cob_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_load),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // The clock gate takes the late start decision, so the data select
    // needs only the registered LU state.
    always_ff @(posedge work_clk) begin
        if (!lu_active) begin
            work_bid   <= source_bid;
            work_ask   <= source_ask;
            work_state <= source_state;
        end else begin
            work_bid   <= bid_next;
            work_ask   <= ask_next;
            work_state <= state_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            work_valid <= 1'b0;
        end else if (start_go && !lq_upstream) begin
            work_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (start_go && !lq_upstream) begin
            work_sig <= lq_order.sig;
        end
    end

    // ========================================================================
    //  Order pool
    // ========================================================================

    logic        pool_write_valid;
    logic [9:0]  pool_write_handle;
    entry_t      pool_write_entry;
    logic        pool_free_valid;
    logic [9:0]  pool_free_handle;
    logic        middle_cancel;

    assign chain_go  = chain && report_room_chain;
    assign resume_go = lu_active && lu_paused && report_room_resume;

    assign pool_read_valid  = start_read || chain_go || resume_go;
    assign pool_read_handle = start_read ? start_read_handle : (lu_paused ? resume_handle : chain_handle);

    // A complete fill frees its entry and writes no row.
    assign pool_write_valid  = (fill_now && !complete) || rest_ok;
    assign pool_write_handle = rest_ok ? new_handle : read_handle;
    assign pool_free_valid   = (fill_now && complete) || cancel_ok;
    assign pool_free_handle  = lu_order.cancel ? lu_order.handle : read_handle;
    assign middle_cancel     = cancel_ok && !cancel_head && !cancel_tail;

    always_comb begin
        if (rest_ok) begin
            pool_write_entry.next     = '0;
            pool_write_entry.previous = exists ? level_at_price.tail : '0;
            pool_write_entry.tag      = lu_order.tag;
            pool_write_entry.quantity = leftover;
        end else begin
            pool_write_entry          = resting;
            pool_write_entry.quantity = resting.quantity - remaining;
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
    logic        lw_bid_changed;
    logic        lw_ask_changed;
    logic        ack_now;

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
    report_t     ack;
    logic        ack_reject;
    logic [3:0]  ack_kind;
    logic [3:0]  ack_reason;

    assign ack_kind   = lw_active ? lw_kind : outcome_kind;
    assign ack_reason = lw_active ? lw_reason : outcome_reason;
    assign ack_reject = ack_kind == KIND_REJECT;

    always_comb begin
        ack          = '0;
        ack.kind     = ack_kind;
        ack.reason   = ack_reason;
        ack.seq      = lu_order.seq;
        ack.tag      = lu_order.tag;
        ack.quantity = lw_active ? lw_quantity : outcome_quantity;
        ack.handle   = lw_active ? lw_handle : outcome_handle;
        if (!ack_reject || (ack_reason >= REASON_SET_FULL)) begin
            ack.side  = lu_order.side;
            ack.price = lu_order.price;
        end
        // An upstream reason 9 is a directory miss, which has no signature.
        if (!ack_reject || ((ack_reason >= REASON_ROW_FULL) && !lu_upstream)) begin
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
            sig_live[work_sig] <= (work_state.bid_count != 5'd0) || (work_state.ask_count != 5'd0);
        end
    end

    // ========================================================================
    //  Report and top-of-book words
    // ========================================================================

    logic  rpt_push_last;
    logic  tob_push_last;
    logic  tob_hold_valid;
    book_t tob_hold;
    book_t bid_book;
    book_t ask_book;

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

    always_comb begin
        bid_book      = '0;
        bid_book.sig  = work_sig;
        bid_book.side = 1'b0;
        bid_book.seq  = work_state.bid_sequence;
        if (work_state.bid_count == 5'd0) begin
            bid_book.empty = 1'b1;
        end else begin
            bid_book.price     = work_bid_levels[0].price;
            bid_book.aggregate = work_bid_levels[0].aggregate;
        end
    end

    always_comb begin
        ask_book      = '0;
        ask_book.sig  = work_sig;
        ask_book.side = 1'b1;
        ask_book.seq  = work_state.ask_sequence;
        if (work_state.ask_count == 5'd0) begin
            ask_book.empty = 1'b1;
        end else begin
            ask_book.price     = work_ask_levels[0].price;
            ask_book.aggregate = work_ask_levels[0].aggregate;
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

    assign idle = !lr_valid && !lq_valid && !lu_active && !lw_active && !rpt_push && !tob_push && !tob_hold_valid;

endmodule
