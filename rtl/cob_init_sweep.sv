// ============================================================================
//  cob_init_sweep.sv  Memory initialization sweep after core reset
// ============================================================================

module cob_init_sweep (
    input  logic       clk,
    input  logic       rst_n,
    output logic       init_active,
    output logic [7:0] init_addr
);

    // The sweep stands at address 0 throughout the reset, so it runs for
    // exactly 256 cycles from the first edge after the release.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_addr   <= 8'd0;
        end else if (init_active) begin
            init_active <= (init_addr != 8'd255);
            init_addr   <= init_addr + 8'd1;
        end
    end

endmodule
