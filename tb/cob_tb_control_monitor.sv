// ============================================================================
//  cob_tb_control_monitor.sv  Four-phase control handshake checker
// ============================================================================

`timescale 1ns/1ps

module cob_tb_control_monitor (
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,
    input  logic        rst_n,
    input  logic        core_started,
    input  logic        run_finished,
    input  logic        ctl_req,
    input  logic        ctl_ack,
    input  logic [31:0] ctl_rdata,
    output int          error_count,
    output logic        released
);

    localparam int ACK_CYCLES_MAX = 12;

    typedef enum int {
        IDLE,
        REQUEST,
        ACKNOWLEDGED,
        RELEASE
    } phase_t;

    phase_t      phase            = IDLE;
    int          low_edges        = 0;
    int          high_edges       = 0;
    int          waited           = 0;
    bit          core_reset_seen  = 1'b0;
    bit          late_reported    = 1'b0;
    bit          unknown_reported = 1'b0;
    logic [31:0] held_rdata       = '0;

    initial begin
        error_count = 0;
        released    = 1'b0;
    end

    task automatic report_error(input string message);
        if (run_finished) begin
            return;
        end
        error_count++;
        $display("ERROR at %0.3f ns, control port: %s", $realtime, message);
    endtask

    always @(posedge ctl_clk) begin : handshake
        int low_before;

        // reset input
        low_before = low_edges;
        if (ctl_rst_n !== 1'b1) begin
            low_edges++;
            high_edges = 0;
        end else begin
            low_edges = 0;
            high_edges++;
        end
        released = high_edges >= 3;

        // Synchronized reset reaches the acknowledge two edges late.
        if (low_before >= 2 && ctl_ack !== 1'b0) begin
            report_error($sformatf("ctl_ack %b after %0d edges of ctl_rst_n low", ctl_ack, low_before));
        end

        if (rst_n !== 1'b1) begin
            core_reset_seen = 1'b1;
        end

        // four phases
        if (ctl_rst_n !== 1'b1) begin
            phase = IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (ctl_ack === 1'b1) begin
                        report_error("ctl_ack high with no request");
                    end else if (ctl_req === 1'b1) begin
                        phase           = REQUEST;
                        waited          = 0;
                        core_reset_seen = rst_n !== 1'b1;
                        late_reported   = 1'b0;
                    end
                end
                REQUEST: begin
                    if (ctl_ack === 1'b1) begin
                        phase      = ACKNOWLEDGED;
                        held_rdata = ctl_rdata;
                    end else if (ctl_req !== 1'b1) begin
                        phase = IDLE;
                    end else begin
                        waited++;
                        if (waited >= ACK_CYCLES_MAX && !core_reset_seen && !late_reported) begin
                            late_reported = 1'b1;
                            report_error($sformatf("ctl_ack not high within %0d ctl_clk cycles of ctl_req", ACK_CYCLES_MAX));
                        end
                    end
                end
                ACKNOWLEDGED: begin
                    if (ctl_ack !== 1'b1) begin
                        report_error("ctl_ack fell while ctl_req was high");
                        phase = ctl_req === 1'b1 ? REQUEST : IDLE;
                    end else if (ctl_rdata !== held_rdata) begin
                        report_error($sformatf("ctl_rdata changed from %h to %h while ctl_ack was high", held_rdata, ctl_rdata));
                        held_rdata = ctl_rdata;
                    end
                    if (phase == ACKNOWLEDGED && ctl_req !== 1'b1) begin
                        phase           = RELEASE;
                        waited          = 0;
                        core_reset_seen = rst_n !== 1'b1;
                        late_reported   = 1'b0;
                    end
                end
                RELEASE: begin
                    if (ctl_ack !== 1'b1) begin
                        phase = IDLE;
                    end else begin
                        if (ctl_rdata !== held_rdata) begin
                            report_error($sformatf("ctl_rdata changed from %h to %h while ctl_ack was high", held_rdata, ctl_rdata));
                            held_rdata = ctl_rdata;
                        end
                        waited++;
                        if (waited >= ACK_CYCLES_MAX && !core_reset_seen && !late_reported) begin
                            late_reported = 1'b1;
                            report_error($sformatf("ctl_ack not low within %0d ctl_clk cycles of ctl_req falling", ACK_CYCLES_MAX));
                        end
                    end
                end
                default: phase = IDLE;
            endcase
        end

        // unknown outputs
        if (high_edges >= 3 && core_started && !unknown_reported && $isunknown({ctl_ack, ctl_rdata})) begin
            unknown_reported = 1'b1;
            report_error($sformatf("unknown control output: ctl_ack %b, ctl_rdata %h", ctl_ack, ctl_rdata));
        end
    end

endmodule
