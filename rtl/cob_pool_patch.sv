// ============================================================================
//  cob_pool_patch.sv  Pending link patches of pool entries
// ============================================================================

module cob_pool_patch #(
    parameter int DEPTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  next_valid,
    input  logic [9:0]            next_handle,
    input  logic [9:0]            next_value,
    input  logic                  previous_valid,
    input  logic [9:0]            previous_handle,
    input  logic [9:0]            previous_value,
    input  logic                  drop_valid,
    input  logic [9:0]            drop_handle,
    input  logic [DEPTH-1:0]      retire,
    output logic [DEPTH-1:0]      valid,
    output logic [DEPTH-1:0][9:0] handle,
    output logic [DEPTH-1:0]      next_set,
    output logic [DEPTH-1:0][9:0] next_link,
    output logic [DEPTH-1:0]      previous_set,
    output logic [DEPTH-1:0][9:0] previous_link,
    output logic [3:0]            vacant_count
);

    logic [DEPTH-1:0] next_hit;
    logic [DEPTH-1:0] previous_hit;
    logic [DEPTH-1:0] next_new;
    logic [DEPTH-1:0] previous_new;
    logic [DEPTH-1:0] drop;
    logic [DEPTH-1:0] vacant;
    logic [DEPTH-1:0] first_vacant;
    logic [DEPTH-1:0] second_vacant;
    logic             next_allocates;
    logic             previous_allocates;

    assign valid  = next_set | previous_set;
    assign vacant = ~valid;

    // Merge by handle
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
        assign next_hit[entry]     = next_valid && valid[entry] && (handle[entry] == next_handle);
        assign previous_hit[entry] = previous_valid && valid[entry] && (handle[entry] == previous_handle);
        assign drop[entry]         = drop_valid && valid[entry] && (handle[entry] == drop_handle);
    end

    assign next_allocates     = next_valid && !(|next_hit);
    assign previous_allocates = previous_valid && !(|previous_hit);

    // First two vacant entries
    always_comb begin
        first_vacant  = '0;
        second_vacant = '0;
        for (int entry = DEPTH - 1; entry >= 0; entry--) begin
            if (vacant[entry]) begin
                second_vacant = first_vacant;
                first_vacant  = '0;
                first_vacant[entry] = 1'b1;
            end
        end
    end

    assign next_new     = next_allocates ? first_vacant : '0;
    assign previous_new = previous_allocates ? (next_allocates ? second_vacant : first_vacant) : '0;

    // A field set in the cycle of its retirement survives, because the row
    // that retires it was read before the new value existed.
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            next_set     <= '0;
            previous_set <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                next_set[entry]     <= next_hit[entry] || next_new[entry] || (next_set[entry] && !retire[entry] && !drop[entry]);
                previous_set[entry] <= previous_hit[entry] || previous_new[entry] || (previous_set[entry] && !retire[entry] && !drop[entry]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (next_new[entry]) begin
                handle[entry] <= next_handle;
            end else if (previous_new[entry]) begin
                handle[entry] <= previous_handle;
            end
            if (next_hit[entry] || next_new[entry]) begin
                next_link[entry] <= next_value;
            end
            if (previous_hit[entry] || previous_new[entry]) begin
                previous_link[entry] <= previous_value;
            end
        end
    end

    // Vacant entries
    always_comb begin
        vacant_count = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            vacant_count = vacant_count + 4'(vacant[entry]);
        end
    end

endmodule
