// ============================================================================
//  cob_engine_queue.sv  Four-entry input queue of the level engine
// ============================================================================

module cob_engine_queue
    import cob_pkg::*;
(
    input  logic   clk,
    input  logic   rst_n,
    input  logic   push_valid,
    input  order_t push_order,
    input  logic   pop,
    output logic   head_valid,
    output order_t head_order
);

    order_t     entries [4];
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic [2:0] count;

    // Pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(push_valid) - 3'(pop);
        end
    end

    // Storage
    always_ff @(posedge clk) begin
        if (push_valid) begin
            entries[write_pointer] <= push_order;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_order = entries[read_pointer];

endmodule
