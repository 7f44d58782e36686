// ============================================================================
//  cob_pool_free.sv  Free register of the order pool
// ============================================================================

module cob_pool_free (
    input  logic            clk,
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

    // Lowest set bit
    function automatic logic [4:0] lowest_of_16(input logic [15:0] bits);
        logic [4:0] result;
        result = 5'd0;
        for (int index = 15; index >= 0; index--) begin
            if (bits[index]) begin
                result = {1'b1, 4'(index)};
            end
        end
        return result;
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

    // Free bits
    always_ff @(posedge clk) begin
        for (int index = 0; index < 1024; index++) begin
            if (init_active) begin
                free_bits[index] <= 1'b1;
            end else if (free_valid && (free_handle == 10'(index))) begin
                free_bits[index] <= 1'b1;
            end else if (alloc_valid && (alloc_handle == 10'(index))) begin
                free_bits[index] <= 1'b0;
            end
        end
    end

    // Lowest free entry of each macro
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        logic [8:0] lowest;

        assign lowest = lowest_of_256(free_bits[macro*256 +: 256]);

        always_ff @(posedge clk) begin
            if (!hold) begin
                found[macro]   <= lowest[8];
                address[macro] <= lowest[7:0];
            end
        end
    end

    assign live = !free_bits[live_handle];

endmodule
