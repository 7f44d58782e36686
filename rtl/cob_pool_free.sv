// ============================================================================
//  cob_pool_free.sv  Free register of the order pool
// ============================================================================

module cob_pool_free (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            init_active,
    input  logic            hold,
    input  logic            free_valid,
    input  logic [9:0]      free_handle,
    input  logic            alloc_valid,
    input  logic [9:0]      alloc_handle,
    input  logic [9:0]      live_handle,
    output logic            live,
    output logic [3:0]      found,
    output logic [3:0][7:0] address
);

    logic [1023:0] free_bits;
    logic [1023:0] free_view;

    // Lowest set bit, as a tree of groups of four
    function automatic logic [2:0] lowest_of_4(input logic [3:0] bits);
        logic [2:0] result;
        result[2] = |bits;
        result[1] = !bits[0] && !bits[1];
        result[0] = !bits[0] && (bits[1] || !bits[2]);
        return result;
    endfunction

    function automatic logic [4:0] lowest_of_16(input logic [15:0] bits);
        logic [3:0]      group_found;
        logic [3:0][1:0] group_low;
        logic [2:0]      inner;
        logic [2:0]      group;
        for (int index = 0; index < 4; index++) begin
            inner              = lowest_of_4(bits[index*4 +: 4]);
            group_found[index] = inner[2];
            group_low[index]   = inner[1:0];
        end
        group = lowest_of_4(group_found);
        return {group[2], group[1:0], group_low[group[1:0]]};
    endfunction

    function automatic logic [8:0] lowest_of_256(input logic [255:0] bits);
        logic [15:0]      group_found;
        logic [15:0][3:0] group_low;
        logic [4:0]       group;
        logic [4:0]       inner;
        for (int index = 0; index < 16; index++) begin
            inner              = lowest_of_16(bits[index*16 +: 16]);
            group_found[index] = inner[4];
            group_low[index]   = inner[3:0];
        end
        group = lowest_of_16(group_found);
        return {group[4], group[3:0], group_low[group[3:0]]};
    endfunction

    // ========================================================================
    //  Requests
    // ========================================================================

    // Requests come late in the update cycle, so they are registered before
    // they reach the 1,024 bits. Every read below goes through the view, in
    // which the registered requests already stand.
    // Each request is held as two one-hot halves of its handle, so that a
    // bit of the view needs one gate to find it.
    logic        free_pending;
    logic [9:0]  free_pending_handle;
    logic [31:0] free_pending_group;
    logic [31:0] free_pending_member;
    logic        alloc_pending;
    logic [9:0]  alloc_pending_handle;
    logic [31:0] alloc_pending_group;
    logic [31:0] alloc_pending_member;

    always_ff @(posedge clk) begin
        if (!rst_n || init_active) begin
            free_pending        <= 1'b0;
            free_pending_group  <= '0;
            alloc_pending       <= 1'b0;
            alloc_pending_group <= '0;
        end else begin
            free_pending        <= free_valid;
            free_pending_group  <= free_valid ? 32'(1) << free_handle[9:5] : '0;
            alloc_pending       <= alloc_valid;
            alloc_pending_group <= alloc_valid ? 32'(1) << alloc_handle[9:5] : '0;
        end
    end

    always_ff @(posedge clk) begin
        free_pending_handle  <= free_handle;
        free_pending_member  <= 32'(1) << free_handle[4:0];
        alloc_pending_handle <= alloc_handle;
        alloc_pending_member <= 32'(1) << alloc_handle[4:0];
    end

    always_comb begin
        for (int index = 0; index < 1024; index++) begin
            if (free_pending_group[index/32] && free_pending_member[index%32]) begin
                free_view[index] = 1'b1;
            end else if (alloc_pending_group[index/32] && alloc_pending_member[index%32]) begin
                free_view[index] = 1'b0;
            end else begin
                free_view[index] = free_bits[index];
            end
        end
    end

    // Free bits
    always_ff @(posedge clk) begin
        if (init_active) begin
            free_bits <= '1;
        end else begin
            free_bits <= free_view;
        end
    end

    // ========================================================================
    //  Lowest free entry of each macro
    // ========================================================================

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        logic [8:0] lowest;

        assign lowest = lowest_of_256(free_view[macro*256 +: 256]);

        always_ff @(posedge clk) begin
            if (!hold) begin
                found[macro]   <= lowest[8];
                address[macro] <= lowest[7:0];
            end
        end
    end

    // ========================================================================
    //  Live entry
    // ========================================================================

    // The handle stands for at least a cycle before its answer is taken, so
    // its group of 32 bits is registered first. Requests of the last cycle
    // are not in that group yet and are applied on top.
    logic [31:0] live_group;
    logic        live_group_free;

    always_ff @(posedge clk) begin
        live_group <= free_view[live_handle[9:5]*32 +: 32];
    end

    always_comb begin
        if (free_pending && (free_pending_handle == live_handle)) begin
            live_group_free = 1'b1;
        end else if (alloc_pending && (alloc_pending_handle == live_handle)) begin
            live_group_free = 1'b0;
        end else begin
            live_group_free = live_group[live_handle[4:0]];
        end
    end

    assign live = !live_group_free;

endmodule
