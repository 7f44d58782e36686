// ============================================================================
//  cob_control.sv  Control port, register map and directory clear
// ============================================================================

module cob_control
    import cob_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_active,
    input  logic [7:5]  init_addr,
    input  logic        ord_ready_q,
    input  logic        accepted,
    input  logic        drained,
    input  logic        idle,
    input  logic        rpt_valid_q,
    input  logic        rpt_ready,
    input  logic [7:0]  rpt_head,
    input  logic [3:0]  credit_count,
    input  logic        credit_error,
    output logic        intake_enable,
    output logic        cancel_only,
    output logic        clear_apply,

    input  logic        ctl_clk,
    input  logic        ctl_rst_n,
    input  logic        ctl_req,
    input  logic        ctl_we,
    // Byte offset and unwritable data bits are unused
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] ctl_addr,
    input  logic [31:0] ctl_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        ctl_ack_q,
    output logic [31:0] ctl_rdata
);

    // Word addresses
    localparam logic [9:0]  INDEX_ID      = 10'h000;
    localparam logic [9:0]  INDEX_ENABLE  = 10'h001;
    localparam logic [9:0]  INDEX_CONTROL = 10'h002;
    localparam logic [9:0]  INDEX_STATUS  = 10'h003;
    localparam logic [9:0]  INDEX_CREDITS = 10'h004;
    localparam logic [9:0]  INDEX_ORDERS  = 10'h005;
    localparam logic [9:0]  INDEX_MODE    = 10'h006;
    localparam logic [9:0]  INDEX_REPORTS = 10'h008;
    localparam logic [9:0]  INDEX_REJECTS = 10'h010;

    localparam logic [31:0] SLICE_ID      = 32'h434F_4202;

    // ========================================================================
    //  Request crossing
    // ========================================================================

    logic        request;
    logic        request_sync;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        hold_off;
    logic        access_start;
    logic        access_pending;
    logic        access_we;
    logic [9:0]  access_index;
    logic        access_bit0;
    logic        access_bit2;
    logic        held_we;
    logic [9:0]  held_index;
    logic        held_bit0;
    logic        held_bit2;

    cob_control_port u_port (
        .ctl_clk    (ctl_clk),
        .ctl_rst_n  (ctl_rst_n),
        .ctl_req    (ctl_req),
        .ctl_we     (ctl_we),
        .ctl_index  (ctl_addr[11:2]),
        .ctl_bit0   (ctl_wdata[0]),
        .ctl_bit2   (ctl_wdata[2]),
        .core_ack   (core_ack),
        .core_rdata (core_rdata),
        .request    (request),
        .held_we    (held_we),
        .held_index (held_index),
        .held_bit0  (held_bit0),
        .held_bit2  (held_bit2),
        .ctl_ack_q  (ctl_ack_q),
        .ctl_rdata  (ctl_rdata)
    );

    cob_sync u_request_sync (
        .clk  (clk),
        .din  (request),
        .dout (request_sync)
    );

    // Hold-off after a core reset
    // An acknowledge that a core reset cut short may still reach the control
    // clock and withdraw its request up to about two control cycles later.
    // Accesses wait for the first 32 cycles of the sweep, so a delivered
    // request is not performed again and its read data does not move while
    // it is captured.
    assign hold_off     = init_active && init_addr[7:5] == 3'd0;
    assign access_start = request_sync && !core_ack && !access_pending && !hold_off;

    // The control clock's copies of address, direction and data are steady
    // while the request is high, so they are taken without a synchronizer.
    // Only the written bits that some register uses are kept.
    always_ff @(posedge clk) begin
        if (access_start) begin
            access_we    <= held_we;
            access_index <= held_index;
            access_bit0  <= held_bit0;
            access_bit2  <= held_bit2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            core_ack       <= 1'b0;
        end else begin
            access_pending <= access_start;
            if (access_pending) begin
                core_ack <= 1'b1;
            end else if (!request_sync) begin
                core_ack <= 1'b0;
            end
        end
    end

    // ========================================================================
    //  Registers
    // ========================================================================

    logic        enable;
    logic        mode_cancel_only;
    logic        clear_pending;
    logic        credit_error_sticky;
    logic        write_access;
    logic        write_enable;
    logic        write_mode;
    logic        write_control;
    logic        write_status;

    assign write_access  = access_pending && access_we;
    assign write_enable  = write_access && access_index == INDEX_ENABLE;
    assign write_mode    = write_access && access_index == INDEX_MODE;
    assign write_control = write_access && access_index == INDEX_CONTROL && access_bit0;
    assign write_status  = write_access && access_index == INDEX_STATUS && access_bit2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable              <= 1'b1;
            clear_pending       <= 1'b0;
            credit_error_sticky <= 1'b0;
        end else begin
            if (write_enable) begin
                enable <= access_bit0;
            end

            if (write_control) begin
                clear_pending <= 1'b1;
            end else if (clear_apply) begin
                clear_pending <= 1'b0;
            end

            // A new error wins over a clear in the same cycle
            if (credit_error) begin
                credit_error_sticky <= 1'b1;
            end else if (write_status) begin
                credit_error_sticky <= 1'b0;
            end
        end
    end

    assign intake_enable = enable && !init_active && !clear_pending;

    // Cancel-only mode
    // Only a core reset clears it, so that the control reset of a host
    // restart does not resume trading.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode_cancel_only <= 1'b0;
        end else if (write_mode) begin
            mode_cancel_only <= access_bit0;
        end
    end

    assign cancel_only = mode_cancel_only;

    // ========================================================================
    //  Directory clear
    // ========================================================================

    logic quiet;
    logic quiet_q;

    // Quiet for two cycles with ord_ready low, so that a word accepted just
    // before intake stopped has reached the drained flag.
    assign quiet = clear_pending && !ord_ready_q && drained && idle && !init_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_q     <= 1'b0;
            clear_apply <= 1'b0;
        end else begin
            quiet_q     <= quiet;
            clear_apply <= quiet && quiet_q && !clear_apply;
        end
    end

    // ========================================================================
    //  Counters
    // ========================================================================

    logic        transfer_q;
    logic [3:0]  transfer_kind;
    logic [3:0]  transfer_reason;
    logic [31:0] order_count;
    logic [31:0] report_count [1:5];
    logic [31:0] reject_count [1:11];

    // Transfer register
    // rpt_ready arrives late, so the transfer and its kind are registered
    // and counted one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transfer_q <= 1'b0;
        end else begin
            transfer_q <= rpt_valid_q && rpt_ready;
        end
    end

    always_ff @(posedge clk) begin
        transfer_kind   <= rpt_head[3:0];
        transfer_reason <= rpt_head[7:4];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_count <= 32'd0;
        end else if (accepted) begin
            order_count <= order_count + 32'd1;
        end
    end

    for (genvar k = 1; k <= 5; k++) begin : g_report_count
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                report_count[k] <= 32'd0;
            end else if (transfer_q && transfer_kind == 4'(k)) begin
                report_count[k] <= report_count[k] + 32'd1;
            end
        end
    end

    for (genvar r = 1; r <= 11; r++) begin : g_reject_count
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reject_count[r] <= 32'd0;
            end else if (transfer_q && transfer_kind == KIND_REJECT && transfer_reason == 4'(r)) begin
                reject_count[r] <= reject_count[r] + 32'd1;
            end
        end
    end

    // ========================================================================
    //  Read data
    // ========================================================================

    logic [31:0] read_value;

    always_comb begin
        case (access_index)
            INDEX_ID:      read_value = SLICE_ID;
            INDEX_ENABLE:  read_value = {31'd0, enable};
            INDEX_STATUS:  read_value = {29'd0, credit_error_sticky, clear_pending, init_active};
            INDEX_CREDITS: read_value = {28'd0, credit_count};
            INDEX_ORDERS:  read_value = order_count;
            INDEX_MODE:    read_value = {31'd0, mode_cancel_only};
            default:       read_value = 32'd0;
        endcase

        for (int k = 1; k <= 5; k++) begin
            if (access_index == INDEX_REPORTS + 10'(k)) begin
                read_value = report_count[k];
            end
        end

        for (int r = 1; r <= 11; r++) begin
            if (access_index == INDEX_REJECTS + 10'(r)) begin
                read_value = reject_count[r];
            end
        end
    end

    // Kept through a core reset, because the control clock may be capturing
    // it while the reset begins.
    always_ff @(posedge clk) begin
        if (access_pending) begin
            core_rdata <= access_we ? 32'd0 : read_value;
        end
    end

endmodule
