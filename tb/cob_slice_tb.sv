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
    localparam logic [7:0] OP_RATE_WINDOW  = 8'h0B;
    localparam logic [7:0] OP_END          = 8'hFF;

    // An order with this argument bit is fed in the background, so that the
    // commands after it run while it waits for ord_ready.
    localparam int DETACHED_BIT = 23;

    // Lines of the window file
    localparam logic [7:0] LINE_SWITCH    = 8'h01;
    localparam logic [7:0] LINE_CANDIDATE = 8'h02;
    localparam logic [7:0] LINE_COUNTS    = 8'h03;
    localparam logic [7:0] LINE_REPORT    = 8'h04;
    localparam logic [7:0] LINE_BOOK      = 8'h05;
    localparam logic [7:0] LINE_DELTA     = 8'h06;
    localparam logic [7:0] LINE_END       = 8'hFF;

    localparam int STIM_DEPTH          = 65536;
    localparam int REPORT_DEPTH        = 262144;
    localparam int BOOK_DEPTH          = 131072;
    localparam int ORDER_DEPTH         = 65536;
    localparam int WINDOW_DEPTH        = 131072;
    localparam int SWITCH_DEPTH        = 64;
    localparam int CANDIDATE_DEPTH     = 2048;
    localparam int BRANCH_ORDER_DEPTH  = 65536;
    localparam int BRANCH_REPORT_DEPTH = 65536;
    localparam int BRANCH_BOOK_DEPTH   = 32768;
    localparam int MODE_WRITE_DEPTH    = 1024;

    localparam int          TOB_CREDITS          = 8;
    localparam int          SWEEP_CYCLES         = 256;
    localparam int          QUIET_CYCLES         = 32;
    localparam int          CONTROL_TIMEOUT      = 40;
    localparam int          INTAKE_TIMEOUT       = 2000;
    localparam int          ERROR_LIMIT          = 20;
    localparam real         CYCLES_PER_ORDER_MAX = 2.0;
    localparam int          FIRST_REPORT_MAX     = 15;
    localparam logic [31:0] SLICE_ID             = 32'h434F_4202;
    localparam logic [9:0]  INDEX_MODE           = 10'h006;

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
    logic [135:0] window_lines    [WINDOW_DEPTH];

    // Stream positions of each order's first words, under the outcome of
    // each window that is taken so far, and its words in the main files
    int           report_prefix   [ORDER_DEPTH + 1];
    int           book_prefix     [ORDER_DEPTH + 1];
    int           report_base     [ORDER_DEPTH + 1];
    int           book_base       [ORDER_DEPTH + 1];
    int           order_switch    [ORDER_DEPTH];
    real          accept_time     [ORDER_DEPTH];
    int           accept_cycle    [ORDER_DEPTH];

    // MODE writes that change the mode, each with the orders of its window
    int           switch_total                     = 0;
    int           switch_ordinal     [SWITCH_DEPTH];
    int           switch_first       [SWITCH_DEPTH];
    int           switch_orders      [SWITCH_DEPTH];
    int           switch_candidates  [SWITCH_DEPTH];
    int           switch_base        [SWITCH_DEPTH];
    int           switch_active      [SWITCH_DEPTH];
    int           switch_old_bound   [SWITCH_DEPTH];
    int           switch_new_bound   [SWITCH_DEPTH];
    bit           switch_closed      [SWITCH_DEPTH];
    bit           switch_failed      [SWITCH_DEPTH];

    // One candidate for each range of switch points that the words can
    // tell apart, with its words over the window's orders
    int           candidate_total                  = 0;
    int           candidate_switch   [CANDIDATE_DEPTH];
    int           candidate_low      [CANDIDATE_DEPTH];
    int           candidate_high     [CANDIDATE_DEPTH];
    int           candidate_prefix   [CANDIDATE_DEPTH];
    int           candidate_reports  [CANDIDATE_DEPTH];
    int           candidate_books    [CANDIDATE_DEPTH];
    bit           candidate_content  [CANDIDATE_DEPTH];
    bit           candidate_timing   [CANDIDATE_DEPTH];
    int           candidate_delta    [CANDIDATE_DEPTH][32];
    int           branch_report_prefix [BRANCH_ORDER_DEPTH];
    int           branch_book_prefix   [BRANCH_ORDER_DEPTH];
    logic [127:0] branch_reports       [BRANCH_REPORT_DEPTH];
    logic [63:0]  branch_books         [BRANCH_BOOK_DEPTH];
    int           counter_correction   [32];

    string test_name     = "";
    string case_folder   = "tests/cases";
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

    // rate windows
    int  rate_windows       = 0;
    bit  rate_open          = 1'b0;
    int  rate_first         = 0;
    int  rate_fills         = 0;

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

    // background order feed
    int  feed_index [ORDER_DEPTH];
    int  feed_head          = 0;
    int  feed_tail          = 0;

    // MODE writes as the host makes them
    int  mode_writes        = 0;
    int  mode_current       = -1;
    real mode_request_time  [MODE_WRITE_DEPTH];
    real mode_ack_time      [MODE_WRITE_DEPTH];
    int  open_switch        = -1;
    int  last_switch        = -1;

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
        int    window_count;
        int    orders_seen;

        stem         = {case_folder, "/", test_name};
        stim_lines   = count_lines({stem, ".stim"});
        report_lines = count_lines({stem, ".rpt"});
        book_lines   = count_lines({stem, ".tob"});
        index_lines  = count_lines({stem, ".idx"});
        window_count = count_lines({stem, ".win"});
        if (stim_lines <= 0 || report_lines <= 0 || book_lines <= 0 || index_lines <= 0 || window_count <= 0) begin
            report_fatal($sformatf("case %s is missing or empty (lines: stim %0d, rpt %0d, tob %0d, idx %0d, win %0d)",
                                   stem, stim_lines, report_lines, book_lines, index_lines, window_count));
            return;
        end
        if (stim_lines > STIM_DEPTH || report_lines > REPORT_DEPTH || book_lines > BOOK_DEPTH || index_lines > ORDER_DEPTH
            || window_count > WINDOW_DEPTH) begin
            report_fatal($sformatf("case %s is longer than the bench's arrays", stem));
            return;
        end

        $readmemh({stem, ".stim"}, stim, 0, stim_lines - 1);
        $readmemh({stem, ".rpt"}, report_expected, 0, report_lines - 1);
        $readmemh({stem, ".tob"}, book_expected, 0, book_lines - 1);
        $readmemh({stem, ".idx"}, order_words, 0, index_lines - 1);
        $readmemh({stem, ".win"}, window_lines, 0, window_count - 1);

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

        // words of each order in the main files
        report_base[0] = 0;
        book_base[0]   = 0;
        for (int k = 0; k < order_total; k++) begin
            report_base[k + 1] = report_base[k] + int'(order_words[k][31:16]);
            book_base[k + 1]   = book_base[k] + int'(order_words[k][15:0]);
        end
        if (report_base[order_total] != report_total || book_base[order_total] != book_total) begin
            report_fatal($sformatf("%s.idx sums to %0d report and %0d top-of-book words, END gives %0d and %0d",
                                   stem, report_base[order_total], book_base[order_total], report_total, book_total));
            return;
        end

        load_windows(stem, window_count);
        if (run_finished) begin
            return;
        end
        report_prefix[0] = 0;
        book_prefix[0]   = 0;
        compute_prefix(0);
    endtask

    // The window file lists each MODE write that changes the mode. Where
    // order words may meet the change, it gives the orders of the window
    // and one candidate outcome for each range of switch points.
    task automatic load_windows(input string stem, input int lines);
        logic [135:0] line;
        int           sw;
        int           candidate;
        int           first;
        int           orders;
        int           order_fill;
        int           report_fill;
        int           book_fill;
        int           next_prefix;
        int           next_report;
        int           next_book;
        bit           ended;

        for (int k = 0; k < order_total; k++) begin
            order_switch[k] = -1;
        end
        for (int w = 0; w < MODE_WRITE_DEPTH; w++) begin
            mode_request_time[w] = -1.0;
            mode_ack_time[w]     = -1.0;
        end
        for (int r = 0; r < 32; r++) begin
            counter_correction[r] = 0;
        end

        sw          = -1;
        candidate   = -1;
        order_fill  = 0;
        report_fill = 0;
        book_fill   = 0;
        ended       = 1'b0;
        for (int i = 0; i < lines && !ended && !run_finished; i++) begin
            line = window_lines[i];
            case (line[135:128])
                LINE_SWITCH: begin
                    if (switch_total >= SWITCH_DEPTH) begin
                        report_fatal($sformatf("%s.win lists more than %0d MODE writes", stem, SWITCH_DEPTH));
                    end else begin
                        sw                    = switch_total;
                        first                 = int'(line[63:32]);
                        orders                = int'(line[95:64]);
                        switch_total++;
                        switch_ordinal[sw]    = int'(line[31:0]);
                        switch_first[sw]      = first;
                        switch_orders[sw]     = orders;
                        switch_candidates[sw] = int'(line[127:96]);
                        switch_base[sw]       = candidate_total;
                        switch_active[sw]     = candidate_total;
                        switch_old_bound[sw]  = -1;
                        switch_new_bound[sw]  = orders;
                        switch_closed[sw]     = switch_candidates[sw] == 0;
                        switch_failed[sw]     = 1'b0;
                        if (switch_candidates[sw] > 0 && (orders < 1 || first < 0 || first + orders > order_total)) begin
                            report_fatal($sformatf("%s.win: window of MODE write %0d lies outside the case's orders", stem, switch_ordinal[sw]));
                        end
                        for (int k = first; k < first + orders && switch_candidates[sw] > 0 && !run_finished; k++) begin
                            if (order_switch[k] >= 0 || order_words[k] != 32'd0) begin
                                report_fatal($sformatf("%s.win: order %0d belongs to two windows or to the main files too", stem, k));
                            end
                            order_switch[k] = sw;
                        end
                    end
                end
                LINE_CANDIDATE: begin
                    if (sw < 0 || candidate_total >= CANDIDATE_DEPTH || order_fill >= BRANCH_ORDER_DEPTH) begin
                        report_fatal($sformatf("%s.win: candidate outside a window, or more than the bench holds", stem));
                    end else begin
                        candidate                          = candidate_total;
                        candidate_total++;
                        candidate_switch[candidate]        = sw;
                        candidate_low[candidate]           = int'(line[31:0]);
                        candidate_high[candidate]          = int'(line[63:32]);
                        candidate_prefix[candidate]        = order_fill;
                        candidate_reports[candidate]       = report_fill;
                        candidate_books[candidate]         = book_fill;
                        candidate_content[candidate]       = 1'b1;
                        candidate_timing[candidate]        = 1'b1;
                        branch_report_prefix[order_fill]   = 0;
                        branch_book_prefix[order_fill]     = 0;
                        order_fill++;
                        for (int r = 0; r < 32; r++) begin
                            candidate_delta[candidate][r] = 0;
                        end
                    end
                end
                LINE_COUNTS: begin
                    if (candidate < 0 || order_fill >= BRANCH_ORDER_DEPTH) begin
                        report_fatal($sformatf("%s.win: counts outside a candidate, or more than the bench holds", stem));
                    end else begin
                        branch_report_prefix[order_fill] = branch_report_prefix[order_fill - 1] + int'(line[31:0]);
                        branch_book_prefix[order_fill]   = branch_book_prefix[order_fill - 1] + int'(line[63:32]);
                        order_fill++;
                    end
                end
                LINE_REPORT: begin
                    if (report_fill >= BRANCH_REPORT_DEPTH) begin
                        report_fatal($sformatf("%s.win holds more report words than the bench", stem));
                    end else begin
                        branch_reports[report_fill] = line[127:0];
                        report_fill++;
                    end
                end
                LINE_BOOK: begin
                    if (book_fill >= BRANCH_BOOK_DEPTH) begin
                        report_fatal($sformatf("%s.win holds more top-of-book words than the bench", stem));
                    end else begin
                        branch_books[book_fill] = line[63:0];
                        book_fill++;
                    end
                end
                LINE_DELTA: begin
                    if (candidate < 0 || line[31:0] >= 32) begin
                        report_fatal($sformatf("%s.win: counter change outside a candidate or of no counter", stem));
                    end else begin
                        candidate_delta[candidate][int'(line[31:0])] = int'(line[63:32]);
                    end
                end
                LINE_END: ended = 1'b1;
                default: report_fatal($sformatf("%s.win: unknown line %h", stem, line));
            endcase
        end
        if (run_finished) begin
            return;
        end
        if (!ended) begin
            report_fatal($sformatf("%s.win does not end with its end line", stem));
            return;
        end

        // sizes of every candidate against its window
        for (int w = 0; w < switch_total; w++) begin
            if (switch_base[w] + switch_candidates[w] != (w + 1 < switch_total ? switch_base[w + 1] : candidate_total)) begin
                report_fatal($sformatf("%s.win: MODE write %0d does not have %0d candidates", stem, switch_ordinal[w], switch_candidates[w]));
                return;
            end
            for (int j = switch_base[w]; j < switch_base[w] + switch_candidates[w]; j++) begin
                next_prefix = j + 1 < candidate_total ? candidate_prefix[j + 1] : order_fill;
                next_report = j + 1 < candidate_total ? candidate_reports[j + 1] : report_fill;
                next_book   = j + 1 < candidate_total ? candidate_books[j + 1] : book_fill;
                if (next_prefix - candidate_prefix[j] != switch_orders[w] + 1
                    || next_report - candidate_reports[j] != branch_report_prefix[candidate_prefix[j] + switch_orders[w]]
                    || next_book - candidate_books[j] != branch_book_prefix[candidate_prefix[j] + switch_orders[w]]
                    || candidate_low[j] > candidate_high[j]) begin
                    report_fatal($sformatf("%s.win: candidate %0d of MODE write %0d disagrees with its window", stem, j, switch_ordinal[w]));
                    return;
                end
            end
        end
    endtask

    // ========================================================================
    //  Expected words
    // ========================================================================

    function automatic int order_reports(input int order);
        int sw;
        int j;

        sw = order_switch[order];
        if (sw < 0) begin
            return int'(order_words[order][31:16]);
        end
        j = candidate_prefix[switch_active[sw]] + order - switch_first[sw];
        return branch_report_prefix[j + 1] - branch_report_prefix[j];
    endfunction

    function automatic int order_books(input int order);
        int sw;
        int j;

        sw = order_switch[order];
        if (sw < 0) begin
            return int'(order_words[order][15:0]);
        end
        j = candidate_prefix[switch_active[sw]] + order - switch_first[sw];
        return branch_book_prefix[j + 1] - branch_book_prefix[j];
    endfunction

    function automatic void compute_prefix(input int from);
        for (int k = from; k < order_total; k++) begin
            report_prefix[k + 1] = report_prefix[k] + order_reports(k);
            book_prefix[k + 1]   = book_prefix[k] + order_books(k);
        end
    endfunction

    function automatic logic [127:0] expected_report(input int order, input int offset);
        int sw;
        int j;

        sw = order_switch[order];
        if (sw < 0) begin
            return report_expected[report_base[order] + offset];
        end
        j = switch_active[sw];
        return branch_reports[candidate_reports[j] + branch_report_prefix[candidate_prefix[j] + order - switch_first[sw]] + offset];
    endfunction

    function automatic logic [63:0] expected_book(input int order, input int offset);
        int sw;
        int j;

        sw = order_switch[order];
        if (sw < 0) begin
            return book_expected[book_base[order] + offset];
        end
        j = switch_active[sw];
        return branch_books[candidate_books[j] + branch_book_prefix[candidate_prefix[j] + order - switch_first[sw]] + offset];
    endfunction

    // Word that a candidate expects at a stream position of its window or
    // after it. Returns 0 where the candidate expects no word yet.
    function automatic bit candidate_word(input int candidate, input bit book, input int position, output logic [127:0] word);
        int sw;
        int first;
        int orders;
        int accepted;
        int relative;
        int available;
        int total;
        int main_index;

        word     = '0;
        sw       = candidate_switch[candidate];
        first    = switch_first[sw];
        orders   = switch_orders[sw];
        accepted = orders_accepted - first;
        if (accepted > orders) begin
            accepted = orders;
        end
        if (accepted <= 0) begin
            return 1'b0;
        end
        relative = position - (book ? book_prefix[first] : report_prefix[first]);
        if (book) begin
            available = branch_book_prefix[candidate_prefix[candidate] + accepted];
            total     = branch_book_prefix[candidate_prefix[candidate] + orders];
        end else begin
            available = branch_report_prefix[candidate_prefix[candidate] + accepted];
            total     = branch_report_prefix[candidate_prefix[candidate] + orders];
        end
        if (relative < 0) begin
            return 1'b0;
        end
        if (relative < available) begin
            word = book ? 128'(branch_books[candidate_books[candidate] + relative])
                        : branch_reports[candidate_reports[candidate] + relative];
            return 1'b1;
        end
        if (relative < total || orders_accepted <= first + orders) begin
            return 1'b0;
        end
        if (book) begin
            main_index = book_base[first + orders] + relative - total;
            if (main_index >= book_base[orders_accepted]) begin
                return 1'b0;
            end
            word = 128'(book_expected[main_index]);
        end else begin
            main_index = report_base[first + orders] + relative - total;
            if (main_index >= report_base[orders_accepted]) begin
                return 1'b0;
            end
            word = report_expected[main_index];
        end
        return 1'b1;
    endfunction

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
                OP_ORDER:        core_cycles += argument % 65536 + 64;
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
        if (open_switch >= 0) begin
            switch_closed[open_switch] = 1'b1;
            open_switch                = -1;
        end
        for (int r = 0; r < 32; r++) begin
            counter_correction[r] = 0;
        end
        report_dropped += report_prefix[orders_accepted] - report_index;
        book_dropped   += book_prefix[orders_accepted] - book_index;
        report_index    = report_prefix[orders_accepted];
        book_index      = book_prefix[orders_accepted];
        advance_report_order();
        since_release   = 0;
    endfunction

    // ========================================================================
    //  Switch windows
    // ========================================================================

    // A window's candidate is taken when it fits every word received and
    // the timing of the write. Positions after the window follow it.
    task automatic choose_candidate(input int sw);
        int chosen;
        int fitting;
        int low;
        int high;

        chosen  = -1;
        fitting = -1;
        low     = switch_orders[sw];
        high    = 0;
        for (int j = switch_base[sw] + switch_candidates[sw] - 1; j >= switch_base[sw]; j--) begin
            if (candidate_content[j]) begin
                fitting = j;
                low     = candidate_low[j] < low ? candidate_low[j] : low;
                high    = candidate_high[j] > high ? candidate_high[j] : high;
                if (candidate_timing[j]) begin
                    chosen = j;
                end
            end
        end
        if (chosen < 0 && fitting >= 0 && !switch_failed[sw]) begin
            switch_failed[sw] = 1'b1;
            report_error($sformatf("MODE write %0d: the words received put the switch at order %0d to %0d, but ctl_req and ctl_ack allow only order %0d to %0d",
                                   switch_ordinal[sw], switch_first[sw] + low, switch_first[sw] + high,
                                   switch_first[sw] + switch_old_bound[sw] + 1, switch_first[sw] + switch_new_bound[sw]));
        end
        if (chosen < 0) begin
            chosen = fitting;
        end
        if (chosen >= 0 && chosen != switch_active[sw]) begin
            switch_active[sw] = chosen;
            compute_prefix(switch_first[sw]);
            if (report_order > switch_first[sw]) begin
                report_order = switch_first[sw];
            end
            if (book_order > switch_first[sw]) begin
                book_order = switch_first[sw];
            end
            advance_report_order();
            advance_book_order();
        end
    endtask

    // Drops the candidates that expect another word at this position
    task automatic narrow_candidates(input int sw, input bit book, input int position, input logic [127:0] received, output bit fits);
        logic [127:0] word;

        fits = 1'b0;
        for (int j = switch_base[sw]; j < switch_base[sw] + switch_candidates[sw]; j++) begin
            if (candidate_content[j]) begin
                if (candidate_word(j, book, position, word) && word === received) begin
                    fits = 1'b1;
                end else begin
                    candidate_content[j] = 1'b0;
                end
            end
        end
        if (!fits) begin
            report_error($sformatf("%s word %0d %h fits no outcome of the window of MODE write %0d (orders %0d to %0d), of which candidate %0d expects %h",
                                   book ? "top-of-book" : "report", position, received, switch_ordinal[sw], switch_first[sw],
                                   switch_first[sw] + switch_orders[sw] - 1, switch_active[sw],
                                   book ? 128'(expected_book(book_order, position - book_prefix[book_order]))
                                        : expected_report(report_order, position - report_prefix[report_order])));
            switch_failed[sw] = 1'b1;
            switch_closed[sw] = 1'b1;
            return;
        end
        choose_candidate(sw);
    endtask

    task automatic update_timing(input int sw);
        int low;
        int high;

        for (int j = switch_base[sw]; j < switch_base[sw] + switch_candidates[sw]; j++) begin
            low  = candidate_low[j] > switch_old_bound[sw] + 1 ? candidate_low[j] : switch_old_bound[sw] + 1;
            high = candidate_high[j] < switch_new_bound[sw] ? candidate_high[j] : switch_new_bound[sw];
            candidate_timing[j] = low <= high;
        end
        choose_candidate(sw);
    endtask

    // An order accepted once ctl_ack has risen sees the new mode
    task automatic window_accept(input int order);
        int sw;
        int write;

        sw = order_switch[order];
        if (sw < 0) begin
            return;
        end
        if (order == switch_first[sw]) begin
            if (open_switch >= 0) begin
                report_error($sformatf("window of MODE write %0d opens while that of MODE write %0d is open",
                                       switch_ordinal[sw], switch_ordinal[open_switch]));
            end
            open_switch = sw;
        end
        write = switch_ordinal[sw];
        if (!switch_closed[sw] && write < MODE_WRITE_DEPTH && mode_ack_time[write] >= 0.0
            && accept_time[order] >= mode_ack_time[write] && order - switch_first[sw] < switch_new_bound[sw]) begin
            switch_new_bound[sw] = order - switch_first[sw];
            update_timing(sw);
        end
    endtask

    // An order answered before ctl_req rose saw the old mode. An order
    // outside every window must not meet a change of the mode at all.
    task automatic window_answered(input int order);
        int sw;
        int write;

        sw = order_switch[order];
        if (sw >= 0) begin
            write = switch_ordinal[sw];
            if (!switch_closed[sw] && (write >= mode_writes || mode_request_time[write] < 0.0)
                && order - switch_first[sw] > switch_old_bound[sw]) begin
                switch_old_bound[sw] = order - switch_first[sw];
                update_timing(sw);
            end
        end else if (last_switch >= 0) begin
            write = switch_ordinal[last_switch];
            if (write < MODE_WRITE_DEPTH && mode_request_time[write] >= 0.0
                && (mode_ack_time[write] < 0.0 || accept_time[order] < mode_ack_time[write])) begin
                report_error($sformatf("order %0d was in flight across MODE write %0d, but the case gives it only one outcome",
                                       order, write));
            end
        end
    endtask

    // Closes the window once every word of its orders has arrived. The
    // counters then follow the candidate taken.
    task automatic close_switch(input int sw, input bit counted);
        switch_closed[sw] = 1'b1;
        if (counted) begin
            for (int r = 0; r < 32; r++) begin
                counter_correction[r] += candidate_delta[switch_active[sw]][r];
            end
        end
        if (open_switch == sw) begin
            open_switch = -1;
        end
    endtask

    task automatic window_progress();
        int last;

        if (open_switch < 0) begin
            return;
        end
        last = switch_first[open_switch] + switch_orders[open_switch];
        if (switch_closed[open_switch]) begin
            open_switch = -1;
        end else if (orders_accepted >= last && report_index >= report_prefix[last] && book_index >= book_prefix[last]) begin
            close_switch(open_switch, 1'b1);
        end
    endtask

    task automatic check_report_word();
        int           order;
        int           sw;
        bit           fits;
        logic [127:0] expected;

        if (report_index >= report_prefix[orders_accepted]) begin
            report_error($sformatf("report word %h (%s) with no word expected: %0d words of %0d accepted orders all received",
                                   rpt_data, report_fields(rpt_data), report_index, orders_accepted));
            return;
        end
        fits = 1'b1;
        sw   = order_switch[report_order];
        if (sw >= 0 && !switch_closed[sw]) begin
            narrow_candidates(sw, 1'b0, report_index, rpt_data, fits);
        end
        order    = report_order;
        expected = expected_report(order, report_index - report_prefix[order]);
        if (fits && rpt_data !== expected) begin
            report_error($sformatf("report word %0d (order %0d): expected %h (%s), received %h (%s)",
                                   report_index, order, expected, report_fields(expected),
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
        if (!report_chain) begin
            window_answered(order);
        end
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
        int          order;
        bit          fits;
        logic [63:0] expected;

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

        // A window's candidates may differ in top-of-book words before
        // their report words arrive.
        fits = 1'b1;
        if (open_switch >= 0 && !switch_closed[open_switch] && book_index >= book_prefix[switch_first[open_switch]]) begin
            narrow_candidates(open_switch, 1'b1, book_index, 128'(tob_data), fits);
        end
        if (book_index >= book_prefix[orders_accepted]) begin
            if (fits) begin
                report_error($sformatf("top-of-book word %h (%s) with no word expected: %0d words of %0d accepted orders all received",
                                       tob_data, book_fields(tob_data), book_index, orders_accepted));
            end
            return;
        end
        advance_book_order();
        order    = book_order;
        expected = expected_book(order, book_index - book_prefix[order]);
        if (fits && tob_data !== expected) begin
            report_error($sformatf("top-of-book word %0d: expected %h (%s), received %h (%s)",
                                   book_index, expected, book_fields(expected), tob_data, book_fields(tob_data)));
        end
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
        accept_time[order]  = $realtime;
        accept_cycle[order] = cycle;
        fills = order_reports(order) - 1;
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
        window_accept(order);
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
        window_progress();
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

    // The times at which ctl_req and ctl_ack rise for each MODE write bound
    // its switch window.
    task automatic note_request(input logic write, input logic [11:0] address);
        if (write && address[11:2] == INDEX_MODE) begin
            if (mode_writes < MODE_WRITE_DEPTH) begin
                mode_request_time[mode_writes] = $realtime;
                mode_current                   = mode_writes;
            end
            for (int w = 0; w < switch_total; w++) begin
                if (switch_ordinal[w] == mode_writes) begin
                    last_switch = w;
                end
            end
            mode_writes++;
        end
    endtask

    always @(posedge ctl_ack) begin : mode_acknowledge
        if (mode_current >= 0 && mode_ack_time[mode_current] < 0.0) begin
            mode_ack_time[mode_current] = $realtime;
        end
    end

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
        note_request(write, address);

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
        mode_current = -1;
    endtask

    task automatic control_write(input logic [11:0] address, input logic [31:0] write_data);
        logic [31:0] read_data;

        control_access(1'b1, address, write_data, read_data);
        if (read_data !== 32'h0) begin
            report_error($sformatf("ctl_rdata %h after a write to %h, expected zero", read_data, address));
        end
    endtask

    // Counters follow the outcome of each window that has closed
    task automatic control_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] read_data;
        logic [31:0] value;

        value = expected;
        if (address[11:7] == 5'd0) begin
            value += 32'(counter_correction[address[6:2]]);
        end
        control_access(1'b0, address, 32'h0, read_data);
        if ((read_data & mask) !== (value & mask)) begin
            report_error($sformatf("read of %h gave %h, expected %h under mask %h", address, read_data, value, mask));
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

    // Detached orders are presented by the feeder in their turn, while the
    // sequencer goes on with the commands after them.
    task automatic feeder();
        logic [287:0] entry;
        int           target;

        forever begin
            wait (feed_head != feed_tail);
            entry = stim[feed_index[feed_head]];
            if (entry[271:256] != 0) begin
                ord_valid <= 1'b0;
                repeat (int'(entry[271:256])) begin
                    @(negedge clk);
                end
            end
            ord_data  <= entry[255:0];
            ord_valid <= 1'b1;
            target     = orders_accepted + 1;
            while (orders_accepted < target) begin
                @(negedge clk);
            end
            feed_head++;
            if (feed_head == feed_tail) begin
                ord_valid <= 1'b0;
            end
        end
    endtask

    task automatic await_feed();
        wait (feed_head == feed_tail);
    endtask

    task automatic run_order(input logic [287:0] entry);
        int target;

        if (entry[256 + DETACHED_BIT] && !order_presented) begin
            feed_index[feed_tail] = command;
            feed_tail++;
            return;
        end
        await_feed();
        if (order_presented) begin
            target = presented_target;
        end else begin
            if (entry[271:256] != 0) begin
                ord_valid <= 1'b0;
                repeat (int'(entry[271:256])) begin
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
        await_feed();
        if (rate_open) begin
            report_error($sformatf("core reset inside rate window %0d", rate_windows));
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
            note_request(1'b1, entry[267:256]);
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
            mode_current = -1;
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

    // A rate window holds the orders accepted between its two commands, and
    // its rate is counted as cycles_per_order over those orders alone. It is
    // printed without the FIGURE prefix, so that the sign-off's figures of
    // that name stay those of the workload run.
    task automatic run_rate_window(input bit opening);
        int  orders;
        int  last;
        real cycles_per_order;

        await_feed();
        if (opening) begin
            if (rate_open) begin
                report_error($sformatf("rate window %0d opened inside rate window %0d", rate_windows + 1, rate_windows));
            end
            rate_windows++;
            rate_open  = 1'b1;
            rate_first = orders_accepted;
            rate_fills = extra_fills;
            return;
        end
        if (!rate_open) begin
            report_error("rate window closed with none open");
            return;
        end
        rate_open = 1'b0;
        orders    = orders_accepted - rate_first;
        last      = orders_accepted - 1;
        if (orders < 2) begin
            report_error($sformatf("rate window %0d holds %0d orders, at least 2 are needed", rate_windows, orders));
            return;
        end
        cycles_per_order = $itor(accept_cycle[last] - accept_cycle[rate_first] - (extra_fills - rate_fills)) / $itor(orders - 1);
        $display("rate window %0d: %0.3f cycles per order over orders %0d to %0d, %0d cycles from the first to the last, %0d fills beyond the first",
                 rate_windows, cycles_per_order, rate_first, last, accept_cycle[last] - accept_cycle[rate_first], extra_fills - rate_fills);
        if (cycles_per_order > CYCLES_PER_ORDER_MAX) begin
            report_error($sformatf("rate window %0d: %0.3f cycles per order, above %0.1f", rate_windows, cycles_per_order, CYCLES_PER_ORDER_MAX));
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
            OP_RATE_WINDOW: run_rate_window(argument != 0);
            OP_END:  run_end();
            default: report_fatal($sformatf("unknown command %h at line %0d", op, command + 1));
        endcase
    endtask

    // ========================================================================
    //  End of run
    // ========================================================================

    task automatic run_end();
        real cycles_per_order;

        await_feed();
        run_drain();
        if (open_switch >= 0) begin
            report_error($sformatf("window of MODE write %0d still open at END", switch_ordinal[open_switch]));
        end
        if (rate_open) begin
            report_error($sformatf("rate window %0d still open at END", rate_windows));
        end
        for (int w = 0; w < switch_total; w++) begin
            if (switch_ordinal[w] >= mode_writes) begin
                report_error($sformatf("the case lists MODE write %0d, but only %0d were made", switch_ordinal[w], mode_writes));
            end
        end
        if (orders_accepted != order_total) begin
            report_error($sformatf("%0d orders accepted, END gives %0d", orders_accepted, order_total));
        end
        if (report_index != report_prefix[order_total] || book_index != book_prefix[order_total]) begin
            report_error($sformatf("report words %0d of %0d, top-of-book words %0d of %0d at END",
                                   report_index, report_prefix[order_total], book_index, book_prefix[order_total]));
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
        void'($value$plusargs("cases=%s", case_folder));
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
        fork
            feeder();
        join_none
        for (command = 0; command < command_count; command++) begin
            run_command();
        end
    end

endmodule
