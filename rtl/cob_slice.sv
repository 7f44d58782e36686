// ============================================================================
//  cob_slice.sv  Complex-order book slice top
// ============================================================================

module cob_slice
    import cob_pkg::*;
#(
    parameter int LEVELS = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         ord_valid,
    output logic         ord_ready,
    input  logic [255:0] ord_data,

    output logic         rpt_valid,
    input  logic         rpt_ready,
    output logic [127:0] rpt_data,

    output logic         tob_valid,
    output logic [63:0]  tob_data,
    input  logic         tob_credit,

    input  logic         ctl_clk,
    input  logic         ctl_rst_n,
    input  logic         ctl_req,
    input  logic         ctl_we,
    input  logic [11:0]  ctl_addr,
    input  logic [31:0]  ctl_wdata,
    output logic         ctl_ack,
    output logic [31:0]  ctl_rdata,

    input  logic         scan_en,
    input  logic         scan_mode,
    // Used once the chains are stitched
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out
);

    // ========================================================================
    //  Resets
    // ========================================================================

    logic core_rst_n;
    logic control_rst_n;

    cob_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    cob_reset_sync u_control_reset (
        .clk        (ctl_clk),
        .rst_n      (ctl_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (control_rst_n)
    );

    // ========================================================================
    //  Initialization sweep
    // ========================================================================

    logic       init_active;
    logic [7:0] init_addr;

    cob_init_sweep u_init_sweep (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .init_active (init_active),
        .init_addr   (init_addr)
    );

    // ========================================================================
    //  Order pipeline
    // ========================================================================

    logic         ord_ready_q;
    logic         intake_enable;
    logic         cancel_only;
    logic         order_credit;
    logic         issue_valid;
    logic [255:0] issue_word;
    logic [7:0]   issue_seq;
    logic         accepted;
    logic         drained;

    cob_input_stage u_input_stage (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ord_valid     (ord_valid),
        .ord_ready_q   (ord_ready_q),
        .ord_data      (ord_data),
        .intake_enable (intake_enable),
        .order_credit  (order_credit),
        .issue_valid   (issue_valid),
        .issue_word    (issue_word),
        .issue_seq     (issue_seq),
        .accepted      (accepted),
        .drained       (drained)
    );

    logic         canonical_valid;
    order_t       canonical_order;
    logic [109:0] canonical_key;
    logic [5:0]   canonical_set;

    cob_canonicalizer u_canonicalizer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .in_valid    (issue_valid),
        .in_word     (issue_word),
        .in_seq      (issue_seq),
        .cancel_only (cancel_only),
        .out_valid   (canonical_valid),
        .out_order   (canonical_order),
        .out_key     (canonical_key),
        .out_set     (canonical_set)
    );

    logic         book_valid;
    order_t       book_order;
    logic         clear_apply;
    logic [255:0] sig_live;

    cob_directory u_directory (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .init_active (init_active),
        .init_addr   (init_addr),
        .in_valid    (canonical_valid),
        .in_order    (canonical_order),
        .in_key      (canonical_key),
        .in_set      (canonical_set),
        .out_valid   (book_valid),
        .out_order   (book_order),
        .clear_apply (clear_apply),
        .sig_live    (sig_live)
    );

    logic         engine_idle;
    logic         rpt_push;
    logic [127:0] rpt_word;
    logic [3:0]   rpt_free;
    logic         tob_push;
    logic [63:0]  tob_word;
    logic [3:0]   tob_free;

    cob_level_engine #(
        .LEVELS (LEVELS)
    ) u_level_engine (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .init_active  (init_active),
        .init_addr    (init_addr),
        .order_valid  (book_valid),
        .order        (book_order),
        .order_credit (order_credit),
        .sig_live     (sig_live),
        .idle         (engine_idle),
        .rpt_push     (rpt_push),
        .rpt_word     (rpt_word),
        .rpt_free     (rpt_free),
        .tob_push     (tob_push),
        .tob_word     (tob_word),
        .tob_free     (tob_free)
    );

    // ========================================================================
    //  Output queues
    // ========================================================================

    logic       rpt_valid_q;
    logic       tob_valid_q;
    logic [3:0] credit_count;
    logic       credit_error;

    cob_report_stage u_report_stage (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .init_active  (init_active),
        .rpt_push     (rpt_push),
        .rpt_word     (rpt_word),
        .rpt_free     (rpt_free),
        .tob_push     (tob_push),
        .tob_word     (tob_word),
        .tob_free     (tob_free),
        .rpt_valid_q  (rpt_valid_q),
        .rpt_ready    (rpt_ready),
        .rpt_data     (rpt_data),
        .tob_valid_q  (tob_valid_q),
        .tob_data     (tob_data),
        .tob_credit   (tob_credit),
        .credit_count (credit_count),
        .credit_error (credit_error)
    );

    // ========================================================================
    //  Control block
    // ========================================================================

    logic ctl_ack_q;

    cob_control u_control (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .init_active   (init_active),
        .init_addr     (init_addr[7:5]),
        .ord_ready_q   (ord_ready_q),
        .accepted      (accepted),
        .drained       (drained),
        .idle          (engine_idle),
        .rpt_valid_q   (rpt_valid_q),
        .rpt_ready     (rpt_ready),
        .rpt_head      (rpt_data[7:0]),
        .credit_count  (credit_count),
        .credit_error  (credit_error),
        .intake_enable (intake_enable),
        .cancel_only   (cancel_only),
        .clear_apply   (clear_apply),
        .ctl_clk       (ctl_clk),
        .ctl_rst_n     (control_rst_n),
        .ctl_req       (ctl_req),
        .ctl_we        (ctl_we),
        .ctl_addr      (ctl_addr),
        .ctl_wdata     (ctl_wdata),
        .ctl_ack_q     (ctl_ack_q),
        .ctl_rdata     (ctl_rdata)
    );

    // ========================================================================
    //  Port gates
    // ========================================================================

    // The synchronized resets change just after an edge, so no handshake
    // output is high at an edge at which its domain is held in reset.
    assign ord_ready = ord_ready_q && core_rst_n;
    assign rpt_valid = rpt_valid_q && core_rst_n;
    assign tob_valid = tob_valid_q && core_rst_n;
    assign ctl_ack   = ctl_ack_q && control_rst_n;

    // Chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
