// ============================================================================
//  cob_report_stage.sv  Report and top-of-book output queues
// ============================================================================

module cob_report_stage
    import cob_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_active,
    input  logic         rpt_push,
    input  logic [127:0] rpt_word,
    output logic [3:0]   rpt_free,
    input  logic         tob_push,
    input  logic [63:0]  tob_word,
    output logic [3:0]   tob_free,
    output logic         rpt_valid_q,
    input  logic         rpt_ready,
    output logic [127:0] rpt_data,
    output logic         tob_valid_q,
    output logic [63:0]  tob_data,
    input  logic         tob_credit,
    output logic [3:0]   credit_count,
    output logic         credit_error
);

    localparam int DEPTH = 8;

    // ========================================================================
    //  Report queue
    // ========================================================================

    logic [127:0]     rpt_entry [DEPTH];
    logic [2:0]       rpt_write_ptr;
    logic [2:0]       rpt_read_ptr;
    logic [DEPTH-1:0] rpt_entry_clk;
    logic             rpt_waiting;
    logic             rpt_pop;

    // A fill leaves the engine with the resting order's stored tag, which
    // is its client tag XOR the key of the filled level. The key is taken
    // off here, from the word's own signature and price, to keep it off the
    // pool's read path.
    logic [127:0] rpt_word_client;

    always_comb begin
        rpt_word_client = rpt_word;
        if (rpt_word[3:0] == KIND_FILL) begin
            rpt_word_client[127:104] = rpt_word[127:104] ^ level_key(rpt_word[23:16], rpt_word[49:26]);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_rpt_entry
        cob_clock_gate u_gate (
            .clk         (clk),
            .enable      (rpt_push && rpt_write_ptr == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (rpt_entry_clk[i])
        );

        logic [127:0] word;

        always_ff @(posedge rpt_entry_clk[i]) begin
            word <= rpt_word_client;
        end

        assign rpt_entry[i] = word;
    end

    // Queue is empty exactly when all eight entries are free
    assign rpt_waiting = !rpt_free[3];

    // rpt_ready is used in the cycle it arrives, so one word leaves on every
    // edge at which it is high. Only the load enable and the pointer depend
    // on it, and both choose between values prepared from registers.
    assign rpt_pop = rpt_waiting && (!rpt_valid_q || rpt_ready);

    // Pointers and free count
    logic [3:0] rpt_free_held;
    logic [3:0] rpt_free_popped;

    assign rpt_free_held   = rpt_push ? rpt_free - 4'd1 : rpt_free;
    assign rpt_free_popped = rpt_push ? rpt_free : rpt_free + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_write_ptr <= 3'd0;
            rpt_read_ptr  <= 3'd0;
            rpt_free      <= 4'(DEPTH);
        end else begin
            if (rpt_push) begin
                rpt_write_ptr <= rpt_write_ptr + 3'd1;
            end
            if (rpt_pop) begin
                rpt_read_ptr <= rpt_read_ptr + 3'd1;
                rpt_free     <= rpt_free_popped;
            end else begin
                rpt_free     <= rpt_free_held;
            end
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid_q <= 1'b0;
        end else if (rpt_pop) begin
            rpt_valid_q <= 1'b1;
        end else if (rpt_ready) begin
            rpt_valid_q <= 1'b0;
        end
    end

    // rpt_ready reaches the 128 data flops through one clock gate rather
    // than a load enable on each, which keeps its fan-out at one. The gate
    // also opens in reset, so the port is cleared and never unknown.
    logic rpt_data_clk;

    cob_clock_gate u_rpt_data_gate (
        .clk         (clk),
        .enable      (rpt_pop || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rpt_data_clk)
    );

    always_ff @(posedge rpt_data_clk) begin
        if (!rst_n) begin
            rpt_data <= 128'd0;
        end else begin
            rpt_data <= rpt_entry[rpt_read_ptr];
        end
    end

    // ========================================================================
    //  Top-of-book queue
    // ========================================================================

    logic [63:0]      tob_entry [DEPTH];
    logic [2:0]       tob_write_ptr;
    logic [2:0]       tob_read_ptr;
    logic [DEPTH-1:0] tob_entry_clk;
    logic             tob_send;

    for (genvar i = 0; i < DEPTH; i++) begin : g_tob_entry
        cob_clock_gate u_gate (
            .clk         (clk),
            .enable      (tob_push && tob_write_ptr == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (tob_entry_clk[i])
        );

        logic [63:0] word;

        always_ff @(posedge tob_entry_clk[i]) begin
            word <= tob_word;
        end

        assign tob_entry[i] = word;
    end

    // One word a cycle while a credit is held
    assign tob_send = !tob_free[3] && credit_count != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tob_write_ptr <= 3'd0;
            tob_read_ptr  <= 3'd0;
            tob_free      <= 4'(DEPTH);
        end else begin
            if (tob_push) begin
                tob_write_ptr <= tob_write_ptr + 3'd1;
            end
            if (tob_send) begin
                tob_read_ptr <= tob_read_ptr + 3'd1;
            end
            case ({tob_push, tob_send})
                2'b10:   tob_free <= tob_free - 4'd1;
                2'b01:   tob_free <= tob_free + 4'd1;
                default: tob_free <= tob_free;
            endcase
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tob_valid_q <= 1'b0;
        end else begin
            tob_valid_q <= tob_send;
        end
    end

    logic tob_data_clk;

    cob_clock_gate u_tob_data_gate (
        .clk         (clk),
        .enable      (tob_send || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tob_data_clk)
    );

    always_ff @(posedge tob_data_clk) begin
        if (!rst_n) begin
            tob_data <= 64'd0;
        end else begin
            tob_data <= tob_entry[tob_read_ptr];
        end
    end

    // ========================================================================
    //  Top-of-book credits
    // ========================================================================

    logic credit_q;
    logic credit_ignore_q;
    logic credit_in;
    logic credit_full;

    // The port lands in a register before any logic. Its qualifier is the
    // reset and sweep state of the same cycle, registered alongside, so a
    // credit returned in the last cycle of the sweep is still ignored.
    always_ff @(posedge clk) begin
        credit_q <= tob_credit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_ignore_q <= 1'b1;
        end else begin
            credit_ignore_q <= init_active;
        end
    end

    assign credit_in   = credit_q && !credit_ignore_q;
    assign credit_full = credit_count == 4'(DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 4'(DEPTH);
            credit_error <= 1'b0;
        end else begin
            credit_error <= credit_in && !tob_send && credit_full;
            case ({credit_in, tob_send})
                2'b10:   credit_count <= credit_full ? credit_count : credit_count + 4'd1;
                2'b01:   credit_count <= credit_count - 4'd1;
                default: credit_count <= credit_count;
            endcase
        end
    end

    // ========================================================================
    //  Queue bounds
    // ========================================================================

    rpt_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(rpt_push && rpt_free == 4'd0 && !rpt_pop));

    tob_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(tob_push && tob_free == 4'd0 && !tob_send));

endmodule
