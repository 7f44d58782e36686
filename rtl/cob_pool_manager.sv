// ============================================================================
//  cob_pool_manager.sv  Order pool macros, write buffers and link patches
// ============================================================================

module cob_pool_manager (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            init_active,
    input  logic            hold_prefetch,
    input  logic            read_valid,
    input  logic [9:0]      read_handle,
    output logic [63:0]     read_data,
    input  logic            write_valid,
    input  logic [9:0]      write_handle,
    input  logic [63:0]     write_data,
    input  logic            free_valid,
    input  logic [9:0]      free_handle,
    input  logic            alloc_valid,
    input  logic [9:0]      alloc_handle,
    input  logic            next_patch_valid,
    input  logic [9:0]      next_patch_handle,
    input  logic [9:0]      next_patch_value,
    input  logic            previous_patch_valid,
    input  logic [9:0]      previous_patch_handle,
    input  logic [9:0]      previous_patch_value,
    input  logic [9:0]      live_handle,
    output logic            live,
    output logic [3:0]      free_found,
    output logic [3:0][7:0] free_address,
    output logic            ready
);

    localparam int BUFFER_DEPTH = 5;
    localparam int PATCH_DEPTH  = 8;
    localparam int SLOTS        = 4 * BUFFER_DEPTH;

    // ========================================================================
    //  Free register
    // ========================================================================

    cob_pool_free u_free (
        .clk          (clk),
        .rst_n        (rst_n),
        .init_active  (init_active),
        .hold         (hold_prefetch),
        .free_valid   (free_valid),
        .free_handle  (free_handle),
        .alloc_valid  (alloc_valid),
        .alloc_handle (alloc_handle),
        .live_handle  (live_handle),
        .live         (live),
        .found        (free_found),
        .address      (free_address)
    );

    // ========================================================================
    //  Patch table
    // ========================================================================

    logic [PATCH_DEPTH-1:0]      patch_valid;
    logic [PATCH_DEPTH-1:0][9:0] patch_handle;
    logic [PATCH_DEPTH-1:0]      patch_next_set;
    logic [PATCH_DEPTH-1:0][9:0] patch_next_link;
    logic [PATCH_DEPTH-1:0]      patch_previous_set;
    logic [PATCH_DEPTH-1:0][9:0] patch_previous_link;
    logic [PATCH_DEPTH-1:0]      patch_retire;
    logic                        patch_room;

    // New patches wait one cycle before they enter the table, which keeps
    // the pool output away from its handle compares. The data of the next
    // read that can need them returns a cycle later still.
    logic       next_pending;
    logic [9:0] next_pending_handle;
    logic [9:0] next_pending_value;
    logic       previous_pending;
    logic [9:0] previous_pending_handle;
    logic [9:0] previous_pending_value;
    logic [3:0] patch_vacant;

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            next_pending     <= 1'b0;
            previous_pending <= 1'b0;
        end else begin
            next_pending     <= next_patch_valid;
            previous_pending <= previous_patch_valid;
        end
    end

    always_ff @(posedge clk) begin
        next_pending_handle     <= next_patch_handle;
        next_pending_value      <= next_patch_value;
        previous_pending_handle <= previous_patch_handle;
        previous_pending_value  <= previous_patch_value;
    end

    cob_pool_patch #(
        .DEPTH (PATCH_DEPTH)
    ) u_patch (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (init_active),
        .next_valid      (next_pending),
        .next_handle     (next_pending_handle),
        .next_value      (next_pending_value),
        .previous_valid  (previous_pending),
        .previous_handle (previous_pending_handle),
        .previous_value  (previous_pending_value),
        .drop_valid      (free_valid),
        .drop_handle     (free_handle),
        .retire          (patch_retire),
        .valid           (patch_valid),
        .handle          (patch_handle),
        .next_set        (patch_next_set),
        .next_link       (patch_next_link),
        .previous_set    (patch_previous_set),
        .previous_link   (patch_previous_link),
        .vacant_count    (patch_vacant)
    );

    assign patch_room = patch_vacant >= 4'd2 + 4'(next_pending) + 4'(previous_pending);

    // ========================================================================
    //  Pending order write
    // ========================================================================

    // The order's write waits here for one cycle, which keeps the late fill
    // decision away from the buffers' slot selects. No order read is issued
    // in the cycle of an order write, so the data still stands in the cycle
    // after its insertion, when a read of the same entry returns.
    logic        write_pending;
    logic [9:0]  write_pending_handle;
    logic [63:0] write_pending_data;

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            write_pending_handle <= write_handle;
            write_pending_data   <= write_data;
        end
    end

    read_apart_from_write : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(read_valid && write_valid)
    );

    // ========================================================================
    //  Write buffers
    // ========================================================================

    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0][9:0]  slot_handle;
    logic [SLOTS-1:0][63:0] slot_data;
    logic [SLOTS-1:0]       slot_pending;
    logic [SLOTS-1:0]       slot_next_set;
    logic [SLOTS-1:0][9:0]  slot_next_link;
    logic [SLOTS-1:0]       slot_previous_set;
    logic [SLOTS-1:0][9:0]  slot_previous_link;
    logic [PATCH_DEPTH-1:0] patch_buffered;

    logic [3:0]             drain_valid;
    logic [3:0][7:0]        drain_address;
    logic [3:0][63:0]       drain_data;
    logic [3:0]             drain_ordered;
    logic [3:0]             drain_grant;
    logic [3:0][2:0]        buffer_count;
    logic [3:0]             refill_valid;

    // Patches of buffered entries
    always_comb begin
        patch_buffered = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_pending[slot]       = 1'b0;
            slot_next_set[slot]      = 1'b0;
            slot_next_link[slot]     = '0;
            slot_previous_set[slot]  = 1'b0;
            slot_previous_link[slot] = '0;
            for (int entry = 0; entry < PATCH_DEPTH; entry++) begin
                if (slot_valid[slot] && patch_valid[entry] && (patch_handle[entry] == slot_handle[slot])) begin
                    patch_buffered[entry] = 1'b1;
                    slot_pending[slot]    = 1'b1;
                    if (patch_next_set[entry]) begin
                        slot_next_set[slot]  = 1'b1;
                        slot_next_link[slot] = patch_next_link[entry];
                    end
                    if (patch_previous_set[entry]) begin
                        slot_previous_set[slot]  = 1'b1;
                        slot_previous_link[slot] = patch_previous_link[entry];
                    end
                end
            end
        end
    end

    logic        refill_pending;
    logic [9:0]  refill_handle;
    logic [63:0] refill_row;

    for (genvar macro = 0; macro < 4; macro++) begin : g_buffer
        localparam int BASE = macro * BUFFER_DEPTH;

        logic [BUFFER_DEPTH-1:0]       valid;
        logic [BUFFER_DEPTH-1:0][7:0]  address;
        logic [BUFFER_DEPTH-1:0][63:0] data;

        cob_pool_buffer #(
            .DEPTH (BUFFER_DEPTH)
        ) u_buffer (
            .clk                 (clk),
            .rst_n               (rst_n),
            .clear               (init_active),
            .write_valid         (write_pending && (write_pending_handle[9:8] == 2'(macro))),
            .write_address       (write_pending_handle[7:0]),
            .write_data          (write_pending_data),
            .refill_valid        (refill_valid[macro]),
            .refill_address      (refill_handle[7:0]),
            .refill_data         (refill_row),
            .drop_valid          (free_valid && (free_handle[9:8] == 2'(macro))),
            .drop_address        (free_handle[7:0]),
            .drain_grant         (drain_grant[macro]),
            .patch_pending       (slot_pending[BASE +: BUFFER_DEPTH]),
            .patch_next_set      (slot_next_set[BASE +: BUFFER_DEPTH]),
            .patch_next_link     (slot_next_link[BASE +: BUFFER_DEPTH]),
            .patch_previous_set  (slot_previous_set[BASE +: BUFFER_DEPTH]),
            .patch_previous_link (slot_previous_link[BASE +: BUFFER_DEPTH]),
            .valid               (valid),
            .address             (address),
            .data                (data),
            .drain_valid         (drain_valid[macro]),
            .drain_address       (drain_address[macro]),
            .drain_data          (drain_data[macro]),
            .drain_ordered       (drain_ordered[macro]),
            .count               (buffer_count[macro])
        );

        for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_slot
            assign slot_valid[BASE + entry]  = valid[entry];
            assign slot_handle[BASE + entry] = {2'(macro), address[entry]};
            assign slot_data[BASE + entry]   = data[entry];
        end
    end

    // ========================================================================
    //  Macro arbitration
    // ========================================================================

    // An order read takes its macro in any cycle. A patch read, which
    // refreshes one entry with its pending links, comes next, and a buffer
    // drain takes a macro that neither uses. A patch read of an entry with a
    // row copy takes no macro at all.
    logic [3:0]             order_read;
    logic [PATCH_DEPTH-1:0] refill_eligible;
    logic                   refill_candidate;
    logic [PATCH_DEPTH-1:0] refill_candidate_entry;
    logic [9:0]             refill_candidate_handle;
    logic                   refill_next_valid;
    logic [PATCH_DEPTH-1:0] refill_next_entry;
    logic [9:0]             refill_next_handle;
    logic                   refill_next_alive;
    logic                   refill_next_keep;
    logic                   refill_issue;
    logic [3:0]             refill_read;
    logic [3:0]             buffer_space;
    logic [3:0]             buffer_reserve;
    logic [3:0][63:0]       ram_rdata;
    logic                   refill_copy_hit;
    logic [63:0]            refill_copy_data;
    logic                   refill_from_copy;
    logic [63:0]            refill_copy_row;

    for (genvar macro = 0; macro < 4; macro++) begin : g_space
        logic [2:0] claimed;

        assign order_read[macro]     = read_valid && (read_handle[9:8] == 2'(macro));
        assign claimed               = buffer_count[macro] + 3'(refill_pending && (refill_handle[9:8] == 2'(macro))) + 3'(write_pending && (write_pending_handle[9:8] == 2'(macro)));
        assign buffer_space[macro]   = claimed <= 3'(BUFFER_DEPTH - 2);
        assign buffer_reserve[macro] = claimed <= 3'(BUFFER_DEPTH - 1);
    end

    // The patch read is chosen a cycle ahead and held until it issues, so
    // that only checks of registers stand before the macro pins. An entry
    // that enters a buffer meanwhile comes from the pending write or the
    // refill in flight, which both checks cover.
    for (genvar entry = 0; entry < PATCH_DEPTH; entry++) begin : g_refill
        assign refill_eligible[entry] = patch_valid[entry] && !patch_buffered[entry] && !(refill_pending && (refill_handle == patch_handle[entry])) && !(write_pending && (write_pending_handle == patch_handle[entry])) && !(refill_next_valid && refill_next_entry[entry]) && buffer_space[patch_handle[entry][9:8]];
    end

    always_comb begin
        refill_candidate        = 1'b0;
        refill_candidate_entry  = '0;
        refill_candidate_handle = '0;
        for (int entry = PATCH_DEPTH - 1; entry >= 0; entry--) begin
            if (refill_eligible[entry]) begin
                refill_candidate        = 1'b1;
                refill_candidate_entry  = '0;
                refill_candidate_entry[entry] = 1'b1;
                refill_candidate_handle = patch_handle[entry];
            end
        end
    end

    assign refill_next_alive = refill_next_valid && (|(refill_next_entry & patch_valid)) && !(write_pending && (write_pending_handle == refill_next_handle)) && !(refill_pending && (refill_handle == refill_next_handle));
    assign refill_issue      = refill_next_alive && buffer_space[refill_next_handle[9:8]] && (refill_copy_hit || !order_read[refill_next_handle[9:8]]);
    assign refill_next_keep  = refill_next_alive && !refill_issue;

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            refill_next_valid <= 1'b0;
        end else begin
            refill_next_valid <= refill_next_keep || refill_candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (!refill_next_keep) begin
            refill_next_entry  <= refill_candidate_entry;
            refill_next_handle <= refill_candidate_handle;
        end
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_ram
        logic        enable;
        logic        write;
        logic [7:0]  ram_address;

        assign refill_read[macro] = refill_issue && !refill_copy_hit && (refill_next_handle[9:8] == 2'(macro));
        assign drain_grant[macro] = drain_valid[macro] && !order_read[macro] && !refill_read[macro];
        assign enable             = order_read[macro] || refill_read[macro] || drain_grant[macro];
        assign write              = drain_grant[macro];

        always_comb begin
            if (order_read[macro]) begin
                ram_address = read_handle[7:0];
            end else if (refill_read[macro]) begin
                ram_address = refill_next_handle[7:0];
            end else begin
                ram_address = drain_address[macro];
            end
        end

        cob_pool_ram u_ram (
            .clk   (clk),
            .ce    (enable),
            .we    (write),
            .addr  (ram_address),
            .wdata (drain_data[macro]),
            .rdata (ram_rdata[macro])
        );
    end

    // ========================================================================
    //  Row copies
    // ========================================================================

    // The rows that orders last wrote to the macros are kept, so that a link
    // patch of one of them, such as the next link of a level's last entry,
    // needs no read of its macro. A copy is dropped once its entry enters a
    // write buffer again, so it always equals the row in the macro.
    localparam int COPIES = 12;

    logic [COPIES-1:0]       copy_valid;
    logic [COPIES-1:0][9:0]  copy_handle;
    logic [COPIES-1:0][63:0] copy_data;
    logic [COPIES-1:0]       copy_drop;
    logic [COPIES-1:0]       copy_take;
    logic [COPIES-1:0]       copy_free;
    logic [COPIES-1:0]       refill_copy_match;
    logic [3:0]              copy_victim;
    logic                    capture_valid;
    logic [9:0]              capture_handle;
    logic [63:0]             capture_data;
    logic                    capture_blocked;

    // The order's row of the lowest macro that drains is taken into a copy a
    // cycle after its drain, which keeps the late drain grant to one flop.
    // An entry that enters a buffer in either cycle, or is freed in the
    // drain's cycle, is not taken.
    logic       capture_macro_valid;
    logic [1:0] capture_macro;
    logic       capture_held;
    logic [9:0] capture_held_handle;
    logic [63:0] capture_held_data;
    logic       capture_held_blocked;
    logic       free_held;
    logic [9:0] free_held_handle;

    always_comb begin
        capture_macro_valid = 1'b0;
        capture_macro       = '0;
        for (int macro = 3; macro >= 0; macro--) begin
            if (drain_valid[macro] && drain_ordered[macro]) begin
                capture_macro_valid = 1'b1;
                capture_macro       = 2'(macro);
            end
        end
    end

    assign capture_valid   = capture_macro_valid && drain_grant[capture_macro];
    assign capture_handle  = {capture_macro, drain_address[capture_macro]};
    assign capture_data    = drain_data[capture_macro];
    assign capture_blocked = (write_pending && (write_pending_handle == capture_handle)) ||
                             (refill_pending && (refill_handle == capture_handle));

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            capture_held <= 1'b0;
            free_held    <= 1'b0;
        end else begin
            capture_held <= capture_valid && !capture_blocked;
            free_held    <= free_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_macro_valid) begin
            capture_held_handle <= capture_handle;
            capture_held_data   <= capture_data;
        end
        free_held_handle <= free_handle;
    end

    assign capture_held_blocked = (write_pending && (write_pending_handle == capture_held_handle)) ||
                                  (refill_pending && (refill_handle == capture_held_handle)) ||
                                  (free_held && (free_held_handle == capture_held_handle));

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy_drop
        assign copy_drop[copy] = copy_valid[copy] &&
                                 ((write_pending && (write_pending_handle == copy_handle[copy])) ||
                                  (refill_pending && (refill_handle == copy_handle[copy])) ||
                                  (free_held && (free_held_handle == copy_handle[copy])));
        assign refill_copy_match[copy] = copy_valid[copy] && (copy_handle[copy] == refill_next_handle);
    end

    // Vacant copy, else the victim in turn
    always_comb begin
        copy_free = '0;
        for (int copy = COPIES - 1; copy >= 0; copy--) begin
            if (!copy_valid[copy]) begin
                copy_free       = '0;
                copy_free[copy] = 1'b1;
            end
        end
        copy_take = '0;
        if (capture_held && !capture_held_blocked) begin
            copy_take = (|copy_free) ? copy_free : COPIES'(1) << copy_victim;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            copy_valid  <= '0;
            copy_victim <= '0;
        end else begin
            for (int copy = 0; copy < COPIES; copy++) begin
                copy_valid[copy] <= copy_take[copy] || (copy_valid[copy] && !copy_drop[copy]);
            end
            if (capture_held && !capture_held_blocked && !(|copy_free)) begin
                copy_victim <= (copy_victim == 4'(COPIES - 1)) ? 4'd0 : copy_victim + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            if (copy_take[copy]) begin
                copy_handle[copy] <= capture_held_handle;
                copy_data[copy]   <= capture_held_data;
            end
        end
    end

    always_comb begin
        refill_copy_hit  = |refill_copy_match;
        refill_copy_data = '0;
        for (int copy = 0; copy < COPIES; copy++) begin
            if (refill_copy_match[copy]) begin
                refill_copy_data = refill_copy_data | copy_data[copy];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refill_issue) begin
            refill_from_copy <= refill_copy_hit;
            refill_copy_row  <= refill_copy_data;
        end
    end

    // ========================================================================
    //  Read returns
    // ========================================================================

    logic [9:0]            read_pending_handle;
    logic [3:0][3:0]       read_macro;
    logic [SLOTS-1:0]      read_slot_match;
    logic [3:0][SLOTS-1:0] read_slot_hit;
    logic [3:0]            read_buffer_hit;
    logic [3:0]            read_write_hit;
    logic                  refill_collision;
    logic [63:0]           read_raw;
    logic [63:0]           read_buffered;
    logic [63:0]           read_newest;
    logic [63:0]           refill_raw;

    // The buffer slot of an order read is found in the cycle of the read, so
    // that only a multiplexer follows the macro output. A refill of the same
    // entry that lands in that cycle keeps its patches pending for the read
    // to apply. A refill itself reads only an entry that is neither buffered
    // nor pending, and none can enter a buffer before it returns.
    assign refill_collision = refill_pending && read_valid && (read_handle == refill_handle);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_read_match
        assign read_slot_match[slot] = slot_handle[slot] == read_handle;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            refill_pending <= 1'b0;
        end else begin
            refill_pending <= refill_issue;
        end
    end

    // The selects of the returned word are held once for each quarter of it,
    // so that each copy drives 16 bits.
    always_ff @(posedge clk) begin
        read_pending_handle <= read_handle;
        refill_handle       <= refill_next_handle;
        for (int quarter = 0; quarter < 4; quarter++) begin
            for (int macro = 0; macro < 4; macro++) begin
                read_macro[quarter][macro] <= read_handle[9:8] == 2'(macro);
            end
            read_slot_hit[quarter]   <= slot_valid & read_slot_match;
            read_buffer_hit[quarter] <= |(slot_valid & read_slot_match);
            read_write_hit[quarter]  <= write_pending && (write_pending_handle == read_handle);
        end
    end

    always_comb begin
        read_raw      = '0;
        read_buffered = '0;
        for (int quarter = 0; quarter < 4; quarter++) begin
            for (int macro = 0; macro < 4; macro++) begin
                if (read_macro[quarter][macro]) begin
                    read_raw[quarter*16 +: 16] = read_raw[quarter*16 +: 16] | ram_rdata[macro][quarter*16 +: 16];
                end
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (read_slot_hit[quarter][slot]) begin
                    read_buffered[quarter*16 +: 16] = read_buffered[quarter*16 +: 16] | slot_data[slot][quarter*16 +: 16];
                end
            end
        end
    end

    assign refill_raw = refill_from_copy ? refill_copy_row : ram_rdata[refill_handle[9:8]];

    always_comb begin
        for (int quarter = 0; quarter < 4; quarter++) begin
            if (read_write_hit[quarter]) begin
                read_newest[quarter*16 +: 16] = write_pending_data[quarter*16 +: 16];
            end else if (read_buffer_hit[quarter]) begin
                read_newest[quarter*16 +: 16] = read_buffered[quarter*16 +: 16];
            end else begin
                read_newest[quarter*16 +: 16] = read_raw[quarter*16 +: 16];
            end
        end
    end

    // Pending links
    always_comb begin
        read_data  = read_newest;
        refill_row = refill_raw;
        for (int entry = 0; entry < PATCH_DEPTH; entry++) begin
            if (patch_valid[entry] && (patch_handle[entry] == read_pending_handle)) begin
                if (patch_next_set[entry]) begin
                    read_data[63:54] = patch_next_link[entry];
                end
                if (patch_previous_set[entry]) begin
                    read_data[53:44] = patch_previous_link[entry];
                end
            end
            if (patch_valid[entry] && (patch_handle[entry] == refill_handle)) begin
                if (patch_next_set[entry]) begin
                    refill_row[63:54] = patch_next_link[entry];
                end
                if (patch_previous_set[entry]) begin
                    refill_row[53:44] = patch_previous_link[entry];
                end
            end
        end
    end

    // A refill of an entry freed in the same cycle still lands. The slot
    // only waits for its drain, because no read of a free entry uses data.
    for (genvar macro = 0; macro < 4; macro++) begin : g_return
        assign refill_valid[macro] = refill_pending && (refill_handle[9:8] == 2'(macro));
    end

    // Retirement
    for (genvar entry = 0; entry < PATCH_DEPTH; entry++) begin : g_retire
        assign patch_retire[entry] = patch_buffered[entry] || (refill_pending && !refill_collision && (patch_handle[entry] == refill_handle));
    end

    // Room for one more order
    assign ready = (&buffer_reserve) && patch_room;

endmodule
