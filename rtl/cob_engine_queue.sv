// ============================================================================
//  cob_engine_queue.sv  Input queue and held order of the engine
// ============================================================================

module cob_engine_queue
    import cob_pkg::*;
(
    input  logic   clk,
    input  logic   rst_n,
    input  logic   push_valid,
    input  order_t push_order,
    input  logic   take,
    output logic   head_valid,
    output order_t head_order,
    output logic   credit
);

    order_t     entries [4];
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic [2:0] count;
    logic       queue_valid;
    logic       hold_valid;
    order_t     hold_order;
    logic       hold_free;
    logic       bypass;
    logic       pop;
    logic       push_to_hold;
    logic       push_to_queue;

    // An order that meets the engine in a write cycle waits in the hold
    // register, which returns its credit on arrival, so that the wait does
    // not lengthen the input stage's credit loop. The queue fills only while
    // the hold register is full, so the port is the only other source.
    assign queue_valid   = count != 3'd0;
    assign head_valid    = hold_valid || push_valid;
    assign head_order    = hold_valid ? hold_order : push_order;
    assign bypass        = take && !hold_valid;
    assign hold_free     = !hold_valid || take;
    assign pop           = hold_free && queue_valid;
    assign push_to_hold  = push_valid && !bypass && hold_free && !queue_valid;
    assign push_to_queue = push_valid && !bypass && !push_to_hold;
    assign credit        = pop || bypass || push_to_hold;

    // Hold register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (hold_free) begin
            hold_valid <= queue_valid || push_to_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            hold_order <= entries[read_pointer];
        end else if (push_to_hold) begin
            hold_order <= push_order;
        end
    end

    // Queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (push_to_queue) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(push_to_queue) - 3'(pop);
        end
    end

    // Queue storage
    always_ff @(posedge clk) begin
        if (push_to_queue) begin
            entries[write_pointer] <= push_order;
        end
    end

endmodule
