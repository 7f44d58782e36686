// ============================================================================
//  cob_sync.sv  Two-stage synchronizer for one level signal
// ============================================================================

module cob_sync (
    input  logic clk,
    input  logic din,
    output logic dout
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= din;
        second_stage <= first_stage;
    end

    assign dout = second_stage;

endmodule
