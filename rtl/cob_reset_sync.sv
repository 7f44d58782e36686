// ============================================================================
//  cob_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module cob_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic first_stage;
    logic second_stage;

    // Assertion and release both pass the two stages, so the internal reset
    // and the port gates that use it change only just after a clock edge.
    always_ff @(posedge clk) begin
        first_stage  <= rst_n;
        second_stage <= first_stage;
    end

    assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
