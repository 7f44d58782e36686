// ============================================================================
//  cob_input_stage.sv  Order skid buffer and issue pacing
// ============================================================================

module cob_input_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ord_valid,
    output logic         ord_ready_q,
    input  logic [255:0] ord_data,
    input  logic         intake_enable,
    input  logic         order_credit,
    output logic         issue_valid,
    output logic [255:0] issue_word,
    output logic [7:0]   issue_seq,
    output logic         accepted,
    output logic         drained
);

    // Engine input queue depth
    localparam logic [2:0] CREDITS = 3'd4;

    logic [1:0]   slot_full;
    logic [1:0]   slot_full_next;
    logic         write_slot;
    logic         read_slot;
    logic         ratio_slot;
    logic         leg_slot;
    logic [1:0]   slot_clk;
    logic [255:0] slot_word [2];
    logic         push;
    logic         pop;
    logic         issue_phase;
    logic [2:0]   credits;
    logic [7:0]   sequence_number;

    // ========================================================================
    //  Skid buffer
    // ========================================================================

    assign push = ord_valid & ord_ready_q;

    // Slot banks
    // The write slot loads in every cycle of a registered ready, word or not,
    // so the port reaches the bank flops with no logic. That slot is always
    // empty while ready is high.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        cob_clock_gate u_gate (
            .clk         (clk),
            .enable      (ord_ready_q & (write_slot == 1'(slot))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[slot])
        );

        logic [255:0] word;

        always_ff @(posedge slot_clk[slot]) begin
            word <= ord_data;
        end

        assign slot_word[slot] = word;

        always_comb begin
            slot_full_next[slot] = slot_full[slot];
            if (push && write_slot == 1'(slot)) begin
                slot_full_next[slot] = 1'b1;
            end else if (pop && read_slot == 1'(slot)) begin
                slot_full_next[slot] = 1'b0;
            end
        end
    end

    // Slot state and ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full   <= 2'b00;
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            ratio_slot  <= 1'b0;
            leg_slot    <= 1'b0;
            ord_ready_q <= 1'b0;
            accepted    <= 1'b0;
        end else begin
            slot_full   <= slot_full_next;
            write_slot  <= write_slot ^ push;
            read_slot   <= read_slot ^ pop;
            ratio_slot  <= ratio_slot ^ pop;
            leg_slot    <= leg_slot ^ pop;
            ord_ready_q <= intake_enable & ~&slot_full_next;
            accepted    <= push;
        end
    end

    // ========================================================================
    //  Issue
    // ========================================================================

    // Issue pacing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_phase <= 1'b0;
        end else begin
            issue_phase <= ~issue_phase;
        end
    end

    assign pop         = slot_full[read_slot] & (credits != 3'd0) & issue_phase;
    assign issue_valid = pop;
    assign issue_seq   = sequence_number;

    // Issued word
    // The leg fields take two copies of the read slot, registers that load as
    // read_slot does: one for the leg count and the ratios, where the
    // canonicalizer's ratio divisor starts, and one for the instruments and
    // sides, where its leg sort starts. A single select of 256 multiplexers
    // would add two buffer stages to both paths.
    always_comb begin
        issue_word        = slot_word[read_slot];
        issue_word[111:4] = slot_word[leg_slot][111:4];
        issue_word[3:2]   = slot_word[ratio_slot][3:2];
        for (int leg = 0; leg < 4; leg++) begin
            issue_word[27*leg + 24 +: 6] = slot_word[ratio_slot][27*leg + 24 +: 6];
        end
    end

    // Sequence number
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sequence_number <= 8'd0;
        end else if (pop) begin
            sequence_number <= sequence_number + 8'd1;
        end
    end

    // Engine credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else if (pop && !order_credit) begin
            credits <= credits - 3'd1;
        end else if (order_credit && !pop) begin
            credits <= credits + 3'd1;
        end
    end

    credit_limit : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(order_credit && !pop && credits == CREDITS)
    );

    // Drained
    // A ready that is already registered can still take a word at the edge
    // after intake_enable falls, so drained also waits for it to drop.
    assign drained = (slot_full == 2'b00) & (credits == CREDITS) & ~ord_ready_q;

endmodule
