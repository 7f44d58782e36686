// ============================================================================
//  cob_scan_shift_tb.sv  Scan shift bench of the routed netlist
// ============================================================================

`timescale 1ns/1ps

module cob_scan_shift_tb;

    localparam real HALF_PERIOD_NS = 5.0;

    // ========================================================================
    //  Ports of the design
    // ========================================================================

    logic         clk       = 1'b0;
    logic         rst_n     = 1'b1;
    logic         ord_valid = 1'b0;
    logic         ord_ready;
    logic [255:0] ord_data  = '0;
    logic         rpt_valid;
    logic         rpt_ready = 1'b0;
    logic [127:0] rpt_data;
    logic         tob_valid;
    logic [63:0]  tob_data;
    logic         tob_credit = 1'b0;
    logic         ctl_clk   = 1'b0;
    logic         ctl_rst_n = 1'b1;
    logic         ctl_req   = 1'b0;
    logic         ctl_we    = 1'b0;
    logic [11:0]  ctl_addr  = '0;
    logic [31:0]  ctl_wdata = '0;
    logic         ctl_ack;
    logic [31:0]  ctl_rdata;
    logic         scan_en   = 1'b1;
    logic         scan_mode = 1'b1;
    logic [15:0]  scan_in   = '0;
    logic [15:0]  scan_out;

    cob_slice dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .ord_valid  (ord_valid),
        .ord_ready  (ord_ready),
        .ord_data   (ord_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .tob_valid  (tob_valid),
        .tob_data   (tob_data),
        .tob_credit (tob_credit),
        .ctl_clk    (ctl_clk),
        .ctl_rst_n  (ctl_rst_n),
        .ctl_req    (ctl_req),
        .ctl_we     (ctl_we),
        .ctl_addr   (ctl_addr),
        .ctl_wdata  (ctl_wdata),
        .ctl_ack    (ctl_ack),
        .ctl_rdata  (ctl_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    //  Shift clocks
    // ========================================================================

    // Both clocks run in phase at the tester's 10 ns, as in shift mode.
    initial begin : shift_clocks
        forever begin
            #(HALF_PERIOD_NS);
            clk     = 1'b1;
            ctl_clk = 1'b1;
            #(HALF_PERIOD_NS);
            clk     = 1'b0;
            ctl_clk = 1'b0;
        end
    end

    // ========================================================================
    //  Shift sequence
    // ========================================================================

    // The outputs are sampled and the next input bits driven a quarter
    // period after each falling edge, so the input of cycle N is taken at
    // rising edge N.
    string       stimulus_file;
    int          cycles;
    logic [15:0] stimulus [];

    initial begin : shift_sequence
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "shift bench needs +stimulus=FILE and +cycles=N");
        end
        stimulus = new[cycles];
        $readmemb(stimulus_file, stimulus);

        #(HALF_PERIOD_NS / 2.0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            $display("cycle %0d in %b out %b", cycle, stimulus[cycle], scan_out);
            scan_in = stimulus[cycle];
            #(2.0 * HALF_PERIOD_NS);
        end

        $display("shift end %0d", cycles);
        $finish;
    end

endmodule
