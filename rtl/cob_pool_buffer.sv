// ============================================================================
//  cob_pool_buffer.sv  Write buffer of one pool macro
// ============================================================================

module cob_pool_buffer #(
    parameter int DEPTH = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   clear,
    input  logic                   write_valid,
    input  logic [7:0]             write_address,
    input  logic [63:0]            write_data,
    input  logic                   refill_valid,
    input  logic [7:0]             refill_address,
    input  logic [63:0]            refill_data,
    input  logic                   drop_valid,
    input  logic [7:0]             drop_address,
    input  logic                   drain_grant,
    input  logic [DEPTH-1:0]       patch_pending,
    input  logic [DEPTH-1:0]       patch_next_set,
    input  logic [DEPTH-1:0][9:0]  patch_next_link,
    input  logic [DEPTH-1:0]       patch_previous_set,
    input  logic [DEPTH-1:0][9:0]  patch_previous_link,
    output logic [DEPTH-1:0]       valid,
    output logic [DEPTH-1:0][7:0]  address,
    output logic [DEPTH-1:0][63:0] data,
    output logic                   drain_valid,
    output logic [7:0]             drain_address,
    output logic [63:0]            drain_data,
    output logic                   drain_ordered,
    output logic [2:0]             count
);

    logic [DEPTH-1:0] write_hit;
    logic [DEPTH-1:0] refill_hit;
    logic [DEPTH-1:0] write_new;
    logic [DEPTH-1:0] refill_new;
    logic [DEPTH-1:0] drop;
    logic [DEPTH-1:0] drain;
    logic [DEPTH-1:0] first_vacant;
    logic [DEPTH-1:0] second_vacant;
    logic [DEPTH-1:0] first_valid;
    logic [DEPTH-1:0] ordered;
    logic             write_allocates;
    logic             refill_allocates;
    logic             refill_accepted;

    // A refill of the entry that the order writes in the same cycle is
    // older than that write and is dropped.
    assign refill_accepted = refill_valid && !(write_valid && (write_address == refill_address));

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
        assign write_hit[entry]  = write_valid && valid[entry] && (address[entry] == write_address);
        assign refill_hit[entry] = refill_accepted && valid[entry] && (address[entry] == refill_address);
        assign drop[entry]       = drop_valid && valid[entry] && (address[entry] == drop_address);
    end

    assign write_allocates  = write_valid && !(|write_hit);
    assign refill_allocates = refill_accepted && !(|refill_hit);

    // Vacant entries and the next to drain
    always_comb begin
        first_vacant  = '0;
        second_vacant = '0;
        first_valid   = '0;
        for (int entry = DEPTH - 1; entry >= 0; entry--) begin
            if (!valid[entry]) begin
                second_vacant = first_vacant;
                first_vacant  = '0;
                first_vacant[entry] = 1'b1;
            end else begin
                first_valid = '0;
                first_valid[entry] = 1'b1;
            end
        end
    end

    assign write_new  = write_allocates ? first_vacant : '0;
    assign refill_new = refill_allocates ? (write_allocates ? second_vacant : first_vacant) : '0;
    assign drain      = drain_grant ? first_valid : '0;

    // The first valid slot is chosen from the valid bits alone, so the macro's
    // data comes through an early select. A slot whose patch is applied in
    // this cycle waits, and drains in the next.
    always_comb begin
        drain_valid   = |(first_valid & ~patch_pending);
        drain_address = '0;
        drain_data    = '0;
        drain_ordered = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (first_valid[entry]) begin
                drain_address = address[entry];
                drain_data    = data[entry];
                drain_ordered = ordered[entry];
            end
        end
    end

    // Entries
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            valid <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                valid[entry] <= write_hit[entry] || write_new[entry] || refill_hit[entry] || refill_new[entry] || (valid[entry] && !drain[entry] && !drop[entry]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (write_hit[entry] || write_new[entry]) begin
                data[entry] <= write_data;
            end else if (refill_hit[entry] || refill_new[entry]) begin
                data[entry] <= refill_data;
            end else begin
                if (patch_next_set[entry]) begin
                    data[entry][63:54] <= patch_next_link[entry];
                end
                if (patch_previous_set[entry]) begin
                    data[entry][53:44] <= patch_previous_link[entry];
                end
            end
            if (write_new[entry]) begin
                address[entry] <= write_address;
            end else if (refill_new[entry]) begin
                address[entry] <= refill_address;
            end
            if (write_hit[entry] || write_new[entry]) begin
                ordered[entry] <= 1'b1;
            end else if (refill_hit[entry] || refill_new[entry]) begin
                ordered[entry] <= 1'b0;
            end
        end
    end

    // Occupancy
    always_comb begin
        count = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            count = count + 3'(valid[entry]);
        end
    end

endmodule
