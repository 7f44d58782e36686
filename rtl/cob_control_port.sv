// ============================================================================
//  cob_control_port.sv  Control-clock side of the register handshake
// ============================================================================

module cob_control_port (
    input  logic        ctl_clk,
    input  logic        ctl_rst_n,
    input  logic        ctl_req,
    input  logic        ctl_we,
    input  logic [9:0]  ctl_index,
    input  logic        ctl_bit0,
    input  logic        ctl_bit2,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    output logic        request,
    output logic        held_we,
    output logic [9:0]  held_index,
    output logic        held_bit0,
    output logic        held_bit2,
    output logic        ctl_ack_q,
    output logic [31:0] ctl_rdata
);

    logic req_q;
    logic ack_sync;

    // Port register
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= ctl_req;
        end
    end

    // Access fields
    // Taken in every cycle without a request to the core and frozen while it
    // stands, so the core reads registers of this clock that are steady
    // from before its synchronized request rises.
    always_ff @(posedge ctl_clk) begin
        if (!request) begin
            held_we    <= ctl_we;
            held_index <= ctl_index;
            held_bit0  <= ctl_bit0;
            held_bit2  <= ctl_bit2;
        end
    end

    cob_sync u_ack_sync (
        .clk  (ctl_clk),
        .din  (core_ack),
        .dout (ack_sync)
    );

    // Handshake
    // The request to the core is withdrawn in the cycle its acknowledge is
    // captured, so the core learns that the acknowledge was delivered and a
    // core reset cannot repeat the access. A new request waits for the old
    // acknowledge to fall, which also covers one still in flight when a
    // control reset ends.
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            request   <= 1'b0;
            ctl_ack_q <= 1'b0;
        end else begin
            if (request) begin
                request <= !ack_sync;
            end else begin
                request <= req_q && !ack_sync && !ctl_ack_q;
            end

            if (ctl_ack_q) begin
                ctl_ack_q <= req_q || ack_sync;
            end else begin
                ctl_ack_q <= request && ack_sync;
            end
        end
    end

    // Read data
    // The core holds its read data from before its acknowledge rises, so the
    // bus is steady here once the synchronized acknowledge is high.
    always_ff @(posedge ctl_clk) begin
        if (!ctl_rst_n) begin
            ctl_rdata <= 32'd0;
        end else if (request && ack_sync) begin
            ctl_rdata <= core_rdata;
        end
    end

endmodule
