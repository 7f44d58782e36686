// ============================================================================
//  cob_slice_tb.sv  Self-checking testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module cob_slice_tb;

    // ========================================================================
    //  Commands and limits
    // ========================================================================

    localparam logic [7:0] OP_ORDER        = 8'h01;
    localparam logic [7:0] OP_DRAIN        = 8'h02;
    localparam logic [7:0] OP_CTL_WRITE    = 8'h03;
    localparam logic [7:0] OP_CTL_READ     = 8'h04;
    localparam logic [7:0] OP_CORE_RESET   = 8'h05;
    localparam logic [7:0] OP_CTL_RESET    = 8'h06;
    localparam logic [7:0] OP_RPT_MODE     = 8'h07;
    localparam logic [7:0] OP_TOB_MODE     = 8'h08;
    localparam logic [7:0] OP_EXTRA_CREDIT = 8'h09;
    localparam logic [7:0] OP_WAIT         = 8'h0A;
    localparam logic [7:0] OP_END          = 8'hFF;

    localparam int STIM_DEPTH   = 65536;
    localparam int REPORT_DEPTH = 262144;
    localparam int BOOK_DEPTH   = 131072;
    localparam int ORDER_DEPTH  = 65536;

    localparam int          TOB_CREDITS          = 8;
    localparam int          SWEEP_CYCLES         = 256;
    localparam int          QUIET_CYCLES         = 32;
    localparam int          CONTROL_TIMEOUT      = 40;
    localparam int          INTAKE_TIMEOUT       = 2000;
    localparam int          ERROR_LIMIT          = 20;
    localparam real         CYCLES_PER_ORDER_MAX = 2.0;
    localparam int          FIRST_REPORT_MAX     = 15;
    localparam logic [31:0] SLICE_ID             = 32'h434F_4201;

    // The control clock starts 2.3 ns late, so that its first edges stay
    // clear of the core clock's.
    localparam real CONTROL_PHASE_NS = 2.3;
    localparam real CONTROL_HALF_NS  = 5.0;

    // ========================================================================
    //  Ports of the design
    // ========================================================================

    logic         clk        = 1'b0;
    logic         rst_n      = 1'b0;
    logic         ord_valid  = 1'b0;
    logic         ord_ready;
    logic [255:0] ord_data   = '0;
    logic         rpt_valid;
    logic         rpt_ready  = 1'b1;
    logic [127:0] rpt_data;
    logic         tob_valid;
    logic [63:0]  tob_data;
    logic         tob_credit = 1'b0;
    logic         ctl_clk    = 1'b0;
    logic         ctl_rst_n  = 1'b0;
    logic         ctl_req    = 1'b0;
    logic         ctl_we     = 1'b0;
    logic [11:0]  ctl_addr   = '0;
    logic [31:0]  ctl_wdata  = '0;
    logic         ctl_ack;
    logic [31:0]  ctl_rdata;
    logic         scan_en    = 1'b0;
    logic         scan_mode  = 1'b0;
    logic [15:0]  scan_in    = '0;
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
    //  Clocks
    // ========================================================================

    real period_ns   = 0.851;
    real clk_high_ns = 0.425;
    real clk_low_ns  = 0.426;

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
        clk_low_ns  = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    initial begin : control_clock
        #(CONTROL_PHASE_NS);
        forever begin
            ctl_clk = 1'b1;
            #(CONTROL_HALF_NS);
            ctl_clk = 1'b0;
            #(CONTROL_HALF_NS);
        end
    end

    // ========================================================================
    //  Control handshake checker
    // ========================================================================

    logic control_released;
    logic core_started = 1'b0;
    bit   run_finished = 1'b0;
    int   control_errors;

    cob_tb_control_monitor u_control_monitor (
        .ctl_clk      (ctl_clk),
        .ctl_rst_n    (ctl_rst_n),
        .rst_n        (rst_n),
        .core_started (core_started),
        .run_finished (run_finished),
        .ctl_req      (ctl_req),
        .ctl_ack      (ctl_ack),
        .ctl_rdata    (ctl_rdata),
        .error_count  (control_errors),
        .released     (control_released)
    );

    // ========================================================================
    //  Case storage
    // ========================================================================

    logic [287:0] stim            [STIM_DEPTH];
    logic [127:0] report_expected [REPORT_DEPTH];
    logic [63:0]  book_expected   [BOOK_DEPTH];
    logic [31:0]  order_words     [ORDER_DEPTH];
    int           report_prefix   [ORDER_DEPTH + 1];
    int           book_prefix     [ORDER_DEPTH + 1];

    string test_name     = "";
    int    command_count = 0;
    int    command       = 0;
    int    order_total   = 0;
    int    report_total  = 0;
    int    book_total    = 0;

    // ========================================================================
    //  Run state
    // ========================================================================

    int  cycle              = 0;
    int  error_count        = 0;
    bit  run_complete       = 1'b0;

    // core reset
    int  reset_low_edges    = 0;
    int  reset_high_edges   = 0;
    int  since_release      = 0;
    int  ready_edges        = 0;
    int  report_dropped     = 0;
    int  book_dropped       = 0;

    // order link
    int  orders_accepted    = 0;
    bit  order_presented    = 1'b0;
    int  presented_target   = 0;
    int  first_accept_cycle = -1;
    int  last_accept_cycle  = -1;
    int  extra_fills        = 0;

    // report link
    int  report_index       = 0;
    int  report_order       = 0;
    bit  report_chain       = 1'b0;
    int  quiet_cycles       = 0;

    // report ready pattern
    int           rpt_mode_requested = 0;
    int           rpt_mode_applied   = 0;
    int           rpt_mode_next      = 0;
    logic [39:0]  rpt_mode_data      = '0;
    int           rpt_mode           = 0;
    int           rpt_probability    = 256;
    logic [31:0]  rpt_random         = 32'h1;
    int           rpt_hold           = 0;
    logic         rpt_ready_next     = 1'b1;

    // top-of-book link and credits
    int   book_index         = 0;
    int   book_order         = 0;
    int   book_owed          = 0;
    int   tob_mode           = 0;
    int   credit_pending     = 0;
    int   credit_withheld    = 0;
    int   credit_stale       = 0;
    int   credit_extra       = 0;
    int   release_requested  = 0;
    int   release_done       = 0;
    int   extra_requested    = 0;
    int   extra_given        = 0;
    logic credit_next        = 1'b0;
    logic credit_next_real   = 1'b0;
    logic credit_real        = 1'b0;

    // first report latency
    int  latency_order      = -1;
    int  latency_start      = 0;
    int  latency_count      = 0;
    int  latency_max        = 0;

    bit  unknown_reported   = 1'b0;

    // best levels of each book, from the words received
    logic [255:0]       bid_live = '0;
    logic [255:0]       ask_live = '0;
    logic signed [23:0] bid_best [256];
    logic signed [23:0] ask_best [256];

    // ========================================================================
    //  Messages and end of run
    // ========================================================================

    // The simulator may run the rest of the time step after $finish, so
    // nothing is printed once the verdict is out.
    task automatic finish_run();
        int errors;

        if (run_finished) begin
            return;
        end
        run_finished = 1'b1;
        errors = error_count + control_errors;
        if (errors == 0 && run_complete) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors, %0d of %0d commands done)", errors, command, command_count);
        end
        $finish;
    endtask

    task automatic report_error(input string message);
        if (run_finished) begin
            return;
        end
        error_count++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (error_count + control_errors >= ERROR_LIMIT) begin
            finish_run();
        end
    endtask

    task automatic report_fatal(input string message);
        if (run_finished) begin
            return;
        end
        error_count++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        finish_run();
    endtask

    function automatic string report_fields(input logic [127:0] word);
        return $sformatf("kind %0d reason %0d sequence %0d signature %0d", word[3:0], word[7:4], word[15:8], word[23:16]);
    endfunction

    function automatic string book_fields(input logic [63:0] word);
        return $sformatf("signature %0d side %0d sequence %0d", word[7:0], word[8], word[61:54]);
    endfunction

    // ========================================================================
    //  Case loading
    // ========================================================================

    function automatic int count_lines(input string name);
        int    file;
        int    lines;
        string text;

        file = $fopen(name, "r");
        if (file == 0) begin
            return -1;
        end
        lines = 0;
        while ($fgets(text, file) != 0) begin
            if (text.len() > 1 || (text.len() == 1 && text[0] != "\n")) begin
                lines++;
            end
        end
        $fclose(file);
        return lines;
    endfunction

    task automatic load_case();
        string stem;
        int    stim_lines;
        int    report_lines;
        int    book_lines;
        int    index_lines;
        int    orders_seen;

        stem         = {"tests/cases/", test_name};
        stim_lines   = count_lines({stem, ".stim"});
        report_lines = count_lines({stem, ".rpt"});
        book_lines   = count_lines({stem, ".tob"});
        index_lines  = count_lines({stem, ".idx"});
        if (stim_lines <= 0 || report_lines <= 0 || book_lines <= 0 || index_lines <= 0) begin
            report_fatal($sformatf("case %s is missing or empty (lines: stim %0d, rpt %0d, tob %0d, idx %0d)",
                                   stem, stim_lines, report_lines, book_lines, index_lines));
            return;
        end
        if (stim_lines > STIM_DEPTH || report_lines > REPORT_DEPTH || book_lines > BOOK_DEPTH || index_lines > ORDER_DEPTH) begin
            report_fatal($sformatf("case %s is longer than the bench's arrays", stem));
            return;
        end

        $readmemh({stem, ".stim"}, stim, 0, stim_lines - 1);
        $readmemh({stem, ".rpt"}, report_expected, 0, report_lines - 1);
        $readmemh({stem, ".tob"}, book_expected, 0, book_lines - 1);
        $readmemh({stem, ".idx"}, order_words, 0, index_lines - 1);

        // totals from END
        command_count = stim_lines;
        if (stim[command_count - 1][287:280] !== OP_END) begin
            report_fatal($sformatf("%s.stim does not end with END", stem));
            return;
        end
        report_total = int'(stim[command_count - 1][31:0]);
        book_total   = int'(stim[command_count - 1][63:32]);
        order_total  = int'(stim[command_count - 1][95:64]);

        // file consistency
        orders_seen = 0;
        for (int i = 0; i < command_count; i++) begin
            if (stim[i][287:280] === OP_ORDER) begin
                orders_seen++;
            end
        end
        if (orders_seen != order_total
            || report_lines != (report_total > 0 ? report_total : 1)
            || book_lines != (book_total > 0 ? book_total : 1)
            || index_lines != (order_total > 0 ? order_total : 1)) begin
            report_fatal($sformatf("case %s disagrees with its END: orders %0d/%0d, rpt lines %0d/%0d, tob lines %0d/%0d, idx lines %0d",
                                   stem, orders_seen, order_total, report_lines, report_total, book_lines, book_total, index_lines));
            return;
        end

        // word boundaries of each order
        report_prefix[0] = 0;
        book_prefix[0]   = 0;
        for (int k = 0; k < order_total; k++) begin
            report_prefix[k + 1] = report_prefix[k] + int'(order_words[k][31:16]);
            book_prefix[k + 1]   = book_prefix[k] + int'(order_words[k][15:0]);
        end
        if (report_prefix[order_total] != report_total || book_prefix[order_total] != book_total) begin
            report_fatal($sformatf("%s.idx sums to %0d report and %0d top-of-book words, END gives %0d and %0d",
                                   stem, report_prefix[order_total], book_prefix[order_total], report_total, book_total));
            return;
        end
    endtask

    // Every command gets a generous share of time, doubled, so that only a
    // hung run reaches the limit.
    function automatic real watchdog_limit_ns();
        real         core_cycles;
        real         control_cycles;
        real         word_cycles;
        logic [7:0]  op;
        int          argument;
        int          hold;
        int          probability;

        core_cycles    = SWEEP_CYCLES + 400;
        control_cycles = 80;
        word_cycles    = 8;
        for (int i = 0; i < command_count; i++) begin
            op       = stim[i][287:280];
            argument = int'(stim[i][279:256]);
            case (op)
                OP_ORDER:        core_cycles += argument + 64;
                OP_DRAIN:        core_cycles += QUIET_CYCLES + 64;
                OP_CTL_WRITE:    control_cycles += CONTROL_TIMEOUT;
                OP_CTL_READ:     control_cycles += CONTROL_TIMEOUT;
                OP_CORE_RESET:   core_cycles += argument + SWEEP_CYCLES + 400;
                OP_CTL_RESET:    control_cycles += argument + CONTROL_TIMEOUT;
                OP_EXTRA_CREDIT: core_cycles += argument + 8;
                OP_WAIT:         core_cycles += argument;
                OP_RPT_MODE: begin
                    hold        = int'(stim[i][23:0]);
                    probability = int'(stim[i][7:0]);
                    if (argument == 2) begin
                        core_cycles += hold;
                    end
                    if (argument == 1) begin
                        if (probability < 1) begin
                            probability = 1;
                        end
                        if (8.0 * 256.0 / probability > word_cycles) begin
                            word_cycles = 8.0 * 256.0 / probability;
                        end
                    end
                end
                default: ;
            endcase
        end
        core_cycles += (report_total + book_total) * word_cycles;
        return 2.0 * (core_cycles * period_ns + control_cycles * 2.0 * CONTROL_HALF_NS) + 1000.0;
    endfunction

    // ========================================================================
    //  Core-side monitor
    // ========================================================================

    function automatic void advance_report_order();
        while (report_order < order_total && report_prefix[report_order + 1] <= report_index) begin
            report_order++;
        end
    endfunction

    // Words of orders accepted before the reset that did not leave before it
    // are dropped, and expectations go on with the next order.
    function automatic void core_reset_released();
        report_dropped += report_prefix[orders_accepted] - report_index;
        book_dropped   += book_prefix[orders_accepted] - book_index;
        report_index    = report_prefix[orders_accepted];
        book_index      = book_prefix[orders_accepted];
        advance_report_order();
        since_release   = 0;
    endfunction

    task automatic check_report_word();
        int order;

        if (report_index >= report_prefix[orders_accepted]) begin
            report_error($sformatf("report word %h (%s) with no word expected: %0d words of %0d accepted orders all received",
                                   rpt_data, report_fields(rpt_data), report_index, orders_accepted));
            return;
        end
        order = report_order;
        if (rpt_data !== report_expected[report_index]) begin
            report_error($sformatf("report word %0d (order %0d): expected %h (%s), received %h (%s)",
                                   report_index, order, report_expected[report_index], report_fields(report_expected[report_index]),
                                   rpt_data, report_fields(rpt_data)));
        end
        if (latency_order == order && report_index == report_prefix[order]) begin
            latency_count++;
            if (cycle - latency_start > latency_max) begin
                latency_max = cycle - latency_start;
            end
            latency_order = -1;
        end
        report_index++;
        quiet_cycles = 0;
        report_chain = report_index < report_prefix[order + 1];
        advance_report_order();
    endtask

    function automatic void advance_book_order();
        while (book_order < order_total && book_prefix[book_order + 1] <= book_index) begin
            book_order++;
        end
    endfunction

    // The two sides of an order can change in two words, so a book is
    // judged only once every word of the order has arrived.
    task automatic check_book_crossed(input int order, input logic [7:0] signature);
        if (bid_live[signature] && ask_live[signature] && bid_best[signature] >= ask_best[signature]) begin
            report_fatal($sformatf("book of signature %0d crossed after the top-of-book words of order %0d: best bid %0d, best ask %0d",
                                   signature, order, bid_best[signature], ask_best[signature]));
        end
    endtask

    task automatic check_book_word();
        int order;

        if (book_owed >= TOB_CREDITS) begin
            report_error($sformatf("top-of-book word %h sent with no credit: %0d words outstanding", tob_data, book_owed));
        end
        book_owed++;
        if (tob_mode == 1) begin
            credit_withheld++;
        end else begin
            credit_pending++;
        end
        quiet_cycles = 0;

        // book as received
        if (tob_data[8]) begin
            ask_live[tob_data[7:0]] = !tob_data[9];
            ask_best[tob_data[7:0]] = tob_data[33:10];
        end else begin
            bid_live[tob_data[7:0]] = !tob_data[9];
            bid_best[tob_data[7:0]] = tob_data[33:10];
        end

        if (book_index >= book_prefix[orders_accepted]) begin
            report_error($sformatf("top-of-book word %h (%s) with no word expected: %0d words of %0d accepted orders all received",
                                   tob_data, book_fields(tob_data), book_index, orders_accepted));
            return;
        end
        if (tob_data !== book_expected[book_index]) begin
            report_error($sformatf("top-of-book word %0d: expected %h (%s), received %h (%s)",
                                   book_index, book_expected[book_index], book_fields(book_expected[book_index]),
                                   tob_data, book_fields(tob_data)));
        end
        advance_book_order();
        order = book_order;
        book_index++;
        if (book_index == book_prefix[order + 1]) begin
            check_book_crossed(order, tob_data[7:0]);
        end
    endtask

    task automatic accept_order();
        int order;
        int fills;

        order = orders_accepted;
        if (order >= order_total) begin
            report_error("order word accepted beyond the case's orders");
            return;
        end
        if (first_accept_cycle < 0) begin
            first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
        fills = int'(order_words[order][31:16]) - 1;
        if (fills > 1) begin
            extra_fills += fills - 1;
        end

        // idle slice
        if (report_index == report_prefix[order] && book_index == book_prefix[order]
            && report_prefix[order + 1] > report_prefix[order]
            && rpt_mode == 0 && rpt_mode_applied == rpt_mode_requested
            && tob_mode != 1 && release_done == release_requested
            && credit_withheld == 0 && credit_stale == 0 && credit_extra == 0) begin
            latency_order = order;
            latency_start = cycle;
        end
        orders_accepted++;
    endtask

    logic reset_acted = 1'b0;

    always @(posedge clk) begin : core_monitor
        int low_before;

        cycle++;
        quiet_cycles++;

        // reset input
        low_before = reset_low_edges;
        if (rst_n !== 1'b1) begin
            reset_low_edges++;
            reset_high_edges = 0;
        end else begin
            if (low_before > 0) begin
                core_reset_released();
            end else begin
                since_release++;
            end
            reset_low_edges = 0;
            reset_high_edges++;
        end
        if (reset_high_edges >= 3) begin
            core_started <= 1'b1;
        end

        // The links are judged once the synchronized reset has acted, two
        // edges into the first reset, since the outputs hold any value
        // before that.
        if (low_before >= 2) begin
            reset_acted = 1'b1;
        end

        // no transfer in reset
        if (low_before >= 2 && (ord_ready !== 1'b0 || rpt_valid !== 1'b0 || tob_valid !== 1'b0)) begin
            report_error($sformatf("ord_ready %b, rpt_valid %b, tob_valid %b after %0d edges of rst_n low",
                                   ord_ready, rpt_valid, tob_valid, low_before));
        end

        // report link
        if (!reset_acted) begin
            report_chain = 1'b0;
        end else if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            check_report_word();
        end else if (report_chain && rpt_ready === 1'b1) begin
            report_error($sformatf("report word %0d (order %0d) not sent with rpt_ready high after the order's previous word",
                                   report_index, report_order));
            report_chain = 1'b0;
        end
        if (rpt_ready !== 1'b1) begin
            latency_order = -1;
        end

        // top-of-book link
        if (reset_acted && tob_valid === 1'b1) begin
            check_book_word();
        end
        if (tob_credit === 1'b1 && credit_real) begin
            book_owed--;
        end

        // order link
        if (reset_acted && ord_valid === 1'b1 && ord_ready === 1'b1) begin
            accept_order();
        end
        if (ord_ready === 1'b1) begin
            ready_edges++;
            if (rst_n === 1'b1 && since_release < SWEEP_CYCLES) begin
                report_error($sformatf("ord_ready high %0d cycles after rst_n rose, within the %0d-cycle sweep",
                                       since_release, SWEEP_CYCLES));
            end
        end

        // unknown outputs
        if (reset_high_edges >= 3 && control_released && !unknown_reported
            && $isunknown({ord_ready, rpt_valid, rpt_data, tob_valid, tob_data, scan_out})) begin
            unknown_reported = 1'b1;
            report_error($sformatf("unknown core output: ord_ready %b, rpt_valid %b, tob_valid %b, rpt_data %h, tob_data %h, scan_out %h",
                                   ord_ready, rpt_valid, tob_valid, rpt_data, tob_data, scan_out));
        end

        // receiver reset with the core, which empties every book
        if (rst_n !== 1'b1) begin
            bid_live         = '0;
            ask_live         = '0;
            book_owed        = 0;
            credit_pending   = 0;
            credit_stale    += credit_withheld;
            credit_withheld  = 0;
            report_chain     = 1'b0;
            latency_order    = -1;
        end

        if (error_count + control_errors >= ERROR_LIMIT) begin
            finish_run();
        end

        // report ready for the next cycle
        if (rpt_mode_applied != rpt_mode_requested) begin
            rpt_mode_applied = rpt_mode_requested;
            rpt_mode         = rpt_mode_next;
            rpt_probability  = int'(rpt_mode_data[7:0]);
            rpt_random       = rpt_mode_data[39:8] | 32'h1;
            rpt_hold         = int'(rpt_mode_data[23:0]);
        end
        case (rpt_mode)
            1: begin
                rpt_random     = rpt_random ^ (rpt_random << 13);
                rpt_random     = rpt_random ^ (rpt_random >> 17);
                rpt_random     = rpt_random ^ (rpt_random << 5);
                rpt_ready_next = int'(rpt_random[31:24]) < rpt_probability;
            end
            2: begin
                if (rpt_hold > 0) begin
                    rpt_hold--;
                    rpt_ready_next = 1'b0;
                end else begin
                    rpt_mode       = 0;
                    rpt_ready_next = 1'b1;
                end
            end
            default: rpt_ready_next = 1'b1;
        endcase

        // credit for the next cycle
        if (release_done != release_requested) begin
            release_done     = release_requested;
            credit_pending  += credit_withheld;
            credit_extra    += credit_stale;
            credit_withheld  = 0;
            credit_stale     = 0;
        end
        if (extra_given != extra_requested) begin
            credit_extra += extra_requested - extra_given;
            extra_given   = extra_requested;
        end
        if (credit_pending > 0) begin
            credit_pending--;
            credit_next      = 1'b1;
            credit_next_real = 1'b1;
        end else if (credit_extra > 0) begin
            credit_extra--;
            credit_next      = 1'b1;
            credit_next_real = 1'b0;
        end else begin
            credit_next      = 1'b0;
            credit_next_real = 1'b0;
        end
    end

    // drive at falling edge
    always @(negedge clk) begin : link_driver
        rpt_ready   <= rpt_ready_next;
        tob_credit  <= credit_next;
        credit_real <= credit_next_real;
    end

    // ========================================================================
    //  Control port host
    // ========================================================================

    // Control inputs change at a core falling edge just after a control
    // falling edge, away from the sampling edges of both clocks.
    task automatic control_step();
        @(negedge ctl_clk);
        #0.1;
        @(negedge clk);
    endtask

    int control_accesses = 0;

    task automatic control_access(input  logic        write,
                                  input  logic [11:0] address,
                                  input  logic [31:0] write_data,
                                  output logic [31:0] read_data);
        int waited;

        ctl_we    <= write;
        ctl_addr  <= address;
        ctl_wdata <= write_data;
        control_step();
        ctl_req <= 1'b1;

        waited = 0;
        do begin
            control_step();
            waited++;
        end while (ctl_ack !== 1'b1 && waited < CONTROL_TIMEOUT);
        if (ctl_ack !== 1'b1) begin
            report_fatal($sformatf("no ctl_ack within %0d ctl_clk cycles of a %s at %h", CONTROL_TIMEOUT,
                                   write ? "write" : "read", address));
        end
        read_data = ctl_rdata;

        // host release after zero to three cycles, so that a request held
        // past its acknowledge is seen too
        control_accesses++;
        repeat (control_accesses % 4) begin
            control_step();
            if (ctl_ack !== 1'b1 || ctl_rdata !== read_data) begin
                report_error("ctl_ack or ctl_rdata changed while ctl_req was still high");
            end
        end
        ctl_req <= 1'b0;
        waited = 0;
        do begin
            control_step();
            waited++;
        end while (ctl_ack !== 1'b0 && waited < CONTROL_TIMEOUT);
        if (ctl_ack !== 1'b0) begin
            report_fatal($sformatf("ctl_ack still high %0d ctl_clk cycles after ctl_req fell", CONTROL_TIMEOUT));
        end
    endtask

    task automatic control_write(input logic [11:0] address, input logic [31:0] write_data);
        logic [31:0] read_data;

        control_access(1'b1, address, write_data, read_data);
        if (read_data !== 32'h0) begin
            report_error($sformatf("ctl_rdata %h after a write to %h, expected zero", read_data, address));
        end
    endtask

    task automatic control_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] read_data;

        control_access(1'b0, address, 32'h0, read_data);
        if ((read_data & mask) !== (expected & mask)) begin
            report_error($sformatf("read of %h gave %h, expected %h under mask %h", address, read_data, expected, mask));
        end
    endtask

    // ========================================================================
    //  Commands
    // ========================================================================

    function automatic logic [7:0] next_op();
        if (command + 1 < command_count) begin
            return stim[command + 1][287:280];
        end
        return OP_END;
    endfunction

    // The next order is presented from the third edge of a reset, when the
    // synchronized reset must hold ord_ready low, so that a wrong accept is
    // seen and the first ready edge after the sweep takes the order.
    task automatic present_next_order(input int index);
        if (index < command_count && stim[index][287:280] == OP_ORDER) begin
            ord_data         <= stim[index][255:0];
            ord_valid        <= 1'b1;
            order_presented   = 1'b1;
            presented_target  = orders_accepted + 1;
        end
    endtask

    task automatic await_intake();
        int start;
        int waited;

        start  = ready_edges;
        waited = 0;
        while (ready_edges == start && waited < INTAKE_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (ready_edges == start) begin
            report_fatal($sformatf("ord_ready not high within %0d cycles of the reset", INTAKE_TIMEOUT));
        end
    endtask

    task automatic power_up();
        repeat (2) begin
            @(negedge clk);
        end
        present_next_order(0);
        repeat (6) begin
            @(negedge clk);
        end
        rst_n <= 1'b1;

        repeat (3) begin
            control_step();
        end
        ctl_rst_n <= 1'b1;
        control_read(12'h000, SLICE_ID, 32'hFFFF_FFFF);
        await_intake();
    endtask

    task automatic run_order(input logic [287:0] entry);
        int target;

        if (order_presented) begin
            target = presented_target;
        end else begin
            if (entry[279:256] != 0) begin
                ord_valid <= 1'b0;
                repeat (int'(entry[279:256])) begin
                    @(negedge clk);
                end
            end
            ord_data  <= entry[255:0];
            ord_valid <= 1'b1;
            target     = orders_accepted + 1;
        end
        order_presented = 1'b0;
        while (orders_accepted < target) begin
            @(negedge clk);
        end
        ord_valid <= 1'b0;
    endtask

    task automatic run_drain();
        while (report_index != report_prefix[orders_accepted]
               || book_index != book_prefix[orders_accepted]
               || quiet_cycles < QUIET_CYCLES) begin
            @(negedge clk);
        end
    endtask

    // With a held write, the write that follows is taken up to its
    // acknowledge, and its request is held through the reset and the sweep.
    // The slice must not perform it again once the reset ends.
    task automatic run_core_reset(input int hold, input logic held_write);
        logic [287:0] entry;
        int           waited;

        if (hold < 4) begin
            report_fatal($sformatf("CORE_RESET of %0d cycles, the case format asks at least 4", hold));
        end
        if (held_write) begin
            if (next_op() != OP_CTL_WRITE) begin
                report_fatal("CORE_RESET with a held write is not followed by a control write");
            end
            command++;
            entry      = stim[command];
            ctl_we    <= 1'b1;
            ctl_addr  <= entry[267:256];
            ctl_wdata <= entry[31:0];
            control_step();
            ctl_req <= 1'b1;
            waited = 0;
            do begin
                control_step();
                waited++;
            end while (ctl_ack !== 1'b1 && waited < CONTROL_TIMEOUT);
            if (ctl_ack !== 1'b1) begin
                report_fatal("no ctl_ack for the write held through a core reset");
            end
        end
        rst_n <= 1'b0;
        repeat (2) begin
            @(negedge clk);
        end
        present_next_order(command + 1);
        repeat (hold - 2) begin
            @(negedge clk);
        end
        rst_n <= 1'b1;
        await_intake();
        if (held_write) begin
            repeat (4) begin
                control_step();
            end
            ctl_req <= 1'b0;
            waited = 0;
            do begin
                control_step();
                waited++;
            end while (ctl_ack !== 1'b0 && waited < CONTROL_TIMEOUT);
            if (ctl_ack !== 1'b0) begin
                report_fatal("ctl_ack still high after the held request fell");
            end
        end
    endtask

    // A reset with an access in flight raises the next access's request and
    // resets one ctl_clk cycle later, before its acknowledge can cross back.
    task automatic run_control_reset(input int hold, input logic in_flight);
        logic [287:0] entry;

        if (in_flight) begin
            if (next_op() != OP_CTL_WRITE && next_op() != OP_CTL_READ) begin
                report_fatal("CTL_RESET with an access in flight is not followed by a control access");
            end
            entry      = stim[command + 1];
            ctl_we    <= next_op() == OP_CTL_WRITE;
            ctl_addr  <= entry[267:256];
            ctl_wdata <= entry[31:0];
            control_step();
            ctl_req <= 1'b1;
            control_step();
        end
        ctl_rst_n <= 1'b0;
        ctl_req   <= 1'b0;
        repeat (hold) begin
            control_step();
        end
        ctl_rst_n <= 1'b1;

        // access in the first cycle after the reset
        if (next_op() != OP_CTL_WRITE && next_op() != OP_CTL_READ) begin
            control_read(12'h000, SLICE_ID, 32'hFFFF_FFFF);
        end
    endtask

    task automatic run_command();
        logic [287:0] entry;
        logic [7:0]   op;
        int           argument;

        entry    = stim[command];
        op       = entry[287:280];
        argument = int'(entry[279:256]);
        case (op)
            OP_ORDER:      run_order(entry);
            OP_DRAIN:      run_drain();
            OP_CTL_WRITE:  control_write(entry[267:256], entry[31:0]);
            OP_CTL_READ:   control_read(entry[267:256], entry[31:0], entry[63:32]);
            OP_CORE_RESET: run_core_reset(argument, entry[0]);
            OP_CTL_RESET:  run_control_reset(argument, entry[0]);
            OP_RPT_MODE: begin
                rpt_mode_next = argument;
                rpt_mode_data = entry[39:0];
                rpt_mode_requested++;
            end
            OP_TOB_MODE: begin
                if (argument == 2) begin
                    release_requested++;
                    tob_mode = 0;
                end else begin
                    tob_mode = argument;
                end
            end
            OP_EXTRA_CREDIT: begin
                extra_requested += argument;
                while (extra_given != extra_requested || credit_extra > 0) begin
                    @(negedge clk);
                end
            end
            OP_WAIT: begin
                repeat (argument) begin
                    @(negedge clk);
                end
            end
            OP_END:  run_end();
            default: report_fatal($sformatf("unknown command %h at line %0d", op, command + 1));
        endcase
    endtask

    // ========================================================================
    //  End of run
    // ========================================================================

    task automatic run_end();
        real cycles_per_order;

        run_drain();
        if (orders_accepted != order_total) begin
            report_error($sformatf("%0d orders accepted, END gives %0d", orders_accepted, order_total));
        end
        if (report_index != report_total || book_index != book_total) begin
            report_error($sformatf("report words %0d of %0d, top-of-book words %0d of %0d at END",
                                   report_index, report_total, book_index, book_total));
        end
        $display("orders %0d, report words %0d checked and %0d dropped at resets, top-of-book words %0d checked and %0d dropped",
                 orders_accepted, report_index - report_dropped, report_dropped, book_index - book_dropped, book_dropped);

        // throughput
        if (test_name == "workload") begin
            if (orders_accepted < 2) begin
                report_error("workload accepted fewer than two orders");
            end else begin
                cycles_per_order = $itor(last_accept_cycle - first_accept_cycle - extra_fills) / $itor(orders_accepted - 1);
                $display("FIGURE cycles_per_order %0.3f", cycles_per_order);
                if (cycles_per_order > CYCLES_PER_ORDER_MAX) begin
                    report_error($sformatf("cycles_per_order %0.3f above %0.1f", cycles_per_order, CYCLES_PER_ORDER_MAX));
                end
            end
        end

        // latency on an idle slice
        if (latency_count > 0) begin
            $display("FIGURE first_report_cycles %0d", latency_max);
            if (latency_max > FIRST_REPORT_MAX) begin
                report_error($sformatf("first report %0d cycles after acceptance, above %0d", latency_max, FIRST_REPORT_MAX));
            end
        end else if (test_name == "latency") begin
            report_error("no order of the latency run met an idle slice");
        end

        run_complete = 1'b1;
        finish_run();
    endtask

    // ========================================================================
    //  Sequencer
    // ========================================================================

    initial begin : sequencer
        real limit_ns;

        if (!$value$plusargs("test=%s", test_name)) begin
            report_fatal("no +test=NAME given");
        end
        void'($value$plusargs("period_ns=%f", period_ns));
        if (!run_finished) begin
            load_case();
        end
        if (run_finished) begin
            wait (1'b0);
        end
        limit_ns = watchdog_limit_ns();
        $display("test %s: %0d commands, %0d orders, %0d report and %0d top-of-book words, clk %0.3f ns, watchdog %0.0f ns",
                 test_name, command_count, order_total, report_total, book_total, period_ns, limit_ns);

        fork
            begin : watchdog
                #(limit_ns);
                report_fatal($sformatf("watchdog after %0.0f ns, at line %0d of the stim file", limit_ns, command + 1));
            end
        join_none

        power_up();
        for (command = 0; command < command_count; command++) begin
            run_command();
        end
    end

endmodule
